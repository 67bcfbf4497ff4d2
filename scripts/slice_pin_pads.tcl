# hold buffers that a stage's database holds in the top's paths at each slice pin group: behind each
# input through buffers and inverters, and ahead of each output through them, every branch counted
# once; the closure round's own hold rounds name theirs hold_port_hold and hold_slow_hold
read_db $::env(PADS_LAYOUT)
set stage $::env(PADS_STAGE)
set block [ord::get_db_block]

proc buffer_like {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc pin_group {pin} {
    foreach {pattern group} {tbl_done tbl_done tbl_* table_in pkt_ready pkt_ready pkt_* packet_in res_* result_out rst_n rst_n} {
        if {[string match $pattern $pin]} {
            return $group
        }
    }
    return ""
}

proc behind {net} {
    set found {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![buffer_like $driver]} {
            return $found
        }
        lappend found [$driver getName]
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return $found
        }
    }
}

proc ahead {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![buffer_like $inst]} continue
        lappend found [$inst getName]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[ahead [$out getNet]]
            }
        }
    }
    return $found
}

set pads [dict create]
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eps_slice"} continue
    foreach iterm [$inst getITerms] {
        set group [pin_group [[$iterm getMTerm] getName]]
        set net [$iterm getNet]
        if {$group eq "" || $net eq "NULL"} continue
        incr pins
        set cells [expr {[$iterm isInputSignal] ? [behind $net] : [ahead $net]}]
        foreach cell $cells {
            if {![string match hold* $cell]} continue
            set kind [expr {[string match hold_port_hold* $cell] ? "port_hold" : [string match hold_slow_hold* $cell] ? "slow_hold" : "repair"}]
            dict set pads $group $kind $cell 1
        }
    }
}
if {!$pins} {
    error "slice pin pads: no slice pins in $::env(PADS_LAYOUT)"
}
foreach group {table_in packet_in rst_n tbl_done pkt_ready result_out} {
    set counts {}
    foreach kind {repair port_hold slow_hold} {
        set count [expr {[dict exists $pads $group $kind] ? [dict size [dict get $pads $group $kind]] : 0}]
        lappend counts $count
    }
    puts [format "pads %-14s %-11s %6d %6d %6d" $stage $group {*}$counts]
}
