# the slice keeps its planned height and takes its width from the measured cell area; flip-flops count
# at the size of the scan twins that replace them after the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_}]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

set height $::env(SLICE_CORE_HEIGHT)
set margin $::env(SLICE_CORE_MARGIN)
set width [expr {($macro_area + $cell_area) / $::env(SLICE_UTILIZATION) / $height}]

# whole steps of 0.432 um keep the site and the M5 tracks in line
set step 0.432
set width [expr {ceil($width / $step) * $step}]

# the outline of RTL freeze stays, now that the memory clock gates have taken the measured width one
# step past it
if {[info exists ::env(SLICE_CORE_WIDTH)]} {
    puts [format "slice core: %.3f um wide from the measured area, held at %.3f um" $width $::env(SLICE_CORE_WIDTH)]
    set width $::env(SLICE_CORE_WIDTH)
}

set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
puts [format "slice core %.3f x %.3f um: macros %.0f um2, cells with scan %.0f um2" \
    $width $height $macro_area $cell_area]
