source [file join [file dirname [info script]] .. flow common m6_stripes.tcl]

# Variables of the flow configuration, with continued lines joined.
proc config_variables {path} {
    set file [open $path r]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set variables {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set variables $name [string trim $value]
        }
    }
    return $variables
}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Metal layers of a wire or via box.
proc box_layers {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

set failures 0
set config [config_variables $::env(QUADRANT_CONFIG)]
read_db $::env(QUADRANT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Standard-cell area (taps, scan flops and repair buffers in, fill and decap out) over
# the core area left by the macros. The core is sized for 52% in the final layout. The
# clock tree and hold repair still add about 3 points after placement, so a placed
# database may lie up to 5 points below the target and 3 above it.
set target 52.0
set below 5.0
set above 3.0
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of free core)" $utilization $cell_area $free]
if {$utilization < $target - $below || $utilization > $target + $above} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization [expr {$target - $below}] [expr {$target + $above}]]
}

# MACRO ROWS
# Four banks in each row, flush with the east edge and with the north or south edge,
# oriented MY, R0, MY, R0 from the west, with 8 um channels between facing pin edges.
set channel 8.0
set tolerance 0.05
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, 8 planned"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        lappend north [list [$box xMin] $inst]
    } else {
        lappend south [list [$box xMin] $inst]
    }
}
foreach {row entries} [list north $north south $south] {
    if {[llength $entries] != 4} {
        fail "$row row holds [llength $entries] macros, 4 planned"
        continue
    }
    set insts {}
    foreach entry [lsort -integer -index 0 $entries] {
        lappend insts [lindex $entry 1]
    }
    foreach inst $insts orientation {MY R0 MY R0} {
        if {[$inst getOrient] ne $orientation} {
            fail "[$inst getName] in the $row row is [$inst getOrient], planned $orientation"
        }
        set box [$inst getBBox]
        set edge [expr {$row eq "north" ? [microns [expr {[$core yMax] - [$box yMax]}]] : [microns [expr {[$box yMin] - [$core yMin]}]]}]
        if {$edge < 0 || $edge > $tolerance} {
            fail "[$inst getName] stands [format %.3f $edge] um off the $row edge"
        }
    }
    set boxes [lmap inst $insts {$inst getBBox}]
    if {abs([microns [expr {[$core xMax] - [[lindex $boxes 3] xMax]}]]) > $tolerance} {
        fail "the $row row is not flush with the east edge"
    }
    foreach {left right gap} [list 0 1 $channel 1 2 0.0 2 3 $channel] {
        set space [microns [expr {[[lindex $boxes $right] xMin] - [[lindex $boxes $left] xMax]}]]
        if {abs($space - $gap) > $tolerance} {
            fail [format "%s row: %.3f um between macros %d and %d, planned %.1f" $row $space $left $right $gap]
        }
    }
}

# KEEP-OUTS
set halo_x [expr {round([dict get $config MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([dict get $config MACRO_ROWS_HALO_Y] * $units)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    set inside {}
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} {
        fail "[llength $inside] cells lie in the keep-out of [$macro getName], for example [lrange $inside 0 2]"
    }
}

# PINS
# Every pin is on the west edge, on M4 or M6, between the two bank rows.
set band_low [expr {[lindex [lsort -integer [lmap entry $south {[[lindex $entry 1] getBBox] yMax}]] end]}]
set band_high [lindex [lsort -integer [lmap entry $north {[[lindex $entry 1] getBBox] yMin}]] 0]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "[$bterm getName] has [llength $bpins] pin shapes"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] != [$die xMin] || $layer ni {M4 M6} || [$box yMin] < $band_low || [$box yMax] > $band_high} {
            fail "[$bterm getName] is on $layer at [microns [$box xMin]] [microns [$box yMin]], not on M4 or M6 at the west edge of the central band"
        }
    }
}
puts "pins $pins checked"

# ROUTING LAYERS
if {[dict get $config MAX_ROUTING_LAYER] ne "M6"} {
    fail "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER], planned M6"
}
set allowed {M1 M2 M3 M4 M5 M6}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers [box_layers $box]
            foreach layer $layers {
                if {$layer ni $allowed} {
                    fail "[$net getName] has supply metal on $layer"
                }
            }
        }
    }
}

# M6 RESERVATION
# Each reserved stripe has an M6 obstruction across the die and no partition shape on M6.
lassign [m6_track_grid $block] m6_origin m6_step
set stripes [reserved_m6_stripes [microns [$die dy]] $m6_origin $m6_step]
set m6 [$tech findLayer M6]
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {"M6" in [box_layers $box]} {
                lappend shapes [list [$net getName] $box]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                lappend shapes [list [$bterm getName] $box]
            }
        }
    }
}
foreach stripe $stripes {
    lassign $stripe low high
    set y1 [expr {round($low * $units)}]
    set y2 [expr {round($high * $units)}]
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
                [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no M6 obstruction covers the stripe from $low to $high um"
    }
    foreach shape $shapes {
        lassign $shape name box
        if {[$box yMax] > $y1 && [$box yMin] < $y2} {
            fail "$name has M6 metal from [microns [$box yMin]] to [microns [$box yMax]] um, in the stripe from $low to $high um"
        }
    }
}
puts "[llength $stripes] reserved M6 stripes, [llength $shapes] M6 shapes checked"

# SCAN CHAINS
# Each chain runs from its scan input port through SI and QN pins, across any buffers
# that repair added, to its scan output port. Functional loads of a QN net are passed by.
proc scan_loads {net scan_out} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getMTerm] eq [$master findMTerm SI]} {
            lappend found [list flop $inst]
        } elseif {[string match {BUF*} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $scan_out]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
            lappend found [list port $scan_out]
        }
    }
    return $found
}

# Repair may resize a scan flop to another drive, so every cell with a scan input counts. A plain
# flop left over from synthesis is a flop that no chain can reach.
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[string match DFF* [$master getName]]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flops were not swapped for scan flops"
}
set chains [dict get $config SCAN_CHAINS]
set visited [dict create]
foreach chain $chains {
    lassign $chain scan_in scan_out
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL"} {
        fail "no port $scan_in"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    set last ""
    while {1} {
        set loads [scan_loads $net $scan_out]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            fail "chain from $scan_in forks or stops after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"
            break
        }
        if {[llength $ports]} {
            set ending [lindex $ports 0 1]
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $visited [$inst getName]]} {
            fail "[$inst getName] is in two chains"
            break
        }
        dict set visited [$inst getName] $scan_in
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$ending ne $scan_out} {
        fail "chain from $scan_in ends at '$ending', planned $scan_out"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail "chain from $scan_in ends on the synchronizer stage [$last getName]"
    }
    puts "chain $scan_in to $ending: $length flops"
}
if {[dict size $visited] != $scan_flops} {
    fail "[dict size $visited] of $scan_flops scan flops are in a chain"
}
if {[llength $chains] != 4} {
    fail "[llength $chains] scan chains configured, 4 planned"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
