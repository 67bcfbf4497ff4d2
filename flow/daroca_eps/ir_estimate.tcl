# the top's static drop on a design before detailed routing (IR_STAGE, default 5_1_grt), for judging an
# outline: the grid and cells of that stage, fed at the bump points that sign-off's configuration lists
# (IR_CONFIG), with each slice and memory at the power that sign-off gives it and the top's own cells
# at the timer's default activity; the slices draw IR_SLICE_MW each, sign-off's figure of the slice.
# This is an estimate of the project's own: sign-off's drop needs routed nets. It is read against the
# same estimate of a design whose sign-off drop is known.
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

set config $::env(IR_CONFIG)
set limits [file join [file dirname $config] daroca_eps.limits.toml]
set powers [macro_powers $limits]
dict set powers eps_slice $::env(IR_SLICE_MW)
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $powers $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $powers $master] / 1000.0}]
        incr fixed
    }
}
puts "ir estimate: $fixed macros at fixed power"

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
