# ---------------------------------------------------------------------------
# stream-mem.toml  Streaming power on the 64-word delay macros
# ---------------------------------------------------------------------------

# The streaming window of stream.toml with the 64-word delay macro of
# revisions G and H, which the shared settings do not list
include = ["signoff/$limits.limits.toml", "signoff/dpp-common.toml"]
name    = "stream-$variant"
design  = "design.json"

[vars]
variant = "mem"
limits  = "dppmem"

[files]
synth = "build/$variant/synth/dpp.v"
def   = "build/$variant/final/dpp.def"
gds   = "build/$variant/final/dpp.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[power]
from_ns = 65610
to_ns   = 146460
