# ---------------------------------------------------------------------------
# spares.tcl  Classifier spreading and spare cells
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Median place of the registers whose names start with the unit's
proc unit_centre {unit} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "spares: no instance of $unit"
    }
    list [median $xs] [median $ys]
}

# Standard-cell area over row area inside a box
proc density {llx lly urx ury} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($urx, [$box xMax]) - max($llx, [$box xMin])}]
        set dy [expr {min($ury, [$box yMax]) - max($lly, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set rows [expr {$rows + double($dx) * $dy}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {min($urx, [$box xMax]) - max($llx, [$box xMin])}]
        set dy [expr {min($ury, [$box yMax]) - max($lly, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set cells [expr {$cells + double($dx) * $dy}]
        }
    }
    expr {$cells / $rows}
}

# ---------------------------------------------------------------------------
# Room around the classifier
# ---------------------------------------------------------------------------

# A partial blockage over the classifier thins it out in an incremental
# global placement. The placer holds such a blockage to about half its
# figure, so the result is measured below. The legalizer would treat the
# blockage as hard, so it goes before detailed placement.
lassign [unit_centre u_classify] centre_x centre_y
set half [expr {round($::env(CLASSIFY_WINDOW) * $dbu / 2)}]
set window [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                 [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
set before [density {*}$window]

set thinned [create_blockage -region [lmap value $window { expr {double($value) / $dbu} }] \
    -max_density $::env(CLASSIFY_MAX_DENSITY)]
global_placement -incremental {*}$::env(GPL_ARGS) -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $thinned

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The clock net that most of a unit's registers use
proc unit_clock {unit} {
    set count {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![string match "$unit.*" [$inst getName]]} {
            continue
        }
        set net [$clock getNet]
        if {$net ne "NULL"} {
            dict incr count [$net getName]
        }
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    [ord::get_db_block] findNet $best
}

set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin    [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
}] 0]

# Each spare gets a tie cell of its own beside it, so that a change
# rewires one input without touching another spare.
proc make_spare {name master x y clock} {
    global block tie_master tie_pin
    set inst [odb::dbInst_create $block $master $name]
    set tie  [odb::dbInst_create $block $tie_master "${name}_tie"]
    set net  [odb::dbNet_create $block "${name}_low"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock
        } else {
            $iterm connect $net
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
}

# Spares stand on a square grid around the unit's centre. Gates and ties
# are kept by dont_touch at once. Flops stay free until the clock tree is
# built, because the tree builder must move their clock pins to leaf nets.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
foreach {unit flops sets} $::env(SPARE_PLAN) {
    set masters [lrepeat $flops $::env(SPARE_FLOP)]
    for {set index 0} {$index < $sets} {incr index} {
        lappend masters {*}$::env(SPARE_GATES)
    }
    lassign [unit_centre $unit] x0 y0
    set clock [unit_clock $unit]
    set side  [expr {int(ceil(sqrt([llength $masters])))}]
    set tag   [string map {. _} $unit]
    set place 0
    foreach master $masters {
        set column [expr {$place % $side - $side / 2}]
        set row    [expr {$place / $side - $side / 2}]
        set name   [format "spare_%s_%02d" $tag $place]
        make_spare $name [$db findMaster $master] \
            [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $clock
        set_dont_touch ${name}_tie
        if {$master ne $::env(SPARE_FLOP)} {
            set_dont_touch $name
        }
        incr place
    }
    puts [format "spares: %d flops and %d gates near %s, flops on %s" \
        $flops [expr {[llength $masters] - $flops}] $unit [$clock getName]]
}

global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set core_density [density [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set after [density {*}$window]
puts [format "spares: classifier window %.0f um, density %.1f%% before, %.1f%% after, core average %.1f%%" \
    $::env(CLASSIFY_WINDOW) [expr {100 * $before}] [expr {100 * $after}] [expr {100 * $core_density}]]
if {$after >= $core_density} {
    error "spares: the classifier window is not below the core's average density"
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db  $::env(OUT).odb
write_def $::env(OUT).def
