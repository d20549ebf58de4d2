# STRAP ENDS AT THE PARTITION PINS
# Where a top M6 supply strap ends beside a partition edge across one of the partition's
# M6 pins, no signal wire can reach the pin. Such strap ends are cut back by 1 um, and the
# vias under the cut part go with them. On a routed database the wires of the nets on
# those pins are removed too, for the router to connect them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round(1.0 * $dbu)}]
set margin [expr {round(0.1 * $dbu)}]

# M6 signal pins of each partition copy in die coordinates. The copies stand R0 or MY.
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {$mirrored} {
                    set pin_x1 [expr {[$outline xMin] + $width - [$shape xMax]}]
                    set pin_x2 [expr {[$outline xMin] + $width - [$shape xMin]}]
                } else {
                    set pin_x1 [expr {[$outline xMin] + [$shape xMin]}]
                    set pin_x2 [expr {[$outline xMin] + [$shape xMax]}]
                }
                lappend pins [list $outline $pin_x1 [expr {[$outline yMin] + [$shape yMin]}] $pin_x2 \
                    [expr {[$outline yMin] + [$shape yMax]}] [$inst findITerm [$mterm getName]]]
            }
        }
    }
}

set trimmed 0
set unrouted 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set wires {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "M6"} {
                lappend wires $box
            }
        }
        foreach box $wires {
            set x1 [$box xMin]
            set x2 [$box xMax]
            set y1 [$box yMin]
            set y2 [$box yMax]
            set new_x1 $x1
            set new_x2 $x2
            foreach pin $pins {
                lassign $pin outline pin_x1 pin_y1 pin_x2 pin_y2 iterm
                if {$pin_y2 + $margin < $y1 || $pin_y1 - $margin > $y2} {
                    continue
                }
                set hit 0
                if {abs($x2 - [$outline xMin]) < 3 * $margin && abs($pin_x1 - [$outline xMin]) < 3 * $margin} {
                    set new_x2 [expr {min($new_x2, $x2 - $cut)}]
                    set hit 1
                }
                if {abs($x1 - [$outline xMax]) < 3 * $margin && abs($pin_x2 - [$outline xMax]) < 3 * $margin} {
                    set new_x1 [expr {max($new_x1, $x1 + $cut)}]
                    set hit 1
                }
                if {$hit && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                    odb::dbWire_destroy [[$iterm getNet] getWire]
                    incr unrouted
                }
            }
            if {$new_x1 == $x1 && $new_x2 == $x2} {
                continue
            }
            foreach via $vias {
                if {[$via yMin] >= $y1 && [$via yMax] <= $y2
                    && (([$via xMax] > $new_x2 && [$via xMin] < $x2) || ([$via xMin] < $new_x1 && [$via xMax] > $x1))} {
                    odb::dbSBox_destroy $via
                }
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $new_x1 $y1 $new_x2 $y2 $shape
            incr trimmed
        }
    }
}
utl::info FLW 961 "Cut back $trimmed M6 supply strap ends beside partition pins, $unrouted nets to route again."
