# sign-off's drop check needs routed nets, so an outline is judged on this estimate of it: the top's
# grid at stage IR_STAGE (default 5_1_grt), fed at the bump points of IR_CONFIG
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "5_1_grt"}]
load_design $stage.odb $stage.sdc
source $::env(LEVEL_DIR)/final.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc config_sources {file rail} {
    set text [open $file]
    set body [read $text]
    close $text
    if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $body -> list]} {
        error "ir estimate: no sources.$rail in $file"
    }
    regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list
}

proc macro_powers {file} {
    set text [open $file]
    set body [read $text]
    close $text
    set found [dict create]
    if {[regexp {\[power\.macro_mw\]\n(.*?)(\n\n|\n\[|$)} $body -> block]} {
        foreach {-> name mw} [regexp -all -inline {(\S+) = ([0-9.]+)} $block] {
            dict set found $name $mw
        }
    }
    return $found
}

proc lef_rect {file dbu x0 y0 x1 y1} {
    puts $file [format "        RECT %.4f %.4f %.4f %.4f ;" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# a copy of a block's view whose supply pins are 10 nm squares at the middle of each pin shape
proc write_centred_view {master name path} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    set half [expr {0.01 * $dbu}]
    set file [open $path w]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $file [format "  SIZE %.4f BY %.4f ;" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    foreach term [$master getMTerms] {
        set use [$term getSigType]
        if {$use ni {POWER GROUND CLOCK ANALOG}} {
            set use SIGNAL
        }
        puts $file "  PIN [$term getName]\n    DIRECTION [$term getIoType] ;\n    USE $use ;"
        foreach pin [$term getMPins] {
            puts $file "    PORT"
            foreach box [$pin getGeometry] {
                puts $file "      LAYER [[$box getTechLayer] getName] ;"
                if {$use in {POWER GROUND}} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    lef_rect $file $dbu [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
                } else {
                    lef_rect $file $dbu [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            puts $file "    END"
        }
        puts $file "  END [$term getName]"
    }
    puts $file "END $name\n\nEND LIBRARY"
    close $file
}

set block [ord::get_db_block]
set config $::env(IR_CONFIG)
# the faster grade's memory powers, the higher of the two
set memory_mw [macro_powers [file join [file dirname $config] daroca_eps_1150.limits.toml]]

# macro powers
# sign-off gives each memory the timer's power plus its configured power, and each slice the power of
# the slice's own sign-off (IR_SLICE_MW). The memories' clocks set their power, so the timer's default
# activity gives nearly the workload's figure.
set watts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "eps_slice"} {
        dict set watts [$inst getName] [expr {$::env(IR_SLICE_MW) / 1000.0}]
    } elseif {[dict exists $memory_mw $master]} {
        set timer [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
        dict set watts [$inst getName] [expr {$timer + [dict get $memory_mw $master] / 1000.0}]
    }
}

# slices fed at the middle of each supply pin
# sign-off's solver feeds a block's current into the middle of each supply pin shape, and the
# solver here spreads it along the shape. The slices' pins are straps across the whole slice, so each
# slice takes a view with only those middles as pins, and its pin shapes stay in the grid as straps.
set slice [[ord::get_db] findMaster eps_slice]
set view $::env(OBJECTS_DIR)/ir_eps_slice_centred.lef
write_centred_view $slice eps_slice_centred $view
read_lef -library $view
set centred [[ord::get_db] findMaster eps_slice_centred]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        }
    }
    if {![$inst swapMaster $centred]} {
        error "ir estimate: [$inst getName] takes no centred view"
    }
}

dict for {name power} $watts {
    set_pdnsim_inst_power -inst $name -power $power
}
puts "ir estimate: [dict size $watts] macros at fixed power"

set voltage [expr {[info exists ::env(IR_VOLTS)] ? $::env(IR_VOLTS) : 0.7}]
set out [open $::env(REPORTS_DIR)/ir_estimate.txt w]
foreach {rail volts} [list VDD $voltage VSS 0.0] {
    set vsrc $::env(OBJECTS_DIR)/ir_$rail.vsrc
    set file [open $vsrc w]
    set points 0
    foreach {-> x y} [config_sources $config $rail] {
        puts $file "$x, $y, 2.0, $volts"
        incr points
    }
    close $file
    if {!$points} {
        error "ir estimate: $rail has no source points"
    }
    set voltages $::env(REPORTS_DIR)/ir_estimate_$rail.csv
    with_output_to_variable text {analyze_power_grid -net $rail -vsrc $vsrc -corner [lindex $::env(CORNERS) 0] -voltage_file $voltages}
    puts $text
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
        error "ir estimate: no worst drop in the report of $rail"
    }
    puts $out [format "%s %d points worst drop %.2f mV %.2f%%" $rail $points [expr {$drop * 1000}] [expr {100.0 * $drop / $voltage}]]
}
close $out
