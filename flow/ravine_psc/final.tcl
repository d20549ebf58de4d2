# The platform gives M8 and M9 no resistance, which stops the drop analysis with PSM-0021. They take the values of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY PINS
# The bumps are the engine's only feed points, so each supply net's pins are the parts of its own M9 straps under
# a 16 um bump pad. The grid generator leaves pins where straps meet the die edge, which would read as further
# feeds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_half [expr {8 * $dbu}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name $box
            }
        }
    }
}
set pads {VDD 0 VSS 0}
for {set column 0} {(25 + 50 * $column) * $dbu <= [$die xMax]} {incr column} {
    for {set row 0} {(25 + 50 * $row) * $dbu <= [$die yMax]} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
        set x [expr {(25 + 50 * $column) * $dbu}]
        set y [expr {(25 + 50 * $row) * $dbu}]
        set shapes 0
        foreach box [dict get $straps $net_name] {
            if {[$box xMax] > $x - $pad_half && [$box xMin] < $x + $pad_half
                && [$box yMin] <= $y - $pad_half && [$box yMax] >= $y + $pad_half} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {$y - $pad_half}] [$box xMax] \
                    [expr {$y + $pad_half}]
                $bpin setPlacementStatus FIRM
                incr shapes
            }
        }
        if {$shapes == 0} {
            utl::error FLW 952 "Bump ($column, $row) has no $net_name strap on M9 under its pad."
        }
        dict incr pads $net_name
    }
}
utl::info FLW 951 "Supply pins: [dict get $pads VDD] VDD and [dict get $pads VSS] VSS bump pads on M9."
