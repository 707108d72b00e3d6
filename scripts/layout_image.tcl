# ---------------------------------------------------------------------------
# layout_image.tcl  Picture of a placed or routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins only. Below about one pixel a row the viewer
# leaves the cells out, so the width stays at 640.
save_image -width 640 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
