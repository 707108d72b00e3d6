# Density check configuration: the sign-off configuration with the kit's
# density rules turned on.  Used by `make density`; never by a release.
# The configuration of the speed grade, dpp or dpp160, with its variant
include = ["signoff/$grade.toml"]

[vars]
grade = "dpp"

[decks]
density = true

# The release runs leave the extra rules out above 10,000 cells; the full
# deck is run apart, so this run holds the density rules alone.
extra_rules = false
