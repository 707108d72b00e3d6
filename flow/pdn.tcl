# ---------------------------------------------------------------------------
# pdn.tcl  Power grid for cells and SRAMs
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the
# chip. Metal5 straps run only over the SRAMs, because straps parallel to the
# Metal1 rails could not reach them and pdngen refuses the grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps close enough to cross every stripe tie them to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH) -pitch $::env(PDN_SRAM_PITCH) -offset $::env(PDN_SRAM_OFFSET)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $::env(OUT).odb
write_def $::env(OUT).def
