# ---------------------------------------------------------------------------
# stream-mem.toml  Streaming power of revision G
# ---------------------------------------------------------------------------

# The streaming window of stream.toml with revision G's delay macros, which
# the shared settings do not list
include = ["signoff/dppmem.limits.toml", "signoff/dpp-common.toml"]
name    = "stream-mem"
design  = "design.json"

[files]
synth = "build/mem/synth/dpp.v"
def   = "build/mem/final/dpp.def"
gds   = "build/mem/final/dpp.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
from_ns = 65610
to_ns   = 146460
