# ---------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs

# scan_en and test_mode are constant in functional mode, so only this
# option gives them a buffer tree with the fanout limit kept.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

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
