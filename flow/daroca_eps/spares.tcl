source $::env(COMMON_DIR)/spares.tcl

set block [ord::get_db_block]
set pitch 25.0
set cluster [list INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
    AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1]

# standard cells by square of the grid, the dispatcher's, reorder logic's, register port's and header
# output registers counting four times
set squares [dict create]
set weights [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [spare_centre [list $inst]] x y
    set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
    set weight [expr {[regexp {^u_(dispatch|reorder|regport|output)\.} [$inst getName]] ? 4 : 1}]
    dict lappend squares $key $inst
    dict incr weights $key $weight
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $weights]

# about 1% of the placed cell area
set cluster_area 0.0
foreach {name count} [concat $cluster [list $::spare_tie_master 1]] {
    set master [[ord::get_db] findMaster $name]
    set cluster_area [expr {$cluster_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set wanted [expr {int(ceil(0.01 * $area / $cluster_area))}]
puts [format "spares: %d clusters of %.2f um2 for %.0f um2 of cells" $wanted $cluster_area $area]

# each cluster at the centre of its square's cells; its flip-flop on the clock of most of the
# square's registers
set register_flops [registers_on_clock reg_clk]
set core_clock [[$block findBTerm clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]
set index 0
foreach {key weight} $ranked {
    if {$index >= $wanted} break
    set cells [dict get $squares $key]
    set flops [lmap inst $cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set on_register 0
    foreach inst $flops {
        if {$inst in $register_flops} {
            incr on_register
        }
    }
    set clock [expr {2 * $on_register > [llength $flops] ? $register_clock : $core_clock}]
    set point [spare_centre $cells]
    set nearest [spare_nearest_flops $point 10 [expr {$clock eq $register_clock ? $register_flops : {}}]]
    spare_group [format grid%02d $index] $point $cluster $clock [spare_common_net $nearest SE]
    incr index
}
spare_report
