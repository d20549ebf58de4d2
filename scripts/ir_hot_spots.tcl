# The typical corner's supply, at which sign-off solves the drop. The reach covers half of an 8 um bank channel.
set supply 0.70
set edge_reach 4.0

read_db $::env(HOT_SPOT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {psc_quadrant ravine_psc}} {
    error "$::env(HOT_SPOT_ODB) holds $level, not a level of the engine"
}

proc name_of {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Every buffer and inverter that a clock net reaches, through further buffers and inverters.
proc buffers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            lappend found [name_of $inst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Every buffer and inverter between a pin and the clock port.
proc buffers_above {iterm} {
    set found {}
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            break
        }
        lappend found [name_of $inst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
    return $found
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return $found
}

# GROUPS
# A group is a list of instance names or a list of macro boxes whose near cells it takes. A box is in microns,
# widened by the reach on every side.
set groups {}
set near {}
proc near_boxes {macros} {
    global dbu edge_reach
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend boxes [list \
            [expr {[$box xMin] / double($dbu) - $edge_reach}] [expr {[$box yMin] / double($dbu) - $edge_reach}] \
            [expr {[$box xMax] / double($dbu) + $edge_reach}] [expr {[$box yMax] / double($dbu) + $edge_reach}]]
    }
    return $boxes
}

if {$level eq "psc_quadrant"} {
    set banks [macros_of fakeram_256x64]
    set middle [expr {[[$block getDieArea] yCenter] / double($dbu)}]
    set north {}
    set south {}
    set bank_rows {}
    foreach inst $banks {
        set row [expr {[centre_y $inst] > $middle ? "north" : "south"}]
        lappend $row $inst
        dict set bank_rows [lindex [split [name_of $inst] .] 0] $row
    }
    dict set groups "bank macros, north row" [lmap inst $north {name_of $inst}]
    dict set groups "bank macros, south row" [lmap inst $south {name_of $inst}]
    dict set near "cells along the north bank edges" [near_boxes $north]
    dict set near "cells along the south bank edges" [near_boxes $south]

    # Each bank's clock gate and the tree below it, which drives the bank's pipeline registers, counted with the
    # row of its bank.
    set gated {north {} south {}}
    foreach inst [$block getInsts] {
        set bank [lindex [split [name_of $inst] .] 0]
        if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $bank_rows $bank]} {
            continue
        }
        set row [dict get $bank_rows $bank]
        dict lappend gated $row [name_of $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend gated $row {*}[buffers_below [$iterm getNet]]
            }
        }
    }
    dict set groups "bank clock gates and trees, north row" [dict get $gated north]
    dict set groups "bank clock gates and trees, south row" [dict get $gated south]
    dict set groups "clk trunk and SRAM clock chain" [buffers_below [$block findNet clk]]
} else {
    set tables [macros_of fakeram7_2048x39]
    set buffers [macros_of fakeram7_256x32]
    dict set groups "table macros" [lmap inst $tables {name_of $inst}]
    dict set groups "spoke buffers" [lmap inst $buffers {name_of $inst}]
    dict set near "cells beside the table macros" [near_boxes $tables]
    dict set near "cells beside the spoke buffers" [near_boxes $buffers]

    # The branches that the tree hook builds from the clock port to the macros' clock pins.
    set branches {}
    foreach inst [concat $tables $buffers [macros_of psc_quadrant]] {
        lappend branches {*}[buffers_above [$inst findITerm clk]]
    }
    dict set groups "macro clock branches" [lsort -unique $branches]
    dict set groups "partition supply pins" [lmap inst [macros_of psc_quadrant] {name_of $inst}]
}
foreach group [concat [dict keys $groups] [dict keys $near]] {
    set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : [dict get $near $group]}]
    if {![llength $members]} {
        error "group $group is empty"
    }
}

# DROP PER GROUP
# The voltage file holds one node of each instance's supply pin.
proc read_drops {file rail} {
    global supply
    set channel [open $file]
    set header [gets $channel]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "$file begins with $header, not the voltage table's header"
    }
    set drops {}
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]
            || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
            error "$file line $line_number cannot be read: $line"
        }
        lassign $fields name terminal layer x y volts
        set drop [expr {1000.0 * ($rail eq "VDD" ? $supply - $volts : $volts)}]
        dict set drops [string map {\\ {}} $name] [list $drop $x $y]
    }
    close $channel
    if {![dict size $drops]} {
        error "$file holds no node"
    }
    return $drops
}

proc worst {drops members} {
    set best {}
    foreach name $members {
        if {![dict exists $drops $name]} {
            error "$name has no node in the voltage file"
        }
        set row [dict get $drops $name]
        if {![llength $best] || [lindex $row 0] > [lindex $best 0]} {
            set best [list {*}$row $name]
        }
    }
    return $best
}

# Fill, taps and end caps draw no current, so the cells near a macro are standard cells of class CORE only.
proc worst_near {drops boxes} {
    set block [ord::get_db_block]
    set best {}
    set count 0
    dict for {name row} $drops {
        lassign $row drop x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "$name is in the voltage file but not in the database"
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ni {CORE}} {
                break
            }
            incr count
            if {![llength $best] || $drop > [lindex $best 0]} {
                set best [list $drop $x $y $name]
            }
            break
        }
    }
    if {!$count} {
        error "no standard cell lies within the reach of [llength $boxes] macros"
    }
    return [linsert $best end $count]
}

puts [format "%s, static drop at the virus power and at 1.25 times it, against %.2f V" $level $supply]
puts [format "%-4s %-40s %7s %8s %7s %9s  %s" rail group cells "drop mV" "drop %" "x1.25 mV" "worst instance (x, y) um"]
foreach rail {VDD VSS} {
    set drops [read_drops [file join $::env(HOT_SPOT_IR) $rail.voltage.csv] $rail]
    set rows {}
    dict for {group members} $groups {
        lappend rows [list $group [llength $members] {*}[worst $drops $members]]
    }
    dict for {group boxes} $near {
        lassign [worst_near $drops $boxes] drop x y name count
        lappend rows [list $group $count $drop $x $y $name]
    }
    set whole [worst $drops [dict keys $drops]]
    lappend rows [list "whole level" [dict size $drops] {*}$whole]
    foreach row $rows {
        lassign $row group count drop x y name
        puts [format "%-4s %-40s %7d %8.2f %7.3f %9.2f  %s (%.1f, %.1f)" $rail $group $count $drop \
            [expr {$drop / $supply / 10.0}] [expr {1.25 * $drop}] $name $x $y]
    }
}
