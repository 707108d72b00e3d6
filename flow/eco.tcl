# ---------------------------------------------------------------------------
# eco.tcl  Functional change on the routed base database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Edit commands of the plan
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco_edits.tcl

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Fill is laid again at the end, and sign-off's comparison leaves it out
remove_fillers

foreach {layer share} $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] 1
}
set rewired {}
source $::env(ECO_EDITS)
global_connect
foreach inst [lsort -unique $rewired] {
    $inst setDoNotTouch 1
}

# Only new cells move: every other cell is held while they are legalized
proc legalize_new {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::base [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    check_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# ---------------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------------

# Base cells are held by dont_touch, so that the repair sizes and buffers
# only what the change added.
set released {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
foreach inst $released {
    $inst setDoNotTouch 0
}
legalize_new

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

# Nets of the plan and every net of a new cell lose their wires
set nets $eco_nets
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
        continue
    }
    incr added
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $added cells added, [llength $eco_cells] of them by the plan, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco.congestion.rpt
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

set drc_report $::env(REPORTS)/eco.drc.rpt
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -verbose 1
check_antennas -report_file $::env(REPORTS)/eco.antenna.rpt

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_checks -corner slow -path_delay max -group_path_count 5 > $::env(REPORTS)/eco.setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $::env(REPORTS)/eco.hold_fast.rpt
foreach {corner kind} {slow max fast min} {
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1] {
        puts [format "eco: worst %s slack %7.3f ns at the %s corner, group %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e9}] $corner [$path path_group_name]]
    }
}

# ---------------------------------------------------------------------------
# Fill and the final database
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# New cells and rewired spares, for the picture of the change
set marked [open $::env(OUT).cells w]
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] && ![[$inst getMaster] isFiller]} {
        puts $marked [$inst getName]
    }
}
foreach inst [lsort -unique $rewired] {
    puts $marked [$inst getName]
}
close $marked

write_db  $::env(OUT).odb
write_def $::env(OUT).def
file mkdir $::env(FINAL)
write_db      $::env(FINAL)/$::env(TOP).odb
write_def     $::env(FINAL)/$::env(TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL)/$::env(TOP).v

set report [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $left routing violations left"
if {$left > 0} {
    error "eco: $left routing violations, see $drc_report"
}
