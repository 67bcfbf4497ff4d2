# a grid built without pins leaves its supply nets with no terminal; each such net takes its straps on
# its highest layer as its pin, where the bumps over the block land
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} continue

    set straps {}
    set level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $level} {
                set level [$layer getRoutingLevel]
                set straps {}
            }
            if {[$layer getRoutingLevel] == $level} {
                lappend straps $box
            }
        }
    }
    if {![llength $straps]} {
        error "supply net [$net getName] has no straps"
    }

    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $straps {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus FIRM
    puts "supply pin [$net getName]: [llength $straps] straps on [[[lindex $straps 0] getTechLayer] getName]"
}
