source [file join [file dirname [info script]] floorplan_util.tcl]

# chains are stitched by location once the first global placement has spread the flip-flops; every
# flip-flop is an SDFH, whose only output is QN, so a chain inverts its data at each stage

set ::scan_buffer_master BUFx2_ASAP7_75t_R
set ::scan_output_master AND2x2_ASAP7_75t_R

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        return [centre [$iterm getInst]]
    }
    list [microns $x] [microns $y]
}

proc bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# polar coordinates of each flip-flop around the origin, the angle measured from the axis that points
# into the die, so that no group straddles the cut at +-180 degrees
proc polar {flops origin axis} {
    lassign $origin x0 y0
    lassign $axis ux uy
    set rows {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set dx [expr {$x - $x0}]
        set dy [expr {$y - $y0}]
        set angle [expr {atan2($dy * $ux - $dx * $uy, $dx * $ux + $dy * $uy)}]
        lappend rows [list $inst $angle [expr {hypot($dx, $dy)}]]
    }
    return $rows
}

proc split_even {items count} {
    set groups {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

# one sector of flip-flops becomes a loop that leaves the origin along one half of the sector and comes
# back along the other; each half runs outward or inward in rings of a few flip-flops, crossing every
# ring the other way from the last, so that neighbours in the chain stand near each other
proc loop_order {rows ring} {
    set rows [lsort -real -index 1 $rows]
    lassign [split_even $rows 2] out back
    set order {}
    foreach half [list $out $back] direction {increasing decreasing} {
        set half [lsort -real -$direction -index 2 $half]
        set flip 0
        for {set i 0} {$i < [llength $half]} {incr i $ring} {
            set group [lrange $half $i [expr {$i + $ring - 1}]]
            set sense [expr {$flip ? "decreasing" : "increasing"}]
            if {$direction eq "decreasing"} {
                set sense [expr {$flip ? "increasing" : "decreasing"}]
            }
            foreach row [lsort -real -$sense -index 1 $group] {
                lappend order [lindex $row 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc sector_chains {flops origin axis count ring} {
    set rows [lsort -real -index 1 [polar [without_second_stages $flops] $origin $axis]]
    lmap sector [split_even $rows $count] { loop_order $sector $ring }
}

# a synchronizer's second stage follows its first, so that the first stage feeds nothing but the
# second stage, in shift as in function; the second stages are left out of the sectors and put back
# here
proc second_stage {inst} {
    if {![regexp {^(.*_sync)\.meta(\$.*)$} [$inst getName] -> base suffix]} {
        return NULL
    }
    set second [[ord::get_db_block] findInst "$base.q$suffix"]
    if {$second eq "NULL"} {
        error "synchronizer [$inst getName] has no second stage"
    }
    return $second
}

proc without_second_stages {flops} {
    set seconds {}
    foreach inst $flops {
        set second [second_stage $inst]
        if {$second ne "NULL"} {
            lappend seconds $second
        }
    }
    lmap inst $flops { expr {$inst in $seconds ? [continue] : $inst} }
}

proc keep_synchronizers {chain} {
    set order {}
    foreach inst $chain {
        lappend order $inst
        set second [second_stage $inst]
        if {$second ne "NULL"} {
            lappend order $second
        }
    }
    return $order
}

# new cells and nets get names without brackets or escapes, which the parasitics of a netlist read
# back would not match
proc plain_name {name} {
    string trim [regsub -all {[^A-Za-z0-9]+} $name _] _
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [plain_name "[$inst getName]_$pin"]]
        $iterm connect $net
    }
    return $net
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan_buffer {name point {master_name ""}} {
    if {$master_name eq ""} {
        set master_name $::scan_buffer_master
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    lassign $point x y
    set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# the net that feeds a chain from its scan_in port, behind a buffer of its own
proc chain_input {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [scan_buffer [plain_name "${port}_buffer"] [bterm_point $bterm]]
    [$buffer findITerm A] connect $net
    set chain_net [odb::dbNet_create $block [plain_name "${port}_chain"]]
    [$buffer findITerm Y] connect $chain_net
    return $chain_net
}

# the scan_out port takes the last QN through an AND with scan_mode, so that it stays low in
# functional operation as the interface states; the tie cell that held it low goes
proc chain_output {port last_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "$port is driven by [$inst getName], not by a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    set gate [scan_buffer [plain_name "${port}_gate"] [bterm_point $bterm] $::scan_output_master]
    [$gate findITerm A] connect $last_net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set gated_net [odb::dbNet_create $block [plain_name "${port}_gated"]]
    [$gate findITerm Y] connect $gated_net

    # sign-off wants a buffer, not logic, at each port that switches
    set buffer [scan_buffer [plain_name "${port}_buffer"] [bterm_point $bterm]]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
}

# QN of each flip-flop into SI of the next; returns the last QN net
proc link_chain {first_net chain} {
    set net $first_net
    foreach inst $chain {
        reconnect [$inst findITerm SI] $net
        set net [output_net $inst QN]
    }
    return $net
}

proc chain_report {name chain} {
    set inverted [llength $chain]
    puts [format "scan chain %-12s %5d flip-flops, %s" $name [llength $chain] \
        [expr {$inverted % 2 ? "inverting" : "not inverting"}]]
}
