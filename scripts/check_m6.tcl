source [file join [file dirname [info script]] .. flow common m6_stripes.tcl]

proc fail {message} {
    global failures
    puts "  $message"
    incr failures
}

proc load_block {path} {
    if {![file readable $path]} {
        puts "cannot read $path"
        puts "FAIL M6 stripes: no database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Boxes of a via on one layer, moved to the via's origin.
proc via_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# Every M6 shape of the block's own: routed wires and their vias, supply wires and their vias, pins and fill.
proc m6_shapes {block layer} {
    set shapes {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set item [$shape cget -shape]
                    if {[$item isVia]} {
                        set via [$item getTechVia]
                        if {$via eq "NULL"} {
                            set via [$item getVia]
                        }
                        set point [$shape cget -point]
                        foreach box [via_boxes $via $layer [$point getX] [$point getY]] {
                            lappend shapes [list "[$net getName] (via)" {*}$box]
                        }
                    } elseif {[$shape cget -layer] eq $layer} {
                        lappend shapes [list [$net getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach part [via_boxes $via $layer $x $y] {
                        lappend shapes [list "[$net getName] (supply via)" {*}$part]
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list "[$net getName] (supply)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list "[$bterm getName] (pin)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] eq $layer} {
            set rect [$fill getRect]
            lappend shapes [list "fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# Each stripe, as {x1 y1 x2 y2} in database units, needs an M6 obstruction over all of it and no M6 shape in it.
proc check_stripes {block layer stripes shapes} {
    set obstructions {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend obstructions $box
        }
    }
    foreach stripe $stripes {
        lassign $stripe x1 y1 x2 y2
        set covered 0
        foreach box $obstructions {
            if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            fail [format "no M6 obstruction covers the stripe from %.3f to %.3f um" [microns $block $y1] [microns $block $y2]]
        }
        foreach shape $shapes {
            lassign $shape name left bottom right top
            if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} {
                fail [format "%s has M6 metal at (%.3f, %.3f) to (%.3f, %.3f) um, in the stripe from %.3f to %.3f um" \
                    $name [microns $block $left] [microns $block $bottom] [microns $block $right] [microns $block $top] \
                    [microns $block $y1] [microns $block $y2]]
            }
        }
    }
}

set failures 0
set partition [load_block $::env(QUADRANT_ODB)]
set top [load_block $::env(TOP_ODB)]

# PARTITION
# The stripes lie on the partition's own M6 track grid, 2 um in every 6 um of its height.
set partition_m6 [[[$partition getDataBase] getTech] findLayer M6]
set grid [$partition findTrackGrid $partition_m6]
if {$grid eq "NULL"} {
    puts "[$partition getName] has no M6 track grid"
    puts "FAIL M6 stripes: stripes cannot be placed"
    exit 1
}
lassign [$grid getGridPatternY 0] origin count step
set partition_die [$partition getDieArea]
set own_stripes [reserved_m6_stripes [microns $partition [$partition_die dy]] [microns $partition $origin] \
    [microns $partition $step]]
set units [$partition getDbUnitsPerMicron]
set stripes {}
foreach stripe $own_stripes {
    lassign $stripe low high
    lappend stripes [list [$partition_die xMin] [expr {round($low * $units)}] [$partition_die xMax] [expr {round($high * $units)}]]
}
set shapes [m6_shapes $partition $partition_m6]
puts "[$partition getName]: [llength $stripes] reserved stripes, [llength $shapes] M6 shapes of wires, vias, supply, pins and fill"
set before $failures
check_stripes $partition $partition_m6 $stripes $shapes
set partition_failures [expr {$failures - $before}]

# TOP
# The partition's stripes over each copy, in the top's frame. The top's own M6 metal of any kind stays out of them.
set top_m6 [[[$top getDataBase] getTech] findLayer M6]
set partition_height [$partition_die dy]
set top_units [$top getDbUnitsPerMicron]
set stripes {}
set copies 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne [$partition getName]} continue
    incr copies
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180 MXR90 R270}}]
    foreach stripe $own_stripes {
        lassign $stripe low high
        if {$flipped} {
            set low_edge [expr {[microns $partition $partition_height] - $high}]
            set high_edge [expr {[microns $partition $partition_height] - $low}]
        } else {
            set low_edge $low
            set high_edge $high
        }
        lappend stripes [list [$box xMin] [expr {[$box yMin] + round($low_edge * $top_units)}] \
            [$box xMax] [expr {[$box yMin] + round($high_edge * $top_units)}]]
    }
}
if {$copies != 4} {
    puts "[$top getName] holds $copies copies of [$partition getName], 4 planned"
    incr failures
}
set shapes [m6_shapes $top $top_m6]
puts "[$top getName]: [llength $stripes] reserved stripes over $copies copies, [llength $shapes] M6 shapes of the top's own"
set before $failures
check_stripes $top $top_m6 $stripes $shapes
set top_failures [expr {$failures - $before}]

if {$failures} {
    puts "FAIL M6 stripes: $partition_failures faults in [$partition getName], $top_failures in [$top getName]"
    exit 1
}
puts "PASS M6 stripes: [llength $own_stripes] stripes in [$partition getName] and over each of its $copies copies are free of M6"
