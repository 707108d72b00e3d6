# ---------------------------------------------------------------------------
# report.tcl  Slow-corner timing and area of a stage
# ---------------------------------------------------------------------------

set report $::env(REPORTS)/$::env(STAGE)

report_checks -corner slow -path_delay max -group_path_count 1 -format end > $report.wns_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report.paths_slow.rpt
report_tns -digits 3 > $report.tns.rpt
report_design_area > $report.area.rpt

foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1] {
    puts [format "%s: worst slack %7.3f ns at the slow corner, group %s" $::env(STAGE) \
        [expr {[$path slack] * 1e9}] [$path path_group_name]]
}
