# memories come off the clock before the tree is built and are hung on the register tree after it,
# because the tree builder would give them a macro tree of their own, clocked well ahead of the
# registers
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend ::memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::memory_clocks] memory clock pins held back"

# where a level asks for it, the spare flip-flops too: at the top they stand at grid points away from
# the other registers, and the tree built to reach them was about 60 ps deeper everywhere
set ::spare_clocks {}
if {[info exists ::env(HOLD_BACK_SPARE_CLOCKS)] && $::env(HOLD_BACK_SPARE_CLOCKS)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::spare_clocks [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    puts "clock tree: [llength $::spare_clocks] spare flip-flop clock pins held back"
}

# the platform's clock wire estimate is far above the M5 wires the tree is routed on
set_wire_rc -clock -layer M5
