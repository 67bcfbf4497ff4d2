set level $::env(CLOCK_LEVEL)
set layout $::env(CLOCK_LAYOUT)
set stage [file rootname [file tail $layout]]

# a database before the clock tree stage still has ideal clocks
if {![regexp {^([0-9])_} $stage -> number] || $number < 4} {
    puts "FAIL clock tree $level: no clock tree yet in $stage"
    exit 1
}

read_db $layout
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_sdc [file rootname $layout].sdc
set_propagated_clock [all_clocks]

# extracted wires where the flow wrote them, else an estimate from the placement
set spef [file rootname $layout].spef
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# the top's figures include each slice's own tree, as its timing model gives it
set misses 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} continue

    # a port that still drives many pins has no tree behind it
    set loads 0
    foreach port $sources {
        incr loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]
    }
    if {$loads > 64} {
        puts "  $name: the clock port drives $loads pins, so no tree is built"
        incr misses
        continue
    }

    sta::with_output_to_variable latency {
        report_clock_latency -clock $clock -include_internal_latency -digits 1
    }
    sta::with_output_to_variable skew {
        report_clock_skew -clock $clock -include_internal_latency -digits 1
    }
    sta::with_output_to_variable hold {
        report_clock_skew -hold -clock $clock -include_internal_latency -digits 1
    }
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $latency -> earliest latest] ||
        ![regexp {(-?[0-9.]+)\s+setup skew} $skew -> setup_skew] ||
        ![regexp {(-?[0-9.]+)\s+hold skew} $hold -> hold_skew]} {
        puts "  $name: no latency or skew reported"
        incr misses
        continue
    }
    puts [format "  %-8s insertion %.1f to %.1f ps, setup skew %.1f ps, hold skew %.1f ps" $name $earliest $latest $setup_skew $hold_skew]
}

if {$misses} {
    puts "FAIL clock tree $level: $misses of [llength [get_clocks *]] clocks have no tree or no figures in $stage"
    exit 1
}
puts "PASS clock tree $level: figures above from $stage, wires $wires"
