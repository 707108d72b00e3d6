# ---------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs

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
