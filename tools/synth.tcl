# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of the dpp netlist
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count $env(THREADS)

foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)

# Scan flops come in after the floorplan, and clock gates only where the
# RTL instantiates them.
set_dont_use $env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence check
# and the sign-off RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design $env(TOP)

read_sdc -read_dir /opt/signoff $env(SDC)

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT) -stages $env(STAGES)

write_netlist $env(NETLIST)
report_cell_usage > $env(SYNTH_REPORTS)/cells.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/timing.rpt
report_wns > $env(SYNTH_REPORTS)/wns.rpt
