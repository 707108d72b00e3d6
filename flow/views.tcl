# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout
# ---------------------------------------------------------------------------

# One corner a session. With several loaded, every view would get the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL)/$::env(TOP).odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set stem $::env(VIEWS)/$::env(TOP)

# ---------------------------------------------------------------------------
# Abstract and constraints
# ---------------------------------------------------------------------------

# The written SDC holds the reference pins that the port budgets resolved
# to, so it reads without the sign-off helper.
if {$::env(VIEW_CORNER) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    write_sdc ${stem}_func.sdc
    exit
}
if {$::env(VIEW_CORNER) eq "shift"} {
    write_sdc ${stem}_shift.sdc
    exit
}

# ---------------------------------------------------------------------------
# Parasitics and timing model
# ---------------------------------------------------------------------------

# The kit's nominal rules are extracted, and the corner's factor applied to
# every capacitance.
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef ${stem}_$corner.nominal.spef
exec $::env(PYTHON) $::env(FLOW_DIR)/scale_spef.py --spef ${stem}_$corner.nominal.spef \
    --cap-scale $::env(VIEW_CAP_SCALE) --out ${stem}_$corner.spef
file delete ${stem}_$corner.nominal.spef
read_spef ${stem}_$corner.spef

# The view's SDC has no set_driving_cell, because the model would count
# that slow cell into every arc.
write_timing_model -library_name ${::env(TOP)}_$corner -cell_name $::env(TOP) ${stem}_$corner.lib

# The model counts the setup arcs of rst_sample_n from the clock pin, so
# they take off the capturing register's clock arrival, which the block's
# bound with -ignore_clock_latency does not. Each arc is raised by the
# difference between the block's largest need on the paths to that clock
# and the largest need less arrival, which is what the model holds. The
# script fails unless each arc still reads that largest need less arrival.
set reset_arcs {}
foreach end [find_timing_paths -from [get_ports rst_sample_n] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 2] {
    if {[$end target_clk] eq "NULL"} {
        continue
    }
    set clock_pin [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
    set need [expr {([$end data_arrival_time] + [$end margin]) * 1e9}]
    set arrival [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
    set modelled [expr {$need - $arrival}]
    if {[dict exists $reset_arcs $clock_pin]} {
        lassign [dict get $reset_arcs $clock_pin] need_max modelled_max
        set need [expr {max($need, $need_max)}]
        set modelled [expr {max($modelled, $modelled_max)}]
    }
    dict set reset_arcs $clock_pin [list $need $modelled]
}

set arc_arguments {}
dict for {clock_pin figures} $reset_arcs {
    lassign $figures need modelled
    lappend arc_arguments --arc [format "%s:%.5f:%.5f" $clock_pin $modelled [expr {$need - $modelled}]]
}
puts [exec $::env(PYTHON) $::env(FLOW_DIR)/reset_arcs.py --lib ${stem}_$corner.lib --pin rst_sample_n \
    {*}$arc_arguments]

report_checks -path_delay max -group_path_count 1 -format end > ${stem}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 1 -format end > ${stem}_$corner.hold.rpt
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        puts [format "views: %-4s %-5s slack %7.3f ns, group %s" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e9}] [$path path_group_name]]
    }
}

# ---------------------------------------------------------------------------
# Port figures
# ---------------------------------------------------------------------------

# Setup and hold at each input, and the latest and earliest clock-to-output
# at each output, over every path of the port, for the read-back of the
# views at a stand-in top. Both clocks rise at 0, so an output's arrival is
# its clock-to-output. Each slack is also given without the credit for
# clock reconvergence pessimism between the budget's reference pin and the
# register, which a top cannot see. A dash marks a port with no timed path.
proc port_figures {ends side direction} {
    if {$ends eq ""} {
        return {- - -}
    }
    set arrival {}
    set slack {}
    set uncredited {}
    foreach end $ends {
        if {$direction eq "input"} {
            set at [[lindex [$end points] 0] arrival]
        } else {
            set at [$end data_arrival_time]
        }
        if {$arrival eq "" || ($side eq "max" ? $at > $arrival : $at < $arrival)} {
            set arrival $at
        }
        if {$slack eq "" || [$end slack] < $slack} {
            set slack [$end slack]
        }
        set without [expr {[$end slack] - abs([$end crpr])}]
        if {$uncredited eq "" || $without < $uncredited} {
            set uncredited $without
        }
    }
    set figures {}
    foreach value [list $arrival $slack $uncredited] {
        lappend figures [format "%.4f" [expr {$value * 1e9}]]
    }
    return $figures
}

proc path_clock {end} {
    if {[catch {get_name [$end startpoint_clock]} name]} {
        return "-"
    }
    return $name
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}

set figures [open ${stem}_$corner.ports.rpt w]
puts $figures "# port figures, corner $corner, times in ns"
puts $figures "# input  port clock setup_arrival setup_slack setup_slack_without_crpr\
    hold_arrival hold_slack hold_slack_without_crpr"
puts $figures "# output port clock max_clock_to_output setup_slack setup_slack_without_crpr\
    min_clock_to_output hold_slack hold_slack_without_crpr"
foreach port [lsort -dictionary $port_names] {
    if {$port in $clock_ports} {
        puts $figures "clock $port"
        continue
    }
    set direction [get_property [get_ports $port] direction]
    set clock "-"
    set values {}
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
                -group_path_count 10000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side \
                -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
        }
        if {$clock eq "-" && $ends ne ""} {
            set clock [path_clock [lindex $ends 0]]
        }
        lappend values {*}[port_figures $ends $side $direction]
    }
    puts $figures [join [concat $direction $port $clock $values] " "]
}
close $figures
