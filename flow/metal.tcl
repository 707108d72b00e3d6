# ---------------------------------------------------------------------------
# metal.tcl  Metal-only change on the changed revision's database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Edit commands of the plan
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco_edits.tcl

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Cells, fill among them, keep their masters and places
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach {layer share} $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set rewired {}
source $::env(METAL_EDITS)
foreach inst [lsort -unique $rewired] {
    $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

set rerouted 0
foreach name [lsort -unique $metal_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "metal: [llength $metal_spares] spare cells rewired, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/metal.congestion.rpt

set drc_report $::env(REPORTS)/metal.drc.rpt
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -verbose 1

# A diode would be a new cell, so an antenna violation stops the change
set antennas [check_antennas -report_file $::env(REPORTS)/metal.antenna.rpt]
puts "metal: $antennas nets with antenna violations"

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_checks -corner slow -path_delay max -group_path_count 5 > $::env(REPORTS)/metal.setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $::env(REPORTS)/metal.hold_fast.rpt
# Paths through the rewired spares
set spare_report $::env(REPORTS)/metal.spares.rpt
file delete $spare_report
foreach name $metal_spares {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    report_checks -corner slow -path_delay max -through $output >> $spare_report
    report_checks -corner fast -path_delay min -through $output >> $spare_report
}
foreach {corner kind} {slow max fast min} {
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1] {
        puts [format "metal: worst %s slack %7.3f ns at the %s corner, group %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e9}] $corner [$path path_group_name]]
    }
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# Every cell as it was
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal: $name changed"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $cells]} {
    error "metal: cells were added, moved, resized or removed"
}

# Rewired spares, for the picture of the change
set marked [open $::env(OUT).cells w]
foreach name $metal_spares {
    puts $marked $name
}
close $marked

write_db  $::env(OUT).odb
write_def $::env(OUT).def
file mkdir $::env(FINAL)
write_db      $::env(FINAL)/$::env(TOP).odb
write_def     $::env(FINAL)/$::env(TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL)/$::env(TOP).v

# scan_en reaches an SRAM enable in revision C. No mode times it, since
# every mode holds it by case analysis, so it is timed here from the port
# with no external delay, for the settling time that the tester must allow.
set_input_delay 0 -clock [get_clocks clk_sample] [get_ports scan_en]
report_checks -corner slow -path_delay max -from [get_ports scan_en] -to [get_cells u_bg_ram.u_macro] >> $spare_report
report_checks -corner fast -path_delay min -from [get_ports scan_en] -to [get_cells u_bg_ram.u_macro] >> $spare_report

set report [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "metal: $left routing violations left"
if {$left > 0} {
    error "metal: $left routing violations, see $drc_report"
}
if {$antennas > 0} {
    error "metal: $antennas nets break the antenna rule, see $::env(REPORTS)/metal.antenna.rpt"
}
