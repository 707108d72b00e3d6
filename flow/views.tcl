# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout
# ---------------------------------------------------------------------------

# One corner a session. With several loaded, every view would get the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL)/$::env(TOP).odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set stem $::env(VIEWS)/$::env(TOP)

# ---------------------------------------------------------------------------
# Abstract and constraints
# ---------------------------------------------------------------------------

# The written SDC holds the reference pins that the port budgets resolved
# to, so it reads without the sign-off helper.
if {$::env(VIEW_CORNER) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    write_sdc ${stem}_func.sdc
    exit
}
if {$::env(VIEW_CORNER) eq "shift"} {
    write_sdc ${stem}_shift.sdc
    exit
}

# ---------------------------------------------------------------------------
# Parasitics and timing model
# ---------------------------------------------------------------------------

# The kit's nominal rules are extracted, and the corner's factor applied to
# every capacitance.
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef ${stem}_$corner.nominal.spef
exec $::env(PYTHON) $::env(FLOW_DIR)/scale_spef.py --spef ${stem}_$corner.nominal.spef \
    --cap-scale $::env(VIEW_CAP_SCALE) --out ${stem}_$corner.spef
file delete ${stem}_$corner.nominal.spef
read_spef ${stem}_$corner.spef

# The view's SDC has no set_driving_cell, because the model would count
# that slow cell into every arc.
write_timing_model -library_name ${::env(TOP)}_$corner -cell_name $::env(TOP) ${stem}_$corner.lib

report_checks -path_delay max -group_path_count 1 -format end > ${stem}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 1 -format end > ${stem}_$corner.hold.rpt
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        puts [format "views: %-4s %-5s slack %7.3f ns, group %s" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e9}] [$path path_group_name]]
    }
}
