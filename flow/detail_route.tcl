# ---------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the global guides
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS)/$::env(STAGE).drc.rpt
set route_args [list \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -verbose 1]
detailed_route {*}$route_args

# ---------------------------------------------------------------------------
# Hold on extracted wires
# ---------------------------------------------------------------------------

# Hold repaired on global-route estimates came out 0.02 to 0.03 ns short of
# its margin at the SRAM inputs once extracted, so hold is repaired again
# here on extracted parasitics, and the changed nets are routed again.
repair_routed_timing -skip_design -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args $route_args
foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 1] {
    puts [format "%s: worst hold slack %7.3f ns at the fast corner, group %s" $::env(STAGE) \
        [expr {[$path slack] * 1e9}] [$path path_group_name]]
}

check_antennas -report_file $::env(REPORTS)/$::env(STAGE).antenna.rpt

write_db  $::env(OUT).odb
write_def $::env(OUT).def

# The database is kept for a look at what is left, and the stage then fails
set report [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "$::env(STAGE): $left routing violations left"
if {$left > 0} {
    error "$::env(STAGE): $left routing violations, see $drc_report"
}
