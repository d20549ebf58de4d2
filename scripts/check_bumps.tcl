proc fail {message} {
    global failures
    puts "  $message"
    incr failures
}

foreach variable {TOP_ODB TOP_BUMPS} {
    if {![file readable $::env($variable)]} {
        puts "cannot read $::env($variable)"
        puts "FAIL bumps: missing input"
        exit 1
    }
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0

# BUMP GRID
# Bumps stand on a 50 um grid from (25, 25) um over the whole die, VDD where the column and row indices add to an
# even number and VSS where odd.
set pitch 50.0
set first 25.0
set bumps {}
for {set column 0} {$first + $pitch * $column <= [$die xMax] / $units} {incr column} {
    for {set row 0} {$first + $pitch * $row <= [$die yMax] / $units} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        lappend bumps [list $column $row [expr {$first + $pitch * $column}] [expr {$first + $pitch * $row}] $net_name]
    }
}
puts [format "die %.3f by %.3f um, %d bump sites" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] [llength $bumps]]

# SOURCES
# The file holds a [power] table with one line of points per supply net. Any other line is an error, so that a
# source can't hide in a form that this reader skips.
set file [open $::env(TOP_BUMPS) r]
set lines [split [read $file] "\n"]
close $file
set sources {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} continue
    if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net_name body]} {
        fail "line $number of $::env(TOP_BUMPS) is not a list of sources: [string range $line 0 60]"
        continue
    }
    set rest [string trim $body]
    while {$rest ne ""} {
        if {![regexp {^\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]\s*,?\s*(.*)$} $rest -> layer x y rest]} {
            fail "line $number: cannot read the point at [string range $rest 0 40]"
            break
        }
        lappend sources [list $net_name $layer $x $y]
    }
}

# POINTS ON BUMPS
# Every point lies under the 16 um pad of a bump of its own net on M9, and every bump feeds at least one point.
set pad_half 8.0
set fed {}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}
foreach source $sources {
    lassign $source net_name layer x y
    if {$net_name ni $supply_nets} {
        fail "a source names $net_name, which is no supply net of [$block getName]"
        continue
    }
    if {$layer ne "M9"} {
        fail "$net_name source at ($x, $y) um is on $layer, not on M9"
    }
    set found ""
    foreach bump $bumps {
        lassign $bump column row bump_x bump_y bump_net
        if {abs($x - $bump_x) <= $pad_half && abs($y - $bump_y) <= $pad_half} {
            set found $bump
            break
        }
    }
    if {$found eq ""} {
        fail "$net_name source at ($x, $y) um lies under no bump pad"
    } elseif {[lindex $found 4] ne $net_name} {
        fail "$net_name source at ($x, $y) um lies under the [lindex $found 4] bump ([lindex $found 0], [lindex $found 1])"
    } else {
        dict incr fed "[lindex $found 0],[lindex $found 1]"
    }
}
set unfed 0
foreach bump $bumps {
    lassign $bump column row bump_x bump_y bump_net
    if {![dict exists $fed $column,$row]} {
        incr unfed
        fail "bump ($column, $row) at ($bump_x, $bump_y) um feeds no $bump_net source"
    }
}
foreach net_name $supply_nets {
    if {[lsearch -index 0 $sources $net_name] < 0} {
        fail "$net_name has no source"
    }
}
puts "[llength $sources] source points on [dict size $fed] of [llength $bumps] bumps"

# NO OTHER FEED
# A supply pin of the block must be centred on M9 under a bump pad of its own net (16 um square). Any other pin would be
# a feed point beside the bumps.
foreach net_name $supply_nets {
    set stray {}
    set pad_pins 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set on_pad 0
                foreach bump $bumps {
                    lassign $bump column row bump_x bump_y bump_net
                    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                    if {$layer eq "M9" && $bump_net eq $net_name
                        && abs($centre_x - $bump_x) <= 8.0 && abs($centre_y - $bump_y) <= 8.0} {
                        set on_pad 1
                        break
                    }
                }
                if {$on_pad} {
                    incr pad_pins
                } else {
                    dict incr stray $layer
                }
            }
        }
    }
    if {[dict size $stray]} {
        fail "$net_name has block pins off its bump pads, feeds beside the bumps: [join [lmap {layer count} $stray {list $count on $layer}] {, }]"
    }
    puts "$net_name: $pad_pins pin shapes on its bump pads"
}

if {$failures} {
    puts "FAIL bumps: $failures faults, [llength $sources] sources on [dict size $fed] of [llength $bumps] bumps"
    exit 1
}
puts "PASS bumps: [llength $sources] sources on all [llength $bumps] bumps, no other feed"
