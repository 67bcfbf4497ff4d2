proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc macros_of {master_names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $master_names} {
            lappend found $inst
        }
    }
    return $found
}

proc fix_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc is_flop {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# registers at the ports, through buffers and inverters
proc port_registers {} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            foreach inst [port_loads $net 3] {
                dict set found $inst 1
            }
        } else {
            set inst [port_driver $net 3]
            if {$inst ne ""} {
                dict set found $inst 1
            }
        }
    }
    dict keys $found
}

proc port_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[port_loads [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc port_driver {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {$depth > 0 && [is_repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [port_driver [$in getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return ""
}

# registers and clock gates on a port's clock, before the tree is built
proc registers_on_clock {port} {
    set found [dict create]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_flop $inst]} {
                dict set found $inst 1
            } elseif {[is_repeater $inst] || [string match ICG* $name]} {
                if {[string match ICG* $name]} {
                    dict set found $inst 1
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

# inclusive region: members stay inside, other cells may enter
proc region_for {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return [llength $insts]
}
