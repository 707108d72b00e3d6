# ---------------------------------------------------------------------------
# dpp-eco.toml  Sign-off settings of the changed revision
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Frozen base layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/base/final/dpp.def"
keep   = ["clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_fabric.u_registers.ht_level*", "u_fabric.u_config_transfer.hold[120]$_DFF_P_",
          "u_fabric.u_config_transfer.hold[121]$_DFF_P_", "u_fabric.u_config_transfer.hold[122]$_DFF_P_",
          "u_fabric.u_config_transfer.hold[123]$_DFF_P_", "u_fabric.u_config_transfer.hold[124]$_DFF_P_",
          "u_fabric.u_config_transfer.hold[125]$_DFF_P_", "u_fabric.u_config_transfer.hold[126]$_DFF_P_",
          "u_fabric.u_config_transfer.hold[127]$_DFF_P_", "u_fabric.u_config_transfer.cfg_word_out[120]$_DFF_PP0_",
          "u_fabric.u_config_transfer.cfg_word_out[121]$_DFF_PP0_", "u_fabric.u_config_transfer.cfg_word_out[122]$_DFF_PP0_",
          "u_fabric.u_config_transfer.cfg_word_out[123]$_DFF_PP0_", "u_fabric.u_config_transfer.cfg_word_out[124]$_DFF_PP0_",
          "u_fabric.u_config_transfer.cfg_word_out[125]$_DFF_PP0_", "u_fabric.u_config_transfer.cfg_word_out[126]$_DFF_PP0_",
          "u_fabric.u_config_transfer.cfg_word_out[127]$_DFF_PP0_", "u_normalize.pending_ht_level*",
          "u_normalize.norm_ht_level*"]
reason = "the change is an ECO on the routed base: clock tree, SRAM and cell placement, pins, outline and the grid's top layer stay; the 40 new flops are excepted from the clock tree, as they join existing leaves (at most 8 sinks each) without a new clock cell"

# ---------------------------------------------------------------------------
# Goals of the change
# ---------------------------------------------------------------------------

# Cells added, moved or resized by the change and its repair together
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 300
