source $::env(COMMON_DIR)/spares.tcl

set block [ord::get_db_block]
set flavor ASAP7_75t_SL

# control bits, beside each bank's control register and on its gated clock
# until a revision takes them, they load copies of bits 14 to 19: a gated register that nothing in the
# RTL matches is left undecided by sign-off's equivalence check once its output reaches a scan input,
# and a copy is a cloned register, which it proves
for {set bank 0} {$bank < 4} {incr bank} {
    set control [spare_insts "u_bank$bank.control*"]
    if {[llength $control] != 20} {
        error "spares: bank $bank has [llength $control] control flip-flops"
    }
    set copied {}
    foreach bit {14 15 16 17 18 19} {
        set source [[ord::get_db_block] findInst "u_bank$bank.control\\\[$bit\\\]\$_DFF_P_"]
        if {$source eq "NULL"} {
            error "spares: no control bit $bit in bank $bank"
        }
        lappend copied [[$source findITerm D] getNet]
    }
    spare_group bank$bank [spare_centre $control] [list SDFHx1_ASAP7_75t_R 6] \
        [spare_net_of $control CLK] [spare_common_net $control SE] $copied
}

# stage 2 selection, where the word select drives r2_control; found back from the D pins through
# buffers and inverters
set selection {}
foreach inst [spare_insts "u_context.r2_control*"] {
    set net [[$inst findITerm D] getNet]
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        if {![is_repeater $driver]} break
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    lappend selection $driver
}
spare_group stage2 [spare_centre $selection] [list \
    INVx2_$flavor 16 AND3x2_$flavor 8 OR2x2_$flavor 40 AO222x2_$flavor 8 AO221x2_$flavor 8 \
    NOR2x2_$flavor 8 AOI22x1_$flavor 2 AOI221x1_$flavor 2 AO21x2_$flavor 12 BUFx4_$flavor 4]

# strong drivers for the payload type, which is held far from stage 2
spare_group type [spare_centre [spare_insts "u_context.r1_payload_type*"]] [list \
    INVx3_$flavor 4 BUFx6f_$flavor 2]

# general grid of small clusters
set clock [[$block findBTerm clk] getNet]
set index 0
foreach point [spare_grid_points 25.0 5.0] {
    set scan_enable [spare_common_net [spare_nearest_flops $point 10] SE]
    spare_group [format grid%02d $index] $point [list \
        INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
        AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1] $clock $scan_enable
    incr index
}
spare_report
