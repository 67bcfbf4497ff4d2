# HANDOFF_DIR=DIR HANDOFF_LEVEL=LEVEL; exits 1 on a miss
set dir $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corners {slow typical fast}
set misses 0

proc verdict {name ok detail} {
    puts [format "  %-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc head {file size} {
    set channel [open $file]
    set text [read $channel $size]
    close $channel
    return $text
}

# every view present and not empty
set files [list $level.gds $level.lef $level.v ${level}_power.v $level.func_1050.sdc $level.func_1150.sdc $level.shift.sdc \
    ${level}_pins.txt]
foreach corner $corners {
    lappend files ${level}_$corner.lib ${level}_$corner.spef
}
set present {}
foreach name $files {
    set path [file join $dir $name]
    set size [expr {[file exists $path] ? [file size $path] : 0}]
    verdict $name [expr {$size > 0}] [expr {[file exists $path] ? "$size bytes" : "missing"}]
    if {$size > 0} {
        lappend present $name
    }
}

# abstract: one block of the die's size
set master NULL
if {"$level.lef" in $present} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef [file join $dir $level.lef]} message]} {
        verdict "$level.lef read" 0 "refused ($message)"
    } else {
        set master [[ord::get_db] findMaster $level]
        verdict "$level.lef read" [expr {$master ne "NULL"}] \
            [expr {$master ne "NULL" ? "[$master getType], [llength [$master getMTerms]] pins" : "no macro $level"}]
    }
}
set lef_signals {}
set lef_supplies {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend lef_supplies [$mterm getName]
        } else {
            lappend lef_signals [$mterm getName]
        }
    }
    verdict "supply pins" [expr {[llength $lef_supplies] >= 2}] [join [lsort $lef_supplies] ", "]
}

# the pin table lists every signal pin of the abstract
if {"${level}_pins.txt" in $present && $master ne "NULL"} {
    set table {}
    set channel [open [file join $dir ${level}_pins.txt]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(south|east|north|west)\s+\d+\s+(\S+)} $line -> edge pin]} {
            lappend table $pin
        }
    }
    close $channel
    set missing [lmap pin $lef_signals { expr {$pin in $table ? [continue] : $pin} }]
    verdict "pin table" [expr {![llength $missing]}] \
        "[llength [lsort -unique $table]] edge pins[expr {[llength $missing] ? ", not listed: [lrange $missing 0 4]" : ""}]"
}

# timing models: the cell of each corner, with the abstract's signal pins
foreach corner $corners {
    set name ${level}_$corner.lib
    if {$name ni $present} continue
    if {[catch {read_liberty [file join $dir $name]} message]} {
        verdict "$name read" 0 $message
        continue
    }
    set cells [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cells]} {
        verdict "$name read" 0 "no cell $level in library ${level}_$corner"
        continue
    }
    set pins [lmap pin [get_lib_pins ${level}_$corner/$level/*] { get_name $pin }]
    if {$master eq "NULL"} {
        verdict "$name read" 0 "[llength $pins] pins, no abstract to compare with"
        continue
    }
    set missing [lmap pin $lef_signals { expr {$pin in $pins ? [continue] : $pin} }]
    set extra [lmap pin $pins { expr {$pin in $lef_signals ? [continue] : $pin} }]
    verdict "$name read" [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $pins] pins[expr {[llength $missing] ? ", not in the model: [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the abstract: [lrange $extra 0 4]" : ""}]"
}

# netlists and parasitics name the level
foreach {name pattern} [list $level.v "module $level " ${level}_power.v "module $level " \
        ${level}_slow.spef "*DESIGN \"$level\""] {
    if {$name ni $present} continue
    set text [head [file join $dir $name] 100000]
    verdict "$name content" [expr {[string first $pattern $text] >= 0}] "looked for '$pattern'"
}
if {"${level}_power.v" in $present} {
    set text [head [file join $dir ${level}_power.v] 100000]
    set ports [regexp {module\s+\S+\s*\(([^;]*)\);} $text -> list]
    set supplies [expr {$ports ? [llength [lmap port [split $list ",\n "] { expr {$port in {VDD VSS} ? $port : [continue]} }]] : 0}]
    verdict "${level}_power.v ports" [expr {$supplies == 2}] "$supplies of VDD and VSS among the module's ports"
}

# the corners' parasitics are one extraction
set sizes [lmap corner $corners { expr {"${level}_$corner.spef" in $present ? [file size [file join $dir ${level}_$corner.spef]] : 0} }]
verdict "corner SPEFs" [expr {[llength [lsort -unique $sizes]] == 1}] "sizes [join $sizes {, }]"

if {$misses} {
    puts "FAIL hand-off $dir: $misses misses"
    exit 1
}
puts "PASS hand-off $dir"
