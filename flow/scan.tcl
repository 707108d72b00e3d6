# ---------------------------------------------------------------------------
# scan.tcl  Plain flops swapped for scan flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/read.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan: the port scan_en has no net"
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    set twin($plain) [$db findMaster $scan]
}
foreach scan $::env(SCAN_CELLS) {
    set is_scan($scan) 1
}

# The scan twin has two more pins, which swapMaster refuses, so each flop
# is made again under its own name with the same connections.
set swapped 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists twin($master)]} {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin($master) $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
        set master [$twin($master) getName]
    }
    if {![info exists is_scan($master)]} {
        continue
    }

    # Synthesis may tie the scan pins of a scan cell that it chose itself
    foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    [$inst findITerm SCE] connect $scan_en
    incr scan_flops
}

# Tie cells left with no load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(TIE_CELLS)} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}

global_connect
puts "scan: $swapped flops swapped, $scan_flops scan flops on scan_en"

write_db  $::env(OUT).odb
write_def $::env(OUT).def
