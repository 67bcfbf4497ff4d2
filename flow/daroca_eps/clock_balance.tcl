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

# delay buffers on one clock pin until its arrival has moved by the goal, without a step that would
# take it past the limit; each step takes the first of the cells that keeps within the limit, so that
# a pin whose room is shorter than the strong cell's step still moves by a weaker cell's
proc delay_clock_pin {inst_name pin goal limit cells prefix} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] ok x y
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin]
    set start [get_property $sta_pin arrival_max_rise]
    set moved 0.0
    set step 0
    while {$step < 6 && $moved < $goal} {
        set tag [regsub -all {[^A-Za-z0-9]} $inst_name _]_${pin}_$step
        set placed 0
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${prefix}_$tag -net_name ${prefix}_${tag}_net
            [$iterm getNet] setSigType CLOCK
            estimate_parasitics -placement
            set now [expr {[get_property $sta_pin arrival_max_rise] - $start}]

            # a step past the limit is taken back: a first step of up to 38.5 ps put header registers
            # 44.8 ps after the port registers' mean at sign-off, past the 43.45 ps allowed
            if {$now > $limit} {
                remove_delay_buffer $iterm
                estimate_parasitics -placement
                continue
            }
            set placed 1
            break
        }
        if {!$placed} {
            break
        }
        set moved $now
        incr step
    }
    return $moved
}

proc remove_delay_buffer {load} {
    set output [$load getNet]
    set buffer NULL
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set input NULL
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# the header registers' clock gates take hdr_ready at their enables across the south edge, and the
# header outputs behind them had far more slack than that path: the gates are clocked later by
# HEADER_GATE_DELAY ps, by no more than HEADER_GATE_LIMIT ps. The header registers are 530 of the 641
# port registers, which must stand within 5% of the period of their mean arrival, so the skew follows
# the spread between the gates' groups: a gate moves only while its registers stay within
# HEADER_SPREAD ps of the latest group as it stood before any move. Uniform moves took one group
# 44.8 and 56.0 ps past the mean in release 1.5's trial and first release builds. The tree stage's
# estimate reads the groups in sign-off's order, though not at sign-off's distance from the mean
set header_arrivals [dict create]
foreach gate [get_cells u_output.g_header*.u_data.u_gate.u_icg] {
    set name [get_full_name $gate]
    set latest 0.0
    foreach pin [get_pins [string map {[ \\[ ] \\]} [string range $name 0 end-[string length .u_gate.u_icg]]].q*/CLK] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    dict set header_arrivals $name $latest
}
set latest_group [tcl::mathfunc::max {*}[dict values $header_arrivals]]
dict for {name latest} $header_arrivals {
    set limit [expr {min($::env(HEADER_GATE_LIMIT), $latest_group + $::env(HEADER_SPREAD) - $latest)}]
    set moved [delay_clock_pin $name CLK $::env(HEADER_GATE_DELAY) $limit $::env(HEADER_GATE_DELAY_CELLS) clkdelay]
    puts [format "clock balance: %s clocked %.1f ps later, its registers %.1f ps after the latest group's" $name $moved \
        [expr {$latest + $moved - $latest_group}]]
}

# each reorder memory captures its writes at wclk and launches its reads at rclk: wclk is delayed
# where the write path is short of REORDER_WRITE_GOAL ps and the write hold leaves room, since the
# result beats from the far slices set the top's worst setup
set reorder_goal $::env(REORDER_WRITE_GOAL)
foreach memory [get_cells -filter "ref_name == fakeregfile_64x64" u_reorder.*] {
    set name [get_full_name $memory]
    set write_setup 1e9
    set write_hold 1e9
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach pin [get_pins -quiet [list $escaped/wdata_in* $escaped/waddr_in* $escaped/wen_in]] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup < $write_setup} { set write_setup $setup }
        if {$hold ne "" && $hold < $write_hold} { set write_hold $hold }
    }
    # the fast corner's buffer delay is about 0.6 of the slow one's
    set shift [expr {min($reorder_goal - $write_setup, ($write_hold - 10.0) / 0.6, 40.0)}]
    if {$shift < 10.0} {
        puts [format "clock balance: %s write setup %.1f ps, hold %.1f ps, wclk kept" $name $write_setup $write_hold]
        continue
    }
    set moved [delay_clock_pin $name wclk $shift [expr {$shift + 15.0}] BUFx12f_ASAP7_75t_R clkdelay]
    puts [format "clock balance: %s write setup %.1f ps, hold %.1f ps, wclk %.1f ps later" $name $write_setup $write_hold $moved]
}
detailed_placement
