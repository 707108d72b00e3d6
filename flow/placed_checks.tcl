# ---------------------------------------------------------------------------
# placed_checks.tcl  Constraint, macro and supply checks of a layout
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

set failures 0

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

set report $::env(REPORTS)/$::env(STAGE).unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
# The timer also lists an endpoint that only a set_max_delay from an
# unclocked input bounds; one with a finite slack on a path is bounded.
set endpoints 0
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
        continue
    }
    set bounded 0
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max] {
        if {[$path slack] < 1.0} {
            set bounded 1
        }
    }
    if {!$bounded} {
        puts "unconstrained endpoint: $pin"
        incr endpoints
    } else {
        puts "bounded only by a maximum delay: $pin"
    }
}
close $handle
puts [format "unconstrained endpoints: %d" $endpoints]
if {$endpoints > 0} {
    incr failures
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "macro $name is off the manufacturing grid"
        incr failures
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macro $name overlaps $other"
            incr failures
        }
    }
    lappend boxes $name $box
}
puts [format "macros checked: %d" [expr {[llength $boxes] / 2}]]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr open_pins
        }
    }
}
puts [format "unconnected supply pins: %d" $open_pins]
if {$open_pins > 0} {
    incr failures
}
check_power_grid -net VDD
check_power_grid -net VSS

if {$failures > 0} {
    error "placed checks: $failures failed"
}
puts "placed checks: passed"
