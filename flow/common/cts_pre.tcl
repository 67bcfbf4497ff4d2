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

# the platform's clock wire estimate is far above the M5 wires the tree is routed on
set_wire_rc -clock -layer M5
