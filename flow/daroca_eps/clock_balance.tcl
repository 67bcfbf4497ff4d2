# the tree builder balances the top's registers to the latest register of each slice, as the slice's
# timing model gives it, while port budgets count from the mean over all registers; the slices'
# registers stood about 30 ps before the top's on average, so each slice clock pin is delayed until
# the slice's mean register arrival meets the top's
set slice_mean_file $::env(SLICE_VIEWS_DIR)/eps_slice_clock_slow.txt
set channel [open $slice_mean_file]
set slice_mean [string trim [read $channel]]
close $channel

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a tree buffer that drives its loads with a slow edge makes its branch late: in release 1.1 the
# tree builder put a BUFx3 over nine leaf buffers in the east end (172 ps of slew at SS on this
# estimate, against about 50 ps elsewhere), and the descriptor buffer's port registers behind it stood
# 62 ps after the mean at sign-off, past the 5% of the period that a port register may stand from
# it; each such buffer takes the tree's strong cell. The memories' own clock buffers are left as they
# are, since no port register hangs on them
set strong_cell BUFx12f_ASAP7_75t_R
set slow_edge 80.0
set resized 0
foreach inst [get_cells clkbuf_*] {
    set name [get_full_name $inst]
    if {[string match clkbuf_memory_* $name]} continue
    set slew [get_property [get_pins $name/Y] slew_max_rise]
    if {$slew ne "" && $slew > $slow_edge && [get_property $inst ref_name] ne $strong_cell} {
        puts [format "clock balance: %s (%s) drives with %.1f ps of slew, sized to %s" $name [get_property $inst ref_name] $slew $strong_cell]
        replace_cell $inst $strong_cell
        incr resized
    }
}
if {$resized} {
    estimate_parasitics -placement
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eps_slice"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
}
set top_mean [expr {$total / $count}]
puts [format "clock balance: top registers %.1f ps, slice registers %.1f ps after the slice pin" $top_mean $slice_mean]

# on sign-off's wires the slices' registers stand later against the top's than this estimate puts
# them (19.5 to 27.5 ps in releases 1.1 and 1.2), so the estimate aims them that much ahead
set lead $::env(SLICE_CLOCK_LEAD)

set block [ord::get_db_block]
# a strong cell keeps the edge at the slice pin as sharp as before, since the slice's own insertion
# grows with a slower edge
set delay_cell BUFx6f_ASAP7_75t_R
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eps_slice"} continue
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set y [expr {[$pin_box yMin] / 1000.0 - 3.0}]
    set step 0
    while {$step < 8} {
        set late [expr {$top_mean - [get_property $pin arrival_max_rise] - $slice_mean}]
        if {$late < 6.0 + $lead} break
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name clkdelay_${name}_$step -net_name clkdelay_${name}_${step}_net]
        [[$inst findITerm clk] getNet] setSigType CLOCK
        estimate_parasitics -placement
        incr step
    }
    puts [format "clock balance: %s gets %d delay buffers, its registers %.1f ps from the top's" $name $step \
        [expr {[get_property $pin arrival_max_rise] + $slice_mean - $top_mean}]]
}
detailed_placement
