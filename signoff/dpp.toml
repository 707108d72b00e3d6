# ---------------------------------------------------------------------------
# dpp.toml  Sign-off configuration of the dpp level
# ---------------------------------------------------------------------------

include = "signoff/dpp.limits.toml"
name    = "dpp-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/dpp.v"
def   = "build/$variant/final/dpp.def"
gds   = "build/$variant/final/dpp.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpp_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets the limits leave open
# ---------------------------------------------------------------------------

# The system releases the bus reset synchronously to clk_fabric, so it is
# timed like the other AHB inputs.
[[timing.port]]
name     = "rst_fabric_n"
modes    = ["func"]
input_ns = [0.0, 5.5]

# Scan shift at 40 ns: the functional ports keep their own budgets, which
# are far inside the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
