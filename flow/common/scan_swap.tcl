# every DFFHQN becomes the SDFH of its size and threshold, with its enable on scan_en; the swap is made
# in the database because scan_replace fails on this kit, and the scan inputs stay open until the
# chains are stitched by place
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} $name -> size flavor]} continue
    set twin [$db findMaster "SDFH${size}_$flavor"]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setOrient $orient
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flip-flops now SDFH"

# the repair's settings, where the place-and-route program gives a hook for them
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}

# a level's own requirements beyond its constraints, for the layout alone, set from the floorplan on
# so that placement times them too; the tree stage sets them again after it reads the constraints
if {[info exists ::env(LEVEL_BUDGETS_TCL)]} {
    set ::slice_budget_sides max
    source $::env(LEVEL_BUDGETS_TCL)
}
