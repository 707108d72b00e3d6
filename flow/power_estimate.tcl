# ---------------------------------------------------------------------------
# power_estimate.tcl  Vectorless power of a placed design
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl
estimate_parasitics -placement

# Every input toggles in one cycle of ten and the flops follow from there,
# so the figure compares floorplans and is no workload's power
set_power_activity -input -activity 0.1 -duty 0.5
report_power -corner slow > $::env(REPORTS)/$::env(STAGE).rpt
set report [open $::env(REPORTS)/$::env(STAGE).rpt]
set text [read $report]
close $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "power estimate: no total in the power report"
}
puts [format "power estimate: %.2f mW (internal %.2f, switching %.2f, leakage %.3f) at the slow corner" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
