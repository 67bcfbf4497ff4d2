source $::env(COMMON_DIR)/floorplan_util.tcl

# bank columns, data-low, control and data-high from the bottom
# the narrow control macro keeps to the outer side of its column, so that the notch beside it joins
# the pin channel instead of leaving rows too short for taps
set channel 23.0
set grid_x 0.216
set grid_y 0.048

# the control macro has pins on its lower edge, whose wires broke M4 spacing to the macro below when
# the two abutted
set stack_gap 0.48

set banks [dict create]
foreach inst [macros_of {fakeram_256x128 fakeram7_256x32}] {
    if {![regexp {bank[^0-9]{0,3}([0-3])} [$inst getName] -> bank]} {
        error "macro [$inst getName] belongs to no bank"
    }
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set role control
    } elseif {[regexp {data_(lo|hi)} [$inst getName] -> half]} {
        set role data_$half
    } else {
        error "data macro [$inst getName] is neither half"
    }
    dict set banks $bank $role $inst
}
if {[dict size $banks] != 4} {
    error "expected four banks, found [dict size $banks]"
}

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]

dict for {bank roles} $banks {
    lassign [macro_size [dict get $roles data_lo]] data_width data_height
    lassign [macro_size [dict get $roles control]] control_width control_height
    switch $bank {
        0 { set x [snap_up $left $grid_x] }
        1 { set x [snap_up [expr {$left + $data_width + $channel}] $grid_x] }
        2 { set x [snap_down [expr {$right - 2 * $data_width - $channel}] $grid_x] }
        3 { set x [snap_down [expr {$right - $data_width}] $grid_x] }
    }
    set west [expr {$bank < 2}]
    set orient [expr {$west ? "MY" : "R0"}]
    set control_x [expr {$west ? $x : $x + $data_width - $control_width}]
    set y_high [snap_down [expr {$top - $data_height}] $grid_y]
    set y_control [snap_down [expr {$y_high - $stack_gap - $control_height}] $grid_y]
    set y_low [snap_down [expr {$y_control - $stack_gap - $data_height}] $grid_y]
    fix_macro [dict get $roles data_hi] $x $y_high $orient
    fix_macro [dict get $roles control] $control_x $y_control $orient
    fix_macro [dict get $roles data_lo] $x $y_low $orient
}

# port registers in a band along the south edge, below the columns
set band 16.0
set bottom [microns [$core yMin]]
set count [region_for south_band [list $left $bottom $right [expr {$bottom + $band}]] [port_registers]]
puts "south band: $count port registers"
