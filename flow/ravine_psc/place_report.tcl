# PLACED TIMING
# Clocks are still ideal. Setup is read at the slow corner and hold at the fast one.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/3_placed_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/3_placed_hold.rpt

proc levels_of {path_end} {
    set levels 0
    set previous ""
    foreach point [get_property $path_end points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && $inst ne $previous} {
            incr levels
            set previous $inst
        }
    }
    return [expr {max($levels - 2, 0)}]
}

# A partition's timing model written before its clock tree carries the unbuilt tree as clock insertion, so paths
# that start or end at a partition are summed apart from the top's own.
proc at_partition {path_end} {
    set ends [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    return [expr {[llength [lsearch -all -glob $ends u_quad_*]] > 0}]
}

set summary [open $reports/3_placed_summary.txt w]
foreach {corner side} {slow max fast min} {
    set worst {all "" own ""}
    set total {all 0.0 own 0.0}
    set failing {all 0 own 0}
    set path_ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1000]
    foreach path_end $path_ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        set groups [expr {[at_partition $path_end] ? {all} : {all own}}]
        foreach group $groups {
            if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            if {$slack < 0} {
                dict set total $group [expr {[dict get $total $group] + $slack}]
                dict incr failing $group
            }
        }
    }
    foreach group {all own} label {"all paths" "paths of the top's own"} {
        puts $summary [format "%s at %s, %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
            $side $corner $label [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
    }
}

# PARTITION BOUNDARY
# Latest arrival at a partition input, and the longest path from a partition output pin to its capture at the top.
set partition_pins [get_pins -of_objects [get_cells u_quad_*]]
set latest 0.0
set latest_path ""
foreach path_end [find_timing_paths -scenes slow -path_delay max -to [get_pins -filter "direction == input" $partition_pins] \
        -group_path_count 2000 -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_path "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
}
puts $summary [format "\nlatest arrival at a partition input: %.1f ps, %s" $latest $latest_path]
set longest 0.0
set longest_path ""
foreach path_end [find_timing_paths -scenes slow -path_delay max -through [get_pins -filter "direction == output" $partition_pins] \
        -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[string match u_quad_* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
            set span [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property $point arrival]}]
            if {$span > $longest} {
                set longest $span
                set longest_path "[get_full_name $pin] to [get_full_name [get_property $path_end endpoint]]"
            }
        }
    }
}
puts $summary [format "longest path from a partition output: %.1f ps, %s" $longest $longest_path]

# WORST SETUP PATHS OF THE TOP'S OWN
puts $summary "\nslack_ps levels startpoint endpoint"
set listed 0
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    if {[at_partition $path_end]} {
        continue
    }
    puts $summary [format "%8.1f %6d %s %s" [sta::time_sta_ui [$path_end slack]] [levels_of $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {[incr listed] == 30} {
        break
    }
}

# CELL COUNT
# The top's own cells, without partitions, SRAMs, taps and fill.
set cells 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[$master isSequential]} {
        incr flops
    }
}
puts $summary "\ncells $cells, of them flops $flops and SLVT $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
close $summary
puts [exec cat $reports/3_placed_summary.txt]
