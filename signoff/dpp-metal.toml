# ---------------------------------------------------------------------------
# dpp-metal.toml  Sign-off settings of revision C
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Frozen changed-revision layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/eco/final/dpp.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision C is a metal-only change on the changed revision: every cell, fill and spares included, keeps its master and place, and the clock tree, pins, outline and the grid's top layer stay"

# ---------------------------------------------------------------------------
# Goals of the change
# ---------------------------------------------------------------------------

# No cell is added, moved, resized or removed
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
