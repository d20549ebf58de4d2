set limit 28.0
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

proc load_block {path} {
    if {![file readable $path]} {
        puts "cannot read $path"
        puts "FAIL SLVT share: no database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Counts one level's own cells. Macros and hardened partitions are left to their own level, and
# physical-only cells (taps, fill, decap) carry no logic, so neither counts.
proc count_cells {block} {
    global physical_types
    set counts [dict create cells 0 slvt 0 physical 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getType] in $physical_types} {
            dict incr counts physical
        } else {
            dict incr counts cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                dict incr counts slvt
            }
        }
    }
    return $counts
}

proc share {slvt cells} {
    if {$cells == 0} {
        return 100.0
    }
    return [expr {100.0 * $slvt / $cells}]
}

set partition [load_block $::env(QUADRANT_ODB)]
set top [load_block $::env(TOP_ODB)]

set copies 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$partition getName]} {
        incr copies
    }
}

# LEVELS
set failures 0
set partition_counts [count_cells $partition]
set top_counts [count_cells $top]
puts "Counted: standard cells with logic. Left out: physical-only cells (LEF class [join $physical_types {, }]), SRAM macros and partition copies."
puts [format "%-10s %8s %8s %8s %10s %8s" level cells SLVT share physical macros]
foreach {level counts} [list [$partition getName] $partition_counts [$top getName] $top_counts] {
    set value [share [dict get $counts slvt] [dict get $counts cells]]
    puts [format "%-10s %8d %8d %7.2f%% %10d %8d" $level [dict get $counts cells] [dict get $counts slvt] $value \
        [dict get $counts physical] [dict get $counts macros]]
    if {[dict get $counts cells] == 0} {
        puts "$level has no standard cells"
        incr failures
    } elseif {$value > $limit} {
        puts [format "%s: %.2f%% SLVT is over %.0f%%" $level $value $limit]
        incr failures
    }
}

# ENGINE
if {$copies != 4} {
    puts "[$top getName] holds $copies copies of [$partition getName], 4 planned"
    incr failures
}
set engine_cells [expr {[dict get $top_counts cells] + $copies * [dict get $partition_counts cells]}]
set engine_slvt [expr {[dict get $top_counts slvt] + $copies * [dict get $partition_counts slvt]}]
set engine [share $engine_slvt $engine_cells]
puts [format "%-10s %8d %8d %7.2f%%   (top and %d partition copies)" engine $engine_cells $engine_slvt $engine $copies]
if {$engine > $limit} {
    puts [format "engine: %.2f%% SLVT is over %.0f%%" $engine $limit]
    incr failures
}

if {$failures} {
    puts [format "FAIL SLVT share %.2f%% of %d cells (partition %.2f%%, top %.2f%%, at most %.0f%%)" $engine $engine_cells \
        [share [dict get $partition_counts slvt] [dict get $partition_counts cells]] \
        [share [dict get $top_counts slvt] [dict get $top_counts cells]] $limit]
    exit 1
}
puts [format "PASS SLVT share %.2f%% of %d cells (partition %.2f%%, top %.2f%%, at most %.0f%%)" $engine $engine_cells \
    [share [dict get $partition_counts slvt] [dict get $partition_counts cells]] \
    [share [dict get $top_counts slvt] [dict get $top_counts cells]] $limit]
