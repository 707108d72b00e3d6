# ---------------------------------------------------------------------------
# views_check.tcl  Hand-off views read back at a stand-in top
# ---------------------------------------------------------------------------

# One corner a session, as the views were written
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set instance [$block findInst $::env(CHECK_INSTANCE)]
set master [$instance getMaster]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------------------
# Die and macro
# ---------------------------------------------------------------------------

# The die leaves a margin on every side, and the block is placed as a
# macro at the margin. The core takes the whole die, because the macro
# must lie inside it and the rows would move its edges onto their grid.
set margin $::env(CHECK_MARGIN)
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $die_area
make_tracks
place_macro -macro_name $::env(CHECK_INSTANCE) -location [list $margin $margin] -orientation R0

set report [open $::env(CHECK_REPORT) w]
set die [$block getDieArea]
puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu $dbu"
set box [$instance getBBox]
puts $report "macro [$instance getName] [$master getName] [$instance getOrient] [$instance getPlacementStatus]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"

# ---------------------------------------------------------------------------
# Pins of the abstract and their connections
# ---------------------------------------------------------------------------

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set iterm [$instance findITerm $name]
    set net [$iterm getNet]
    set port "-"
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
    }
    puts $report "lef_pin $name [$mterm getIoType] [$mterm getSigType] [expr {$net eq "NULL" ? "-" : [$net getName]}] $port"
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            puts $report "lef_shape $name [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    set box [$iterm getBBox]
    puts $report "placed_pin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ---------------------------------------------------------------------------
# Pins of the timing model
# ---------------------------------------------------------------------------

foreach pin [get_pins $::env(CHECK_INSTANCE)/*] {
    set port [get_property $pin liberty_port]
    puts $report "lib_pin [get_property $port name] [get_property $port direction]"
}

# ---------------------------------------------------------------------------
# Timing through the model
# ---------------------------------------------------------------------------

# Top ports meet the block's pins without wire, so a top port's figure is
# the pin's.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc worst_path {ends} {
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc ns {value} {
    return [format "%.4f" [expr {$value * 1e9}]]
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} {
        if {$direction eq "input"} {
            set end [worst_path [find_timing_paths -from $port -path_delay $side]]
        } else {
            set end [worst_path [find_timing_paths -to $port -path_delay $side]]
        }
        if {$end eq ""} {
            lappend values - -
        } elseif {$direction eq "input"} {
            lappend values [ns [[lindex [$end points] 0] arrival]] [ns [$end slack]]
        } else {
            lappend values [ns [$end data_arrival_time]] [ns [$end slack]]
        }
    }
    puts $report "timing $direction $name [join $values { }]"
}

puts $report "end"
close $report
