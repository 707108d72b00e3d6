# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, post-tree repair and legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

# Repairs keep the port buffers that sign-off asks for
set_opt_config -keep_port_buffers 1

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Leaves keep two sinks below the kit's fanout limit of 8 for the flops of
# a later functional change, which join existing leaves.
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_LEAF_FANOUT) \
    -max_skew $::env(CTS_MAX_SKEW)

# Spare flops are held from here on. Earlier, dont_touch would have kept
# the tree builder off their clock pins.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SPARE_FLOP)} {
        lappend spare_flops [$inst getName]
    }
}
set_dont_touch $spare_flops

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_clock_latency > $::env(REPORTS)/$::env(STAGE).latency.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $::env(REPORTS)/$::env(STAGE).hold_fast.rpt
foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 1] {
    puts [format "%s: worst hold slack %7.3f ns at the fast corner, group %s" $::env(STAGE) \
        [expr {[$path slack] * 1e9}] [$path path_group_name]]
}

write_db  $::env(OUT).odb
write_def $::env(OUT).def
