# ---------------------------------------------------------------------------
# global_place.tcl  First global placement and estimated timing
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

global_placement {*}$::env(GPL_ARGS) -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db  $::env(OUT).odb
write_def $::env(OUT).def
