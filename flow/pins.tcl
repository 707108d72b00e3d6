# ---------------------------------------------------------------------------
# pins.tcl  Port placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl
source $::env(PIN_PLACES)

write_db  $::env(OUT).odb
write_def $::env(OUT).def
