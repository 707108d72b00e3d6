# ---------------------------------------------------------------------------
# metal_slack.tcl  Setup slack of register outputs on the routed start
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Worst setup slack through each register output at the slow corner.
# Unused spare flops have no output net.
set out [open $::env(SLACK_FILE) w]
set open_outputs 0
foreach pin [get_pins -hierarchical */Q] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_full_name $net} name]} {
        incr open_outputs
        continue
    }
    puts $out "$name [get_property $pin slack_max]"
}
close $out
puts "metal slack: $open_outputs register outputs without a net"
