# ---------------------------------------------------------------------------
# route_passes_check.tcl  Markers of a saved routing pass
# ---------------------------------------------------------------------------

# Pairs of fixed shapes, such as an SRAM's own, are left out, as the router
# leaves them out of its count
read_db $::env(IN_DB)
drt::check_drc -output_file $::env(OUT).rpt -fixed_pairs off -fixed_pairs_spacing off
