# ---------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows and routing tracks
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl
source $::env(FLOORPLAN_SIZES)

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Signal layers share one grid of 0.48 um across and 0.42 um up, which is
# the standard cells' own pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

write_db  $::env(OUT).odb
write_def $::env(OUT).def
