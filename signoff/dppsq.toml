# ---------------------------------------------------------------------------
# dppsq.toml  Sign-off configuration of the square part
# ---------------------------------------------------------------------------

include = ["signoff/dppsq.limits.toml", "signoff/dpp-common.toml"]
name    = "dppsq"
design  = "design.json"

[vars]
variant = "sq"

[files]
synth = "build/$variant/synth/dpp.v"
def   = "build/$variant/final/dpp.def"
gds   = "build/$variant/final/dpp.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The 64- and 32-word FFT delays, on the kit's 64-word two-port macro
[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

# ---------------------------------------------------------------------------
# Clock-domain crossings in shift
# ---------------------------------------------------------------------------

# scan_en is timed in shift rather than held at 1, so functional paths stay
# live there. test_mode bypasses the link-reset synchronizers, whose first
# stages still take these two levels from the other domain.
[[crossing]]
scheme = "reset"
modes  = ["shift"]
from   = ["u_fabric.fabric_reset_released", "u_fabric.u_status_transfer.link_level"]
reason = "link-reset and link-up levels into their synchronizers, whose outputs test_mode bypasses in shift"
