set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "expected 8 bank macros, found [llength $banks]"
}

# BANK ROWS
# Banks 0 to 3 form the north row and 4 to 7 the south row, flush with the east edge.
# From west to east a row is MY, channel, R0, MY, channel, R0, so every pin edge faces
# an 8 um channel and the two middle banks stand back to back.
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set channel 8.0
set east [expr {double([$core xMax]) / $units}]
set columns [list \
    [list [expr {$east - 4 * $width - 2 * $channel}] MY] \
    [list [expr {$east - 3 * $width - $channel}] R0] \
    [list [expr {$east - 2 * $width - $channel}] MY] \
    [list [expr {$east - $width}] R0]]
set rows [list \
    [expr {double([$core yMax]) / $units - $height}] \
    [expr {double([$core yMin]) / $units}]]

for {set i 0} {$i < 8} {incr i} {
    set name [lindex $banks $i]
    lassign [lindex $columns [expr {$i % 4}]] x orientation
    set y [lindex $rows [expr {$i / 4}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Tapcell cuts the rows within MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y of each bank,
# which keeps standard cells out. An instance halo is not set, because the macro placer
# then finds the flush banks outside the core (MPL-0006).
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    puts "Bank macro $name at [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [[$block findInst $name] getOrient]"
}
