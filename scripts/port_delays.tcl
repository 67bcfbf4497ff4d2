# port delays as sign-off times them: sign-off's timer counts a delay with a reference pin from that
# register's clock arrival as a figure, the late arrival for -max and the early one for -min, with no
# reconvergence credit, while this program's timer takes the reference register as a capture clock
# (early for setup, with credit). Sourced ahead of read_sdc, it turns each such delay into a plain one
# from the ideal edge with the figure folded in. The register is the one that the level's sign-off run
# chose at this mode and corner, once read_references has read that run's timing folder, or else the
# one that the constraints chose in this session.
namespace eval ::port_delays {
    variable references [dict create]
    variable folded 0
}

# the register that sign-off chose for each clock, from the run's list of timing facts
proc ::port_delays::read_references {folder} {
    variable references
    variable runs_read 1
    set file [file join $folder sta.tsv]
    if {![file readable $file]} {
        error "port delays: no timing facts in $folder"
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "reference"} continue
        if {[llength $fields] != 4} {
            error "port delays: unread reference line in $file: $line"
        }
        lassign $fields - clock pin mean
        dict set references $clock [dict create pin $pin mean [expr {$mean * 1000.0}]]
    }
    close $channel
    if {![dict size $references]} {
        error "port delays: no reference register in $file"
    }
}

# late and early arrival of the reference register's clock, in ps, read once a clock
proc ::port_delays::arrivals {clock chosen} {
    variable references
    if {![dict exists $references $clock]} {
        variable runs_read
        if {[info exists runs_read]} {
            error "port delays: sign-off chose no reference register for $clock"
        }
        dict set references $clock [dict create pin [get_full_name $chosen] mean ""]
    }
    set entry [dict get $references $clock]
    if {![dict exists $entry late]} {
        set pin [get_pins -quiet [dict get $entry pin]]
        if {![llength $pin]} {
            error "port delays: no pin [dict get $entry pin] in this netlist"
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "port delays: [dict get $entry pin] has no clock arrival"
        }
        dict set entry late $late
        dict set entry early $early
        dict set references $clock $entry
        set mean [dict get $entry mean]
        puts [format "port delays: %s from %s, late %.1f ps, early %.1f ps%s" $clock [dict get $entry pin] $late $early \
            [expr {$mean eq "" ? "" : [format ", sign-off's mean %.1f ps" $mean]}]]
    }
    return [list [dict get $entry late] [dict get $entry early]]
}

proc ::port_delays::fold {kind words} {
    variable folded
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        return [::port_delays::set_$kind {*}$words]
    }
    set chosen [lindex $words [expr {$at + 1}]]
    set words [lreplace $words $at [expr {$at + 1}]]
    set clock_at [lsearch -exact $words -clock]
    if {$clock_at < 0} {
        error "port delays: a delay with a reference pin and no clock: $words"
    }
    set clock [lindex $words [expr {$clock_at + 1}]]
    set max [expr {"-max" in $words}]
    set min [expr {"-min" in $words}]
    if {$max == $min} {
        error "port delays: a delay with a reference pin is either -max or -min: $words"
    }

    # the delay is the first word that is neither an option nor an option's value
    set valued {-clock -reference_pin}
    set position -1
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $valued} {
            incr i
            continue
        }
        if {[string match -* $word] && ![string is double -strict $word]} continue
        set position $i
        break
    }
    if {$position < 0 || ![string is double -strict [lindex $words $position]]} {
        error "port delays: no delay in $words"
    }
    lassign [arrivals [get_name [get_clocks $clock]] $chosen] late early
    set figure [expr {$max ? $late : $early}]
    set delay [lindex $words $position]
    set delay [expr {$kind eq "input_delay" ? $delay + $figure : $delay - $figure}]
    incr folded
    return [::port_delays::set_$kind {*}[lreplace $words $position $position $delay]]
}

if {[info commands ::port_delays::set_input_delay] eq ""} {
    rename ::set_input_delay ::port_delays::set_input_delay
    rename ::set_output_delay ::port_delays::set_output_delay
    proc ::set_input_delay {args} { ::port_delays::fold input_delay $args }
    proc ::set_output_delay {args} { ::port_delays::fold output_delay $args }
}
