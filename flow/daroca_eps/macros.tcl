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

# next-hop banks at the east end
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeram_256x64]]
if {[llength $banks] != 4} {
    error "expected four next-hop banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] width height
set bank_channel 8.0
set y [snap_up [expr {$bottom + $pair_lift}] 0.048]
foreach bank $banks orient {MY R0 MY R0} place {3 2 1 0} {
    set x [expr {$right - ($place + 1) * $width - $place * $bank_channel}]
    fix_macro $bank [snap_down $x 0.216] $y $orient
}

# register port at the west end, so that the reg_clk tree stays local
set strip_top [expr {[microns [[[dict get $slices 0] getBBox] yMin]] - 2.0}]
set count [region_for register_port [list $left $bottom [expr {$left + 60.0}] $strip_top] [registers_on_clock reg_clk]]
puts "register port: $count registers at the west end"
