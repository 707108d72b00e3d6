# ---------------------------------------------------------------------------
# dpp.toml  Sign-off configuration of the dpp level
# ---------------------------------------------------------------------------

include = ["signoff/dpp.limits.toml", "signoff/dpp-common.toml", "signoff/dpp-$variant.toml"]
name    = "dpp-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/dpp.v"
def   = "build/$variant/final/dpp.def"
gds   = "build/$variant/final/dpp.gds"
