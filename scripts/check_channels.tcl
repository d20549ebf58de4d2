set limit 12.0

set path $::env(TOP_ODB)
if {![file readable $path]} {
    puts "cannot read $path"
    puts "FAIL channels: no database"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# PLACED BOXES
set partitions {}
set spine_west ""
set spine_east ""
set spine_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "psc_quadrant"} {
        if {![regexp {quad_(nw|ne|sw|se)$} [$inst getName] -> corner]} {
            puts "partition copy [$inst getName] names no corner"
            incr failures
            continue
        }
        dict set partitions $corner $box
    } else {
        incr spine_macros
        if {$spine_west eq "" || [$box xMin] < $spine_west} {
            set spine_west [$box xMin]
        }
        if {$spine_east eq "" || [$box xMax] > $spine_east} {
            set spine_east [$box xMax]
        }
    }
}
if {[dict size $partitions] != 4 || $spine_macros == 0} {
    puts "found [dict size $partitions] partition copies with a corner name and $spine_macros spine macros"
    puts "FAIL channels: the floorplan is not the planned one"
    exit 1
}

# CHANNELS
# The spine edge is the outer edge of the top's own macros, which the outer table macros set. Top cells placed in a
# channel do not narrow it.
puts [format "spine macros from %.3f to %.3f um" [expr {$spine_west / $units}] [expr {$spine_east / $units}]]
set channels {}
foreach corner {nw sw} {
    lappend channels "$corner to spine" [expr {$spine_west - [[dict get $partitions $corner] xMax]}]
}
foreach corner {ne se} {
    lappend channels "spine to $corner" [expr {[[dict get $partitions $corner] xMin] - $spine_east}]
}
lappend channels "sw to nw" [expr {[[dict get $partitions nw] yMin] - [[dict get $partitions sw] yMax]}]
lappend channels "se to ne" [expr {[[dict get $partitions ne] yMin] - [[dict get $partitions se] yMax]}]

set widest 0.0
foreach {name width} $channels {
    set microns [expr {$width / $units}]
    set widest [expr {max($widest, $microns)}]
    puts [format "channel %-12s %7.3f um" $name $microns]
    if {$width < 0} {
        puts "  the two boxes overlap"
        incr failures
    } elseif {$microns > $limit} {
        puts [format "  wider than %.0f um" $limit]
        incr failures
    }
}

if {$failures} {
    puts [format "FAIL channels: widest %.3f um (at most %.0f um), %d failures" $widest $limit $failures]
    exit 1
}
puts [format "PASS channels: widest %.3f um (at most %.0f um)" $widest $limit]
