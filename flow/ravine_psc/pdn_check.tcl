source [file join [file dirname [info script]] trim_straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psc_quadrant"} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# TOP GRID OVER THE PARTITIONS
# The partition owns M1 to M6 over its area, reserved stripes included. The top reaches it only by V6 from M7.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach partition $partitions {
        dict set joins $net_name,[lindex $partition 0] 0
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach partition $partitions {
                lassign $partition name x0 y0 x1 y1
                if {![overlaps $box $x0 $y0 $x1 $y1]} {
                    continue
                }
                if {[$box isVia]} {
                    if {[via_bottom $box] eq "M6"} {
                        dict incr joins $net_name,$name
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] <= 6} {
                    lappend problems "$net_name [[$box getTechLayer] getName] shape over $name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
                }
            }
        }
    }
    foreach partition $partitions {
        set name [lindex $partition 0]
        if {[dict get $joins $net_name,$name] == 0} {
            lappend problems "$net_name has no M6 to M7 via into $name"
        }
    }
}

# BUMP SITES
# Every bump needs M8 and M9 straps of its own net under its 16 um pad.
set die [$block getDieArea]
set pad [expr {8 * $dbu}]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend straps [list $net_name [[$box getTechLayer] getName] $box]
            }
        }
    }
}
set bumps 0
for {set column 0} {25 + 50 * $column <= [$die xMax] / double($dbu)} {incr column} {
    for {set row 0} {25 + 50 * $row <= [$die yMax] / double($dbu)} {incr row} {
        set x [expr {round((25 + 50 * $column) * $dbu)}]
        set y [expr {round((25 + 50 * $row) * $dbu)}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        foreach layer {M8 M9} {
            set found 0
            foreach strap $straps {
                lassign $strap strap_net strap_layer box
                if {$strap_net eq $net_name && $strap_layer eq $layer \
                        && [overlaps $box [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                lappend problems "bump ($column, $row) has no $net_name strap on $layer under its pad"
            }
        }
        incr bumps
    }
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "grid: $problem"
    }
    utl::error FLW 911 "Top grid check found [llength $problems] problems."
}
utl::info FLW 912 "Top grid check: no M1 to M6 supply over [llength $partitions] partitions, each joined on M6 by both nets, $bumps bump sites with M8 and M9 straps of their net."
