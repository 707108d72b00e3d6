# ---------------------------------------------------------------------------
# fill.tcl  Filler cells and the final database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

# Plain fill only. Decap cells in this kit break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Sign-off reads these files. They are written before any extraction,
# which would drop the router's patches.
file mkdir $::env(FINAL)
write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_db      $::env(FINAL)/$::env(TOP).odb
write_def     $::env(FINAL)/$::env(TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL)/$::env(TOP).v
