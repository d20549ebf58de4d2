set physical_types {CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# The core is sized for 52% of the area left by the macros in the final layout. At the final database we accept
# 50% to 55%. The lower bound lets the final cell area fall about 4% short of the area that the core was sized
# for. The upper bound is the one that the placement check already holds, now with the clock tree and hold repair
# in the count.
set target 52.0
set lowest 50.0
set highest 55.0

set path $::env(QUADRANT_ODB)
if {![file readable $path]} {
    puts "cannot read $path"
    puts "FAIL utilization: no database"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Taps are in the cell area, as in the placement check. Fill and decap are out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] ni $physical_types} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set free [expr {$core_area - $macro_area}]
if {$cells == 0 || $free <= 0} {
    puts "no standard cells, or no core left by the macros"
    puts "FAIL utilization: nothing to measure"
    exit 1
}
set utilization [expr {100.0 * $cell_area / $free}]

puts [format "core %.1f um2, %d macros %.1f um2, free core %.1f um2" $core_area $macros $macro_area $free]
puts [format "%d standard cells (taps in, fill and decap out) %.1f um2" $cells $cell_area]
puts [format "utilization %.2f%%, target %.0f%%, accepted %.0f%% to %.0f%%" $utilization $target $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
    puts [format "FAIL utilization %.2f%% (accepted %.0f%% to %.0f%%)" $utilization $lowest $highest]
    exit 1
}
puts [format "PASS utilization %.2f%% (accepted %.0f%% to %.0f%%)" $utilization $lowest $highest]
