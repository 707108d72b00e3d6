# ---------------------------------------------------------------------------
# eco_delta.tcl  Synthesis of the logic the ECO adds
# ---------------------------------------------------------------------------

set_thread_count $env(THREADS)

foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
set_dont_use $env(SYNTH_DONT_USE)

read_rtl -top dpp_eco_delta $env(DELTA_RTL)
link_design dpp_eco_delta

# The width compare sits in the classifier's accept loop, so the whole
# block is built for a short delay from pins to pins.
create_clock -name delta -period $env(DELTA_PERIOD)
set_input_delay  0 -clock delta [all_inputs]
set_output_delay 0 -clock delta [all_outputs]

synthesize -effort high
write_netlist $env(DELTA_NETLIST)
report_checks > $env(DELTA_NETLIST).timing.rpt
