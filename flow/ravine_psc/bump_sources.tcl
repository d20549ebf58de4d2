read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name $box
            }
        }
    }
}

# BUMPS
# Bumps stand on a 50 um grid from (25, 25) um, VDD where the column and row indices add to an even number. A bump
# feeds each M9 strap of its own net over the length of its 16 um pad. The sign-off solver turns a point into a
# square as wide as the strap, so the points stand one strap width apart and their squares tile the pad's length.
set pad_half 8.0
set points {VDD {} VSS {}}
for {set column 0} {25 + 50 * $column <= [$die xMax] / double($dbu)} {incr column} {
    for {set row 0} {25 + 50 * $row <= [$die yMax] / double($dbu)} {incr row} {
        set x [expr {25.0 + 50 * $column}]
        set y [expr {25.0 + 50 * $row}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set found 0
        foreach box [dict get $straps $net_name] {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            if {abs($centre - $x) > $pad_half || [$box yMin] > ($y - $pad_half) * $dbu
                    || [$box yMax] < ($y + $pad_half) * $dbu} {
                continue
            }
            set count [expr {int(2 * $pad_half / $width)}]
            set first [expr {$y - $count * $width / 2.0 + $width / 2.0}]
            for {set i 0} {$i < $count} {incr i} {
                dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$first + $i * $width}]]
            }
            incr found
        }
        if {$found == 0} {
            error "bump ($column, $row) at ($x, $y) um has no $net_name strap on M9 under its pad"
        }
    }
}

set file [open $::env(TOP_BUMPS) w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $file
puts "Wrote [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points to $::env(TOP_BUMPS)."
