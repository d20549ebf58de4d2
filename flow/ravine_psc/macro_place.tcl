set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(TOP_CHANNEL_WIDTH)
set spine_width $::env(TOP_SPINE_WIDTH)

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lsort -index 0 $found]
}

proc master_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PARTITIONS
# The partitions take the corners of the core. The west pair is mirrored so that every partition's pin edge faces
# the spine.
set partitions [instances_of $block psc_quadrant]
if {[llength $partitions] != 4} {
    utl::error FLW 901 "Expected four psc_quadrant instances, found [llength $partitions]."
}
lassign [master_size [lindex $partitions 0 1] $dbu] partition_width partition_height
set core [$block getCoreArea]
set east_x [expr {[$core xMax] / double($dbu) - $partition_width}]

# Each copy's lower edge lies on a multiple of 0.192 um, where the partition's M4 and M6 tracks fall on the top's.
set track_period 0.192
set south_y [expr {ceil([$core yMin] / double($dbu) / $track_period) * $track_period}]
set north_y [expr {floor(([$core yMax] / double($dbu) - $partition_height) / $track_period) * $track_period}]
foreach entry $partitions {
    lassign $entry name inst
    if {![regexp {quad_(nw|ne|sw|se)$} $name -> corner]} {
        utl::error FLW 902 "Partition instance $name names no corner."
    }
    set x [expr {[string index $corner 1] eq "w" ? 0 : $east_x}]
    set y [expr {[string index $corner 0] eq "s" ? $south_y : $north_y}]
    set orientation [expr {[string index $corner 1] eq "w" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach entry $partitions {
    set offset [expr {[lindex [[lindex $entry 1] getLocation] 1] % round($track_period * $dbu)}]
    if {$offset != 0} {
        utl::warn FLW 907 "[lindex $entry 0] sits [expr {$offset / double($dbu)}] um off the 0.192 um grid, so its M6 tracks miss the top's."
    }
}

# TABLE MACROS
# Two back-to-back pairs fill the spine. Each pin edge faces one of the two walker channels.
set spine_x [expr {$partition_width + $channel}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set tables [instances_of $block fakeram7_2048x39]
if {[llength $tables] != 4} {
    utl::error FLW 903 "Expected four fakeram7_2048x39 instances, found [llength $tables]."
}
lassign [master_size [lindex $tables 0 1] $dbu] table_width table_height
set walker_channel [expr {($spine_width - 4 * $table_width) / 2.0}]
set table_y [expr {($die_height - $table_height) / 2.0}]
set table_x [list $spine_x \
    [expr {$spine_x + $table_width + $walker_channel}] \
    [expr {$spine_x + 2 * $table_width + $walker_channel}] \
    [expr {$spine_x + 3 * $table_width + 2 * $walker_channel}]]
foreach entry $tables x $table_x orientation {MY R0 MY R0} {
    place_macro -macro_name [lindex $entry 0] -location [list $x $table_y] -orientation $orientation
}

# SPOKE BUFFERS
# Each buffer sits under the outer table of its side, pin edge in line with the mouth of a walker channel.
set buffers [instances_of $block fakeram7_256x32]
if {[llength $buffers] != 2} {
    utl::error FLW 904 "Expected two fakeram7_256x32 instances, found [llength $buffers]."
}
lassign [master_size [lindex $buffers 0 1] $dbu] buffer_width buffer_height
set buffer_y [expr {$table_y - 4.0 - $buffer_height}]
set buffer_x [list [expr {$spine_x + $table_width - $buffer_width}] \
    [expr {$spine_x + 3 * $table_width + 2 * $walker_channel}]]
foreach entry $buffers x $buffer_x orientation {MY R0} {
    place_macro -macro_name [lindex $entry 0] -location [list $x $buffer_y] -orientation $orientation
}

# M6 RESERVATION
# The partition leaves a stripe of its M6 tracks free in every 6 um of its height for the chip's buses, and the
# top keeps the same stripes free over every copy. Mirroring about the vertical axis leaves them in place.
source $::env(TOP_COMMON_DIR)/m6_stripes.tcl
set m6 [[ord::get_db_tech] findLayer M6]
lassign [m6_track_grid $block] track_origin track_step
set stripes 0
foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    set base [expr {[$box yMin] / double($dbu)}]
    set origin [expr {$track_origin - $base - $track_step * floor(($track_origin - $base) / $track_step)}]
    foreach stripe [reserved_m6_stripes $partition_height $origin $track_step] {
        lassign $stripe low high
        odb::dbObstruction_create $block $m6 [$box xMin] [expr {round(($base + $low) * $dbu)}] \
            [$box xMax] [expr {round(($base + $high) * $dbu)}]
        incr stripes
    }
}

# CHANNELS
# Measured on the placed boxes, from each partition's pin edge to the nearest table and between the two
# partitions of a side.
set boxes {}
foreach entry [concat $partitions $tables] {
    dict set boxes [lindex $entry 0] [[lindex $entry 1] getBBox]
}
set west_box [dict get $boxes [lindex $partitions [lsearch -index 0 -regexp $partitions {nw$}] 0]]
set east_box [dict get $boxes [lindex $partitions [lsearch -index 0 -regexp $partitions {ne$}] 0]]
set south_box [dict get $boxes [lindex $partitions [lsearch -index 0 -regexp $partitions {sw$}] 0]]
set first_table [dict get $boxes [lindex $tables 0 0]]
set last_table [dict get $boxes [lindex $tables end 0]]
set west_channel [expr {([$first_table xMin] - [$west_box xMax]) / double($dbu)}]
set east_channel [expr {([$east_box xMin] - [$last_table xMax]) / double($dbu)}]
set side_channel [expr {([$west_box yMin] - [$south_box yMax]) / double($dbu)}]
utl::info FLW 905 [format "Placed 4 partitions, 4 tables and 2 spoke buffers, reserved %d M6 stripes. Channels: west %.3f um, east %.3f um, between partitions of a side %.3f um, walker %.3f um." \
    $stripes $west_channel $east_channel $side_channel $walker_channel]
foreach width [list $west_channel $east_channel $side_channel] {
    if {$width > 12.0} {
        utl::error FLW 906 "A channel of $width um is wider than 12 um."
    }
}

