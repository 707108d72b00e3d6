# ---------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches, so repair keeps them
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# The scan outputs are constant in functional mode, and buffer_ports skips
# ports under case analysis.
foreach port [get_ports scan_out*] {
    set name [string map {[ _ ] {}} [get_name $port]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_name $port] \
        -buffer_name ${name}_buffer -net_name ${name}_gated
}

# The repair hook also buffers scan_en and test_mode, which are constant in
# functional mode, to the fanout limit.
estimate_parasitics -placement
source $::env(REPAIR_DESIGN_HOOK)

# ---------------------------------------------------------------------------
# Timing and legal placement
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# Every cell and SRAM supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog $::env(OUT).v
