proc capture {args} {
    with_output_to_variable text $args
    return $text
}

set report [open $::env(REPORTS_DIR)/3_placed_summary.txt w]
set block [ord::get_db_block]

set corner [lindex $::env(CORNERS) 0]
puts $report "corner $corner"
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]

# control-macro inputs, the end of the decode cycle
set control_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend control_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $control_pins]} {
    set text [capture report_checks -to $control_pins -path_delay max -digits 1]
    if {[regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        puts $report "decode_arrival_ps $arrival"
    }
    puts $report $text
}

set counts [dict create cells 0 area 0.0 L 0 R 0 SL 0 flops 0 scan 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set name [$master getName]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        dict incr counts $flavor
    }
    if {[string match DFF* $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
}
puts $report "cells [dict get $counts cells]"
puts $report [format "cell_area_um2 %.0f" [dict get $counts area]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
puts $report "lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL]"
puts $report "plain_flops [dict get $counts flops] scan_flops [dict get $counts scan]"
puts $report [capture report_design_area]
puts $report [capture report_checks -path_delay max -group_path_count 10 -format end]
puts $report [capture report_checks -path_delay max -digits 1]
close $report
