# ---------------------------------------------------------------------------
# check_clock_tree.tcl  Insertion delay and skew at one corner
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Every register and SRAM clock pin counts, by its late rising arrival.
# Clock gates are nodes of the tree, not sinks.
set failed 0
foreach clock $::env(CLOCKS) {
    set arrivals {}
    set macros {}
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "-INF" || $arrival eq "INF"} {
            puts "FAIL  $clock [get_full_name $pin] has no clock arrival"
            incr failed
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {[$master isBlock]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set skew [expr {$late - $early}]
    set ok [expr {$late <= $::env(MAX_LATENCY) && $skew <= $::env(MAX_SKEW)}]
    if {!$ok} {
        incr failed
    }
    puts [format "%s  %-10s %-5s %5d pins, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        [expr {$ok ? "PASS" : "FAIL"}] $clock $::env(CORNER) [llength $arrivals] \
        $late $::env(MAX_LATENCY) $skew $::env(MAX_SKEW)]
    puts "      earliest $early_pin, latest $late_pin"
    puts [format "      registers %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    if {[llength $macros]} {
        puts [format "      SRAM clock pins %.3f to %.3f ns" \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
}

if {$failed} {
    puts "FAIL  clock tree at the $::env(CORNER) corner"
    exit 1
}
puts "PASS  clock tree at the $::env(CORNER) corner"
