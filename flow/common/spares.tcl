source [file join [file dirname [info script]] floorplan_util.tcl]

# spare cells are named spare_GROUP_INDEX, so that a revision finds them by name; gate inputs are tied
# low through a tie cell of the group's own, outputs stay open, and gates and ties are kept from repair
# and removal. Spare flip-flops stay free for the tree builder, which refuses a dont_touch sink.

set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_halo 3.0

proc spare_centre {insts} {
    if {![llength $insts]} {
        error "spares: no cells to take a centre of"
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {$x / [llength $insts]}]] [microns [expr {$y / [llength $insts]}]]
}

proc spare_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc spare_net_of {insts pin} {
    set nets [lsort -unique [lmap inst $insts {[$inst findITerm $pin] getNet}]]
    if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
        error "spares: [llength $insts] cells have [llength $nets] nets on $pin"
    }
    lindex $nets 0
}

# the net that most of the cells share on a pin, where a buffer tree splits it
proc spare_common_net {insts pin} {
    set counts [dict create]
    foreach inst $insts {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict incr counts $net
        }
    }
    if {![dict size $counts]} {
        error "spares: no net on $pin of [llength $insts] cells"
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# blocked: inside a macro or its halo
proc spare_blocked {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [microns [$box xMin]] - $::spare_halo && $x < [microns [$box xMax]] + $::spare_halo &&
            $y > [microns [$box yMin]] - $::spare_halo && $y < [microns [$box yMax]] + $::spare_halo} {
            return 1
        }
    }
    return 0
}

# a grid point in a macro moves out of it along x or y, if a free spot lies within reach
proc spare_free_point {x y reach} {
    if {![spare_blocked $x $y]} {
        return [list $x $y]
    }
    set core [[ord::get_db_block] getCoreArea]
    for {set step 0.5} {$step <= $reach} {set step [expr {$step + 0.5}]} {
        foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx < [microns [$core xMin]] + 2 || $nx > [microns [$core xMax]] - 2} continue
            if {$ny < [microns [$core yMin]] + 2 || $ny > [microns [$core yMax]] - 2} continue
            if {![spare_blocked $nx $ny]} {
                return [list $nx $ny]
            }
        }
    }
    return {}
}

proc spare_grid_points {pitch reach} {
    set core [[ord::get_db_block] getCoreArea]
    set points {}
    for {set y [expr {[microns [$core yMin]] + $pitch / 2.0}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[microns [$core xMin]] + $pitch / 2.0}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $pitch}]} {
            set point [spare_free_point $x $y $reach]
            if {[llength $point]} {
                lappend points $point
            }
        }
    }
    return $points
}

# cells: master and count pairs; flip-flops take the clock and scan enable nets given and D from the
# data nets in turn, else tied low, and the scan stitch links their SI and QN into the chains
proc spare_group {group point cells {clock NULL} {scan_enable NULL} {data_nets {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $point x y

    set made {}
    set low NULL
    set index 0
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_%03d" $group $index]]
            incr index
            lappend made $inst
            set inputs {}
            if {[string match SDF* $master_name]} {
                if {$clock eq "NULL" || $scan_enable eq "NULL"} {
                    error "spares: flip-flop in group $group without a clock or scan enable"
                }
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SE] connect $scan_enable
                if {[llength $data_nets]} {
                    [$inst findITerm D] connect [lindex $data_nets 0]
                    set data_nets [lrange $data_nets 1 end]
                } else {
                    lappend inputs [$inst findITerm D]
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            foreach iterm $inputs {
                if {$low eq "NULL"} {
                    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${group}_tie]
                    set low [odb::dbNet_create $block spare_${group}_low]
                    [$tie findITerm L] connect $low
                    set made [linsert $made 0 $tie]
                }
                $iterm connect $low
            }
        }
    }

    # a small spiral of starting points, which detailed placement makes legal
    set side [expr {int(ceil(sqrt([llength $made])))}]
    set k 0
    foreach inst $made {
        set px [expr {$x + (($k % $side) - $side / 2.0) * 0.8}]
        set py [expr {$y + (($k / $side) - $side / 2.0) * 0.27}]
        $inst setLocation [dbu $px] [dbu $py]
        $inst setPlacementStatus PLACED
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        incr k
    }
    if {$low ne "NULL"} {
        $low setDoNotTouch 1
    }
    puts [format "spares: %-12s %3d cells at %.1f %.1f" $group [llength $made] $x $y]
    return $made
}

proc spare_report {} {
    set counts [dict create]
    set area 0.0
    set total 0
    foreach inst [spare_insts spare_*] {
        set master [$inst getMaster]
        dict incr counts [$master getName]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr total
    }
    dict for {name count} $counts {
        puts [format "spares: %-24s %4d" $name $count]
    }
    puts [format "spares: %d cells, %.2f um2" $total $area]
}

proc spare_nearest_flops {point count {candidates {}}} {
    lassign $point x y
    if {![llength $candidates]} {
        set candidates [[ord::get_db_block] getInsts]
    }
    set rows {}
    foreach inst $candidates {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [spare_centre [list $inst]] fx fy
        lappend rows [list $inst [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    lmap row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {lindex $row 0}
}
