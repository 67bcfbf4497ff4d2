source $::env(COMMON_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]

# slices along the north edge
# the row is centred, so a narrower slice widens both ends of the strip and never shortens its height;
# steps of 0.432 um keep the slices' M5 pins on the top's tracks
set channel 12.0
set slices [dict create]
foreach inst [macros_of eps_slice] {
    if {![regexp {slice[^0-9]{0,3}([0-3])} [$inst getName] -> index]} {
        error "slice [$inst getName] has no index"
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 4} {
    error "expected four slices, found [dict size $slices]"
}
# the pitch is rounded down to the step, so that no channel grows past its 12 um
lassign [macro_size [dict get $slices 0]] slice_width slice_height
set pitch [snap_down [expr {$slice_width + $channel}] 0.432]
set row_width [expr {3 * $pitch + $slice_width}]
set y [expr {$top - $slice_height}]
set first [snap_down [expr {($left + $right - $row_width) / 2.0}] 0.432]
for {set index 0} {$index < 4} {incr index} {
    fix_macro [dict get $slices $index] [expr {$first + $index * $pitch}] $y R0
}

# reorder pairs above their output bytes
# pair m (macros m and m + 8) stands over the pins of bytes 8m to 8m+7, its macros facing each other
set pair_channel 10.0
set pair_lift 16.0
set reorder [dict create]
foreach inst [macros_of fakeregfile_64x64] {
    if {![regexp {([0-9]+)[^0-9]*$} [regsub {u_macro$} [$inst getName] {}] -> index]} {
        error "reorder macro [$inst getName] has no index"
    }
    dict set reorder [scan $index %d] $inst
}
if {[dict size $reorder] != 16} {
    error "expected sixteen reorder macros, found [dict size $reorder]"
}
proc pin_span {bits} {
    set low 1e9
    set high -1e9
    foreach bit $bits {
        set box [[lindex [[[ord::get_db_block] findBTerm $bit] getBPins] 0] getBBox]
        set low [expr {min($low, [microns [$box xMin]])}]
        set high [expr {max($high, [microns [$box xMax]])}]
    }
    list $low $high
}
for {set pair 0} {$pair < 8} {incr pair} {
    set bits {}
    for {set bit [expr {64 * $pair}]} {$bit < 64 * $pair + 64} {incr bit} {
        lappend bits "hdr_data\[$bit\]"
    }
    lassign [pin_span $bits] low high
    set centre [expr {($low + $high) / 2.0}]
    lassign [macro_size [dict get $reorder $pair]] width height
    set y [snap_up [expr {$bottom + $pair_lift}] 0.048]
    fix_macro [dict get $reorder $pair] [snap_down [expr {$centre - $pair_channel / 2.0 - $width}] 0.216] $y MY
    fix_macro [dict get $reorder [expr {$pair + 8}]] [snap_up [expr {$centre + $pair_channel / 2.0}] 0.216] $y R0
}

# next-hop banks at the east end of the slice row, at its south end, above the descriptor pins: two
# columns of two, their pins facing a channel between the columns, which holds their read and write
# registers and hold buffers; the strip below keeps its tracks for the result wires
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeram_256x64]]
if {[llength $banks] != 4} {
    error "expected four next-hop banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] width height
set bank_channel 12.0
set bank_gap 2.16
set slice_bottom [microns [[[dict get $slices 3] getBBox] yMin]]
set east_x [snap_down [expr {$right - $width}] 0.216]
set west_x [snap_down [expr {$east_x - $bank_channel - $width}] 0.216]
set low_y [snap_up $slice_bottom 0.048]
set high_y [snap_up [expr {$low_y + $height + $bank_gap}] 0.048]
foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $low_y $low_y $high_y $high_y] orient {MY R0 MY R0} {
    fix_macro $bank $x $y $orient
}
if {$west_x < [microns [[[dict get $slices 3] getBBox] xMax]] + 2.0} {
    error "the next-hop banks reach slice 3"
}

# register port at the west end, beside its pins on the lowest 96 um of the west edge, so that the
# reg_clk tree stays local; the region reaches up beside slice 0, where the strip is too low for it
set slice_left [microns [[[dict get $slices 0] getBBox] xMin]]
set port_box [list $left $bottom [expr {$slice_left - 2.0}] [expr {$bottom + 150.0}]]
set count [region_for register_port $port_box [registers_on_clock reg_clk]]
puts "register port: $count registers at the west end"
