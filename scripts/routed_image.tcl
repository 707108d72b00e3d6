# ---------------------------------------------------------------------------
# routed_image.tcl  Picture of the routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The picture spans the die exactly, so that a place maps to a pixel
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width 960
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]

# Signal and clock wires over cells and macros. Fill cells and the grid
# would cover everything at this size.
save_image -width $width \
    -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(IMAGE)

# Cells of a change, listed one a line, get a pixel place each for the
# marks drawn over the picture
if {[info exists ::env(MARKED)] && $::env(MARKED) ne ""} {
    set listed [open $::env(MARKED)]
    set places [open $::env(IMAGE).marks w]
    foreach name [split [string trim [read $listed]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "routed image: no instance $name"
        }
        set box [$inst getBBox]
        set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale}]
        set y [expr {round([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale}]
        puts $places [format "%.0f %.0f" $x $y]
    }
    close $places
    close $listed
}
