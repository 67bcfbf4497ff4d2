source $::env(COMMON_DIR)/floorplan_util.tcl

# each memory clock pin gets a buffer of its own, a copy of the leaf driver nearest the pin, fed from
# that driver's input; the memory is then clocked with the registers around it and with a sharp edge
proc leaf_nets {root} {
    set leaves {}
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_flop $inst] || [string match ICG* $name]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
                set flip [expr {[string match *INV* $name] ? !$inverted : $inverted}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $flip]
                    }
                }
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set leaves [dict create]
set direct 0
foreach entry $::memory_clocks {
    lassign $entry inst_name pin net_name memory_name memory_pin
    set net [$block findNet $net_name]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_nets $net]
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]

    # a memory's clock gate stands at its clock pin, in a strong cell: the pin's 25 fF took the RTL's
    # ICGx2 to about 120 ps of slew and 80 ps of delay at SS, and an ICGx8DC drives it in about 33
    if {$inst_name ne $memory_name} {
        lassign [[[$block findInst $memory_name] findITerm $memory_pin] getAvgXY] ok x y
        set gate [$block findInst $inst_name]
        $gate swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
        set gx [expr {min(max($x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
        set gy [expr {min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
        $gate setLocation $gx $gy
        $gate setPlacementStatus PLACED
    }
    lassign [$iterm getAvgXY] ok x y
    set best NULL
    set best_distance 1e18
    foreach leaf [dict get $leaves $net_name] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || [is_flop [$driver getInst]]} continue
        lassign [$driver getAvgXY] ok dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $best_distance} {
            set best $driver
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        $iterm connect $net
        continue
    }
    set leaf_driver [$best getInst]
    set feed NULL
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
        }
    }

    # a gate whose macro must not be clocked later than its own buffer would clock it takes the
    # buffer's place: the result paths into the reorder memories carried 4,081 hold buffers in
    # release 1.4, and a gate behind a buffer put their write clocks another 35 ps later
    if {[info exists ::env(MEMORY_GATE_DIRECT)] && $inst_name ne $memory_name
        && [regexp "^($::env(MEMORY_GATE_DIRECT))\$" $memory_name/$memory_pin]} {
        $iterm connect $feed
        incr direct
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_memory_[regsub -all {[^A-Za-z0-9]} $memory_name _]_$memory_pin"]
    set bx [expr {min(max($x, [$core xMin]), [$core xMax] - [[$leaf_driver getMaster] getWidth])}]
    set by [expr {min(max($y, [$core yMin]), [$core yMax] - [[$leaf_driver getMaster] getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $clock_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $clock_net
        }
    }
    $iterm connect $clock_net
}
puts "clock tree: [llength $::memory_clocks] memory clock pins on the register tree, $direct of them through a gate on a leaf buffer's input"
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free in the layout from here on, so that its net gets a buffer tree and hold into
# the scan enables is repaired along with the rest; its setup is timed in the mode shift alone
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# where a level asks for it, scan_mode is left free too: the reset bypasses that it selects are timed
# in the parent through this level's views, which hold no case analysis, so their path from rst_n
# must be as fast as the functional one; scan_mode itself holds still in both modes
if {[info exists ::env(FREE_SCAN_MODE)] && $::env(FREE_SCAN_MODE)} {
    unset_case_analysis [get_ports scan_mode]
    set_false_path -setup -from [get_ports scan_mode]
}

# the mode shift pulses both clocks from one tester edge, so the layout repairs hold between them
# although the functional constraints waive it there
if {[info exists ::env(HOLD_BETWEEN_CLOCKS)]} {
    foreach {launch capture} $::env(HOLD_BETWEEN_CLOCKS) {
        unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# a level's own requirements beyond its constraints, for the layout alone
if {[info exists ::env(LEVEL_BUDGETS_TCL)]} {
    set ::slice_budget_sides max
    source $::env(LEVEL_BUDGETS_TCL)
}

# the trunk keeps to the top layers, through the router's own hook
if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && [info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}

# a level's own adjustment of the tree before the repair
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source $::env(CLOCK_BALANCE_TCL)
}

estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# once the tree's repair has buffered them, the nets between the ports and their buffers are held,
# where a level asks for it: a later repair once hung a gate on the net of the top's hdr_ready, which
# sign-off wants behind a buffer
if {[info exists ::env(HOLD_PORT_NETS)] && $::env(HOLD_PORT_NETS)} {
    set held 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "ports: $held port nets held"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
