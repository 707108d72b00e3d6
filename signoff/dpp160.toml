# ---------------------------------------------------------------------------
# dpp160.toml  Sign-off configuration of the 160 MHz speed grade
# ---------------------------------------------------------------------------

include = ["signoff/dpp160.limits.toml", "signoff/dpp-common.toml"]
name    = "dpp160"
design  = "design.json"

[vars]
variant = "d160"

[files]
synth = "build/$variant/synth/dpp.v"
def   = "build/$variant/final/dpp.def"
gds   = "build/$variant/final/dpp.gds"
