# CHECK_LEVEL=LEVEL CHECK_LAYOUT=FILE.odb|FILE.def; exits 1 on a miss
# the starting utilization is judged on a floorplan, the checks on placed cells on a placement

set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set misses 0

proc verdict {name ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc settings {file} {
    set values [dict create]
    set text [open $file]
    foreach line [split [read $text] \n] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }
    close $text
    return $values
}

proc load_layout {file} {
    global platform project level
    if {[file extension $file] eq ".odb"} {
        read_db $file
        return
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    set memories [expr {$level eq "eps_slice" ? {fakeram_256x128 fakeram7_256x32} : {fakeram_256x64 fakeregfile_64x64}}]
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
    if {$level eq "daroca_eps"} {
        read_lef $project/build/eps_slice/eps_slice.lef
    }
    read_def $file
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc utilization {} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area_of [$inst getMaster]]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}
}

proc edge_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

# the side on which a macro's signal pins lie once it is placed
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set shapes [$iterm getGeometries]
        if {![llength $shapes]} continue
        set shape [lindex $shapes 0 1]
        set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$middle - [$box xMin] < [$box xMax] - $middle} { incr west } else { incr east }
    }
    expr {$west > $east ? "west" : "east"}
}

# the register that drives a net through buffers and inverters
proc register_behind {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $name]} {
            return $inst
        }
        if {$depth > 0 && [regexp {^(BUF|INV|HB)} $name]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [register_behind [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return ""
}

proc index_in {name pattern} {
    if {[regexp $pattern $name -> index]} {
        return [scan $index %d]
    }
    return -1
}

set config [settings $project/flow/$level/config.mk]

load_layout $layout
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        incr placed
    }
}
proc not_placed {name} {
    puts [format "%-4s %-28s %s" "n/a" $name "needs placed cells"]
}

# starting utilization
if {$level eq "eps_slice"} {
    set target [expr {100.0 * [dict get $config SLICE_UTILIZATION]}]
    set measured [utilization]
    if {$placed} {
        puts [format "%-4s %-28s %s" "n/a" utilization [format "%.1f%% placed; the target holds at the start" $measured]]
    } else {
        verdict utilization [expr {abs($measured - $target) <= 2.0}] [format "%.1f%% at the start, target %.0f%%" $measured $target]
    }
}

# outline
if {$level eq "eps_slice"} {
    set height [um [$core dy]]
    verdict outline [expr {abs($height - [dict get $config SLICE_CORE_HEIGHT]) < 0.01}] [format "core %.2f x %.2f um" [um [$core dx]] $height]
} else {
    set width [um [$die dx]]
    set height [um [$die dy]]
    # the specification's outline of release 1.1
    verdict outline [expr {abs($width - 656.0) < 0.01 && abs($height - 328.0) < 0.01}] [format "die %.2f x %.2f um, wanted 656 x 328" $width $height]
}

# routing layers
set top_layer [expr {$level eq "eps_slice" ? "M6" : "M7"}]
verdict routing_layers [expr {[dict get $config MAX_ROUTING_LAYER] eq $top_layer && [dict get $config MIN_ROUTING_LAYER] eq "M2"}] \
    "signals [dict get $config MIN_ROUTING_LAYER] to [dict get $config MAX_ROUTING_LAYER], wanted M2 to $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[[[ord::get_db_tech] findLayer [pin_layer $bterm]] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
    }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"

# supply: the slice offers M6 pins, the top has M8 and M9 straps
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {$level eq "eps_slice"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
if {$level eq "eps_slice"} {
    set pin_layers [expr {[info exists supply_pin_layers] ? [dict keys $supply_pin_layers] : {}}]
    verdict supply_pins [expr {$pin_layers eq "M6"}] "supply pins on {$pin_layers}"
    verdict supply_straps [expr {![dict exists $supply_layers M7] && ![dict exists $supply_layers M8]}] "straps on {[lsort [dict keys $supply_layers]]}"
} else {
    # M7 may hold the narrow straps that step the grid from M6 up to M8; M8 and M9 carry the rails
    verdict supply_straps [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
        "straps on {[lsort [dict keys $supply_layers]]}"
}

# pin sides
set wrong {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "eps_slice"} {
        set want south
    } elseif {[regexp {^(hdr_|desc_)} $name]} {
        set want south
    } elseif {[regexp {^reg_} $name]} {
        set want west
    } elseif {[regexp {^scan_} $name]} {
        set want east
    } else {
        set want north
    }
    if {![llength [$bterm getBPins]] || [edge_of $bterm] ne $want} {
        lappend wrong $name
    }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

# south-edge order at the top: header bytes 0 to 63, sideband, descriptor
if {$level eq "daroca_eps"} {
    set order {}
    for {set bit 0} {$bit < 512} {incr bit} {
        lappend order "hdr_data\[$bit\]"
    }
    set sideband {hdr_valid hdr_ready hdr_sop hdr_eop hdr_len hdr_error hdr_tc hdr_payload_type}
    set descriptor {desc_valid desc_ready desc_nh_index desc_payload_type desc_ttl desc_tc desc_entropy}
    set groups [list $order]
    foreach group [list $sideband $descriptor] {
        set names {}
        foreach name $group {
            if {[$block findBTerm $name] ne "NULL"} {
                lappend names $name
            } else {
                foreach bterm [$block getBTerms] {
                    if {[string match "$name\\\[*" [$bterm getName]]} {
                        lappend names [$bterm getName]
                    }
                }
            }
        }
        lappend groups $names
    }
    set last -1.0
    set faults 0
    foreach group $groups {
        set low 1e9
        set high -1e9
        foreach name $group {
            set x [pin_x $name]
            set low [expr {min($low, $x)}]
            set high [expr {max($high, $x)}]
        }
        if {$low <= $last} {
            incr faults
        }
        set last $high
    }
    for {set bit 1} {$bit < 512} {incr bit} {
        if {[pin_x "hdr_data\[$bit\]"] <= [pin_x "hdr_data\[[expr {$bit - 1}]\]"]} {
            incr faults
        }
    }
    verdict south_order [expr {!$faults}] "$faults breaks in bytes 0 to 63, sideband, descriptor"
}

# macros: orientation, pins toward the logic, keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
set middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$master eq "eps_slice"} {
        if {[$inst getOrient] ne "R0"} {
            lappend faults "[$inst getName] [$inst getOrient]"
        }
        continue
    }
    if {$level eq "eps_slice"} {
        set want [expr {$centre < $middle ? "east" : "west"}]
    } elseif {$master eq "fakeregfile_64x64"} {
        set index [index_in [regsub {u_macro$} [$inst getName] {}] {([0-9]+)[^0-9]*$}]
        set want [expr {$index < 8 ? "east" : "west"}]
    } else {
        continue
    }
    if {[pin_side $inst] ne $want} {
        lappend faults "[$inst getName] pins [pin_side $inst]"
    }
}
verdict macro_orientation [expr {![llength $faults]}] "[llength $macros] macros, [llength $faults] turned wrong [lrange $faults 0 2]"

set halo_x [dict get $config MACRO_ROWS_HALO_X]
set halo_y [dict get $config MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x * [$block getDbUnitsPerMicron] + 1 && [$box xMin] < [$keep xMax] + $halo_x * [$block getDbUnitsPerMicron] - 1 &&
            [$box yMax] > [$keep yMin] - $halo_y * [$block getDbUnitsPerMicron] + 1 && [$box yMin] < [$keep yMax] + $halo_y * [$block getDbUnitsPerMicron] - 1} {
            incr intruders
            break
        }
    }
}
if {$placed} {
    verdict keep_out [expr {!$intruders}] "$intruders cells within the macro keep-out"
} else {
    not_placed keep_out
}

if {$level eq "eps_slice"} {
    # bank columns, flush with the north edge
    set high 0
    foreach inst $macros {
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
    verdict north_flush [expr {abs([um [expr {$high - [$core yMax]}]]) < 0.05}] [format "macro tops at %.3f, core top %.3f" [um $high] [um [$core yMax]]]
    # the result registers in the south band
    set band [expr {[$core yMin] + 16.0 * [$block getDbUnitsPerMicron]}]
    set outside 0
    set results 0
    foreach bterm [$block getBTerms] {
        if {![string match res_data* [$bterm getName]]} continue
        set register [register_behind [$bterm getNet] 4]
        incr results
        if {$register eq "" || [[$register getBBox] yMin] > $band} {
            incr outside
        }
    }
    if {$placed} {
        verdict south_band [expr {$results > 0 && !$outside}] "$outside of $results result registers above the 16 um band"
    } else {
        not_placed south_band
    }
} else {
    # slices in a row along the north edge, slice 0 in the west, channels of at most 12 um that the
    # 0.432 um step rounds down by less than 1 um
    set slices {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "eps_slice"} {
            lappend slices [list [index_in [$inst getName] {slice[^0-9]{0,3}([0-3])}] $inst]
        }
    }
    set slices [lsort -integer -index 0 $slices]
    set faults 0
    set previous ""
    foreach entry $slices {
        set box [[lindex $entry 1] getBBox]
        if {[$box yMax] != [$core yMax]} {
            incr faults
        }
        if {$previous ne "" && ([um [expr {[$box xMin] - [$previous xMax]}]] > 12.0 || [um [expr {[$box xMin] - [$previous xMax]}]] < 11.0)} {
            incr faults
        }
        set previous $box
    }
    verdict slice_row [expr {[llength $slices] == 4 && !$faults}] "[llength $slices] slices, $faults faults in order, edge or channel"
    # next-hop banks at the east end of the slice row, at its south end: east of slice 3, none
    # lower than the row's bottom, all within the row's lower half
    set row_box [[lindex $slices 3 1] getBBox]
    set row_bottom [$row_box yMin]
    set row_middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set banks 0
    set faults 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        incr banks
        set box [$inst getBBox]
        if {[$box xMin] < [$row_box xMax] || [$box yMin] < $row_bottom - 1 || [$box yMax] > $row_middle} {
            incr faults
        }
    }
    verdict nexthop_banks [expr {$banks == 4 && !$faults}] "$banks banks, $faults outside the east end of the slice row's lower half"
    set one [[lindex $slices 1 1] getBBox]
    set two [[lindex $slices 2 1] getBBox]
    set clock [pin_x clk]
    verdict clock_pin [expr {$clock > [um [$one xMax]] && $clock < [um [$two xMin]]}] [format "clk at x = %.2f" $clock]
}

# scan: every flop swapped, and every scan enable on the scan_en tree
set plain 0
set scan 0
set open_enables 0
set enable [[$block findBTerm scan_en] getNet]
# 1 if the net carries the source's value through buffers and pairs of inverters
proc driven_from {net source depth {inverted 0}} {
    if {$net eq $source} { return [expr {!$inverted}] }
    if {$depth == 0 || $net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $name]} { return 0 }
        if {[string match INV* $name]} {
            set inverted [expr {!$inverted}]
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                return [driven_from [$input getNet] $source [expr {$depth - 1}] $inverted]
            }
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFH} $name]} {
        incr plain
    } elseif {[regexp {^SDFH} $name]} {
        incr scan
        if {![driven_from [[$inst findITerm SE] getNet] $enable 64]} {
            incr open_enables
        }
    }
}
verdict scan_flops [expr {!$plain && $scan > 0}] "$scan scan flops, $plain plain"
verdict scan_enable [expr {!$open_enables}] "$open_enables scan enables off the scan_en tree"

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
