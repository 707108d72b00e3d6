# ---------------------------------------------------------------------------
# sdf.tcl  Delays of the final layout at one corner
# ---------------------------------------------------------------------------

# One corner a session, because with several loaded the fast corner's
# delays would come from the slow libraries
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL)/$::env(TOP).odb

set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the corner's view, extracted from the same database
read_spef $::env(SDF_SPEF)
puts "sdf: parasitics read"

# Arcs from nets that the shift constants hold still are written as zero,
# which is harmless because the bench holds the same constants.
write_sdf $::env(SDF_FILE)
