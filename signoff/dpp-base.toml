# ---------------------------------------------------------------------------
# dpp-base.toml  Sign-off settings of the base revision
# ---------------------------------------------------------------------------

# The base revision takes the shared settings of dpp.toml alone.
