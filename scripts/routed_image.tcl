# ---------------------------------------------------------------------------
# routed_image.tcl  Picture of the routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Signal and clock wires over cells and macros. Fill cells and the grid
# would cover everything at this size.
save_image -width 960 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(IMAGE)
