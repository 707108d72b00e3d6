# ---------------------------------------------------------------------------
# unit_synth.tcl  Synthesis of one unit alone for its size
# ---------------------------------------------------------------------------

set_thread_count $env(THREADS)

foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
set_dont_use $env(SYNTH_DONT_USE)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(UNIT) {*}$env(RTL_FILES)
link_design $env(UNIT)

# Unit clocks at the block's periods
foreach {port period} {clk 6.944 clk_sample 6.944 clk_fabric 10.0} {
    if {[llength [get_ports -quiet $port]]} {
        create_clock -name $port -period $period [get_ports $port]
    }
}

synthesize -effort $env(SYNTH_EFFORT)
