# ---------------------------------------------------------------------------
# route_passes.tcl  Detailed routing with a marker report per pass
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

# The router reports no markers of its first pass, so that pass's routes
# are saved and checked in a later session
file mkdir $::env(OUT)_snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(OUT)_snapshots

# The arguments of the route stage, so that every pass repeats its count at
# the same thread count. Nothing is written back to the database.
detailed_route \
    -output_drc $::env(OUT).drc.rpt \
    -drc_report_iter_step 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -verbose 1
