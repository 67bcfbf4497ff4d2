# seventy flip-flops clocked straight from the clk port, saved as if the clock tree stage had run
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip clock_tree_bad]
$block setDefUnits 1000
$block setDieArea [odb::Rect 0 0 30000 30000]

set clock [odb::dbNet_create $block clk]
set port [odb::dbBTerm_create $clock clk]
$port setIoType INPUT
set master [$db findMaster DFFHQNx1_ASAP7_75t_R]
for {set index 0} {$index < 70} {incr index} {
    set flop [odb::dbInst_create $block $master "flop_$index"]
    [$flop findITerm CLK] connect $clock
    $flop setLocation [expr {1000 + ($index % 10) * 2000}] [expr {1080 + ($index / 10) * 2160}]
    $flop setPlacementStatus PLACED
}

write_db $::env(CLOCK_LAYOUT)
