# ---------------------------------------------------------------------------
# hop_slack.tcl  Slack and length of the named data-path hops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

# Placed databases are timed on placement estimates, routed ones on their
# global routes, and a final layout on the parasitics given with it
if {[info exists ::env(HOP_SPEF)] && $::env(HOP_SPEF) ne ""} {
    read_spef -corner slow $::env(HOP_SPEF)
} elseif {[string match "*6_3_place*" $::env(IN_DB)] || [string match "*7_spares*" $::env(IN_DB)]} {
    set_propagated_clock [list]
    estimate_parasitics -placement
} else {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {pin} {
    set inst [[sta::sta_to_db_inst [$pin instance]] getBBox]
    list [expr {([$inst xMin] + [$inst xMax]) / 2}] [expr {([$inst yMin] + [$inst yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Hops
# ---------------------------------------------------------------------------

# Each hop runs between two groups of registers or SRAMs. The length is
# the Manhattan distance between the worst path's two ends.
puts [format "%-22s %9s %9s  %s" hop "slack ns" "length um" "worst path"]
foreach {name from to} $::env(HOPS) {
    set starts [get_cells -quiet [string map {[ \\[ ] \\]} $from]]
    set ends   [get_cells -quiet [string map {[ \\[ ] \\]} $to]]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        error "hop slack: $name matches no cells at one end ($from, $to)"
    }
    set paths [find_timing_paths -from $starts -to $ends -corner slow -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "hop slack: no timed path for $name"
    }
    set path  [lindex $paths 0]
    set start [centre [[$path startpoint] pin]]
    set end   [centre [[$path endpoint] pin]]
    set length [expr {(abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])) / double($dbu)}]
    puts [format "%-22s %9.3f %9.1f  %s to %s" $name [expr {[$path slack] * 1e9}] $length \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}
