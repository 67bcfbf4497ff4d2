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
        if {$late < 6.0} break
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
