# Density check configuration: the sign-off configuration with the kit's
# density rules turned on.  Used by `make density`; never by a release.
include = ["signoff/dpp.toml"]

[decks]
density = true

# The release runs leave the extra rules out above 10,000 cells; the full
# deck is run apart, so this run holds the density rules alone.
extra_rules = false
