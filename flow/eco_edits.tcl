# ---------------------------------------------------------------------------
# eco_edits.tcl  Edit commands of the change plans
# ---------------------------------------------------------------------------

proc eco_net {name} {
    if {[$::block findNet $name] eq "NULL"} {
        odb::dbNet_create $::block $name
    }
}

proc eco_create {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: $name could not be made"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc eco_term {inst pin} {
    set found [$::block findInst $inst]
    if {$found eq "NULL"} {
        error "eco: no instance $inst"
    }
    # Spares are kept by dont_touch, which is lifted for their wiring
    if {[$found isDoNotTouch]} {
        $found setDoNotTouch 0
        lappend ::rewired $found
    }
    set term [$found findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    return $term
}

proc eco_connect {inst pin net} {
    set found [$::block findNet $net]
    if {$found eq "NULL"} {
        error "eco: no net $net"
    }
    [eco_term $inst $pin] connect $found
}

proc eco_disconnect {inst pin} {
    [eco_term $inst $pin] disconnect
}
