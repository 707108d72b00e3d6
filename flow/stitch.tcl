# ---------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by location
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist walking
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# The port or register output that a pin sees through buffers and inverters
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return [list inst $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {none {}}
}

# The clock port behind a register, through buffers and clock gates
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "stitch: [$inst getName] has no clock"
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set gate [[driver_of $net] getInst]
        if {[$gate findITerm GCLK] ne "NULL"} {
            set iterm [$gate findITerm CLK]
        } else {
            set iterm [lindex [signal_inputs $gate] 0]
        }
    }
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
        set domain($inst) [clock_domain $inst]
    }
}

# A capture flop takes a port, another domain or an asynchronous reset as
# it comes. Chains may pass through one but never end on it.
foreach inst $flops {
    set capture($inst) 0
    lassign [source_of [$inst findITerm D]] kind from
    if {$kind eq "port" || ($kind eq "inst" && [info exists domain($from)] && $domain($from) ne $domain($inst))} {
        set capture($inst) 1
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [source_of $iterm] kind from
        if {$kind eq "port" && $from in $::env(SCAN_ASYNC_PORTS)} {
            set capture($inst) 1
        }
        if {$kind eq "inst" && [info exists domain($from)] && $domain($from) ne $domain($inst)} {
            set capture($inst) 1
        }
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A strip is walked up its west half and down its east half, in bands
# that alternate direction, so the chain starts and ends at its south end.
proc order_strip {members band} {
    set sorted [lsort -integer -index 1 [lmap inst $members { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$half - 1}]]
    set east [lrange $sorted $half end]
    set path {}
    foreach side [list $west $east] direction {increasing decreasing} {
        set bands {}
        foreach entry $side {
            dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
        }
        set turn 0
        foreach key [lsort -integer -$direction [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach entry $row {
                lappend path [lindex $entry 0]
            }
        }
    }
    return $path
}

set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains {}
foreach {clock first count} $::env(SCAN_CHAIN_PLAN) {
    set members [lsort -integer -index 1 [lmap inst $flops {
        if {$domain($inst) ne $clock} continue
        list $inst {*}[centre $inst]
    }]]
    set total [llength $members]
    if {$total < $count} {
        error "stitch: $total flops on $clock for $count chains"
    }
    for {set index 0} {$index < $count} {incr index} {
        set low  [expr {$index * $total / $count}]
        set high [expr {($index + 1) * $total / $count - 1}]
        set path [order_strip [lmap entry [lrange $members $low $high] { lindex $entry 0 }] $band]

        # Move the nearest flop that is no capture flop to the end
        for {set last [expr {[llength $path] - 1}]} {$last >= 0 && $capture([lindex $path $last])} {incr last -1} {}
        if {$last < 0} {
            error "stitch: chain [expr {$first + $index}] holds only capture flops"
        }
        set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]
        lappend chains [expr {$first + $index}] $path
    }
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# An AND gate with scan_en at each end of a chain keeps the scan ports
# still in functional mode, so they are timed only in shift.
set gate_master [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
set scan_en [[$block findBTerm scan_en] getNet]

proc scan_gate {name input output near} {
    global block gate_master scan_en
    set gate [odb::dbInst_create $block $gate_master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $scan_en
    [$gate findITerm X] connect $output
    lassign [centre $near] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

foreach {index path} $chains {
    set first [lindex $path 0]
    set gated [odb::dbNet_create $block "scan_in_gated_$index"]
    scan_gate "scan_in_gate_$index" [port_net "scan_in\[$index\]"] $gated $first

    set previous $gated
    foreach inst $path {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # Synthesis drives the scan outputs from tie cells, which go
    set out [port_net "scan_out\[$index\]"]
    set removed {}
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend removed [$iterm getInst]
        }
    }
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    scan_gate "scan_out_gate_$index" $previous $out [lindex $path end]
    puts [format "stitch: chain %d on %s, %d flops" $index $domain($first) [llength $path]]
}

# Tie cells and nets that drive nothing now
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(TIE_CELLS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}

# The chain-end gates need their supply pins on the grid
global_connect

write_db  $::env(OUT).odb
write_def $::env(OUT).def
