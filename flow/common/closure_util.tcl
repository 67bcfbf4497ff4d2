# port references for the closure stage

# {corner {clock {pin late early}}} from the pick step's files
proc port_references {} {
    set found [dict create]
    foreach corner {slow fast} {
        set file [open $::env(CLOSURE_REFERENCE_DIR)/reference_$corner.txt]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 4} {
                dict set found $corner [lindex $line 0] [lrange $line 1 3]
            }
        }
        close $file
    }
    return $found
}

# copies the tree stage's SDC with each port delay's reference register replaced: a -max delay takes
# the register that sign-off picks at the corner named for max, a -min delay the one for min. With
# fold, the delay instead counts from that register's arrival as sign-off's timer counts it, the late
# arrival for -max and the early one for -min, added to an input's delay and taken from an output's;
# this program's timer takes a reference register as a capture clock (early for setup, with
# reconvergence credit), which read the slice's worst output 28.6 ps below sign-off. Folded delays are
# right at one corner only, so a folded copy serves a session with that corner alone.
proc rewrite_references {from to corners fold} {
    set references [port_references]
    set in [open $from]
    set out [open $to w]
    set count 0
    foreach line [split [read $in] \n] {
        # a driving cell named with its library would tie the copy to the corner that wrote it
        if {[string match "set_driving_cell *" $line]} {
            regsub { -library \S+} $line {} line
        }
        if {[regexp {^set_(input|output)_delay (\S+) (.*-clock \[get_clocks \{([^\}]+)\}\].*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
                $line -> kind delay middle clock tail]} {
            if {[regexp { -max } $line]} {
                set side max
            } elseif {[regexp { -min } $line]} {
                set side min
            } else {
                error "closure: a port delay with a reference pin is neither -max nor -min: $line"
            }
            set corner [dict get $corners [dict get {max slow min fast} $side]]
            if {![dict exists $references $corner $clock]} {
                error "closure: no $corner reference register for $clock"
            }
            lassign [dict get $references $corner $clock] pin late early
            if {$fold} {
                set arrival [expr {$side eq "max" ? $late : $early}]
                set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
                set line [format "set_%s_delay %.4f %s%s" $kind $delay $middle $tail]
            } else {
                set line "set_${kind}_delay $delay $middle-reference_pin \[get_pins \{$pin\}\] $tail"
            }
            incr count
        }
        puts $out $line
    }
    close $in
    close $out
    puts "closure: $count port delays in [file tail $to] count from sign-off's registers"
}

# the worst paths of one side: {slack startpoint endpoint}, the least slack first
proc worst_paths {side count} {
    set rows {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
        lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
}

# a level's own requirements beyond its constraints, both sides: the tree stage's SDC holds the
# maximums, and the minimums are timed from here on
proc level_budgets {} {
    if {[info exists ::env(LEVEL_BUDGETS_TCL)]} {
        set ::slice_budget_sides {max min}
        uplevel #0 [list source $::env(LEVEL_BUDGETS_TCL)]
    }
}
