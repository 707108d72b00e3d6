# ---------------------------------------------------------------------------
# stream-mem.toml  Streaming power of revision G
# ---------------------------------------------------------------------------

# The streaming window of stream.toml with revision G's delay macro, which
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

[power]
from_ns = 65610
to_ns   = 146460
