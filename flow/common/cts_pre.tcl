# memories come off the clock before the tree is built and are hung on the register tree after it,
# because the tree builder would give them a macro tree of their own, clocked well ahead of the
# registers; a memory clock pin behind its own clock gate is held back at the gate's clock input, so
# that the gate stays with its macro and no tree is built between them
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set held $iterm
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set held [[$driver getInst] findITerm CLK]
                $net setSigType CLOCK
            }
        }
        if {[$held getNet] eq "NULL"} continue
        lappend ::memory_clocks [list [[$held getInst] getName] [[$held getMTerm] getName] [[$held getNet] getName] \
            [$inst getName] [[$iterm getMTerm] getName]]
        $held disconnect
    }
}
puts "clock tree: [llength $::memory_clocks] memory clock pins held back"

# clock gates whose enables come late take a faster cell of the same footprint before the tree is built
if {[info exists ::env(FAST_GATE_CELL)]} {
    set fast_master [[ord::get_db] findMaster $::env(FAST_GATE_CELL)]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::env(FAST_GATE_MATCH) [$inst getName]]} {
            $inst swapMaster $fast_master
            incr swapped
        }
    }
    puts "clock tree: $swapped clock gates take $::env(FAST_GATE_CELL)"
}

# the platform's clock wire estimate is far above the M5 wires the tree is routed on
set_wire_rc -clock -layer M5
