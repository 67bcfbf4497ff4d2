source [file join [file dirname [info script]] floorplan_util.tcl]

# a bus stands for its bits in ascending order, res_data[0:255] for those bits alone

proc port_bits {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base first last]} {
        set bits {}
        for {set i $first} {$i <= $last} {incr i} {
            lappend bits "$base\[$i\]"
        }
        return $bits
    }
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set indexed {}
    set prefix "$name\["
    foreach bterm [$block getBTerms] {
        set bit [$bterm getName]
        if {[string first $prefix $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
            lappend indexed [list $index $bit]
        }
    }
    if {![llength $indexed]} {
        error "no port $name"
    }
    lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }
}

# ports spread evenly over the span, on the layer's tracks
proc place_edge_pins {names edge layer begin end} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set tracks [lsort -integer -unique $tracks]
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $begin) / double($count - 1) : 0.0}]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set want [expr {round(($begin + $i * $step) * $dbu)}]
        set track [nearest_free_track $tracks $want $used]
        dict set used $track 1
        set along [expr {double($track) / $dbu}]
        switch $edge {
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
    return $count
}

proc nearest_free_track {tracks want used} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] < $want} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set reach 0} {$reach < [llength $tracks]} {incr reach} {
        foreach index [list [expr {$low - $reach}] [expr {$low + $reach}]] {
            if {$index < 0 || $index >= [llength $tracks]} continue
            set track [lindex $tracks $index]
            if {![dict exists $used $track]} {
                return $track
            }
        }
    }
    error "no free track near $want"
}

# every signal port placed
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "ports without a place: [lrange $missing 0 9]"
    }
}
