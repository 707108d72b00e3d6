# ---------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the global guides
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS)/$::env(STAGE).drc.rpt
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -verbose 1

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
