# ROUTED ECO
# The last slew, port-register skew, setup and hold misses of the routed top are mended by swapping cells between
# their LVT and SLVT twins. A twin has the same outline and pins, so placement and wires stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# PARASITICS
# Extraction drops the router's patches, so it runs on a copy in a session of its own.
set copy $::env(RESULTS_DIR)/5_4_eco_extract
write_db $copy.odb
exec env EXTRACT_ODB=$copy.odb EXTRACT_SPEF=$copy.spef \
    openroad -no_init -exit $::env(TOP_COMMON_DIR)/extract.tcl >& $copy.log
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $copy.spef
}
set_propagated_clock [all_clocks]

proc twin {inst from to} {
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" other]} {
        return ""
    }
    return [[ord::get_db] findMaster $other]
}

proc swap {inst reason {from L} {to SL}} {
    set other [twin $inst $from $to]
    if {$other eq "" || $other eq "NULL"} {
        puts "ECO: [$inst getName] ([[$inst getMaster] getName]) has no $to twin, $reason"
        return 0
    }
    puts "ECO: [$inst getName] [[$inst getMaster] getName] to [$other getName], $reason"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$other getName]] 0]
    return 1
}

proc unswap {inst from to} {
    set other [twin $inst $to $from]
    puts "ECO: [$inst getName] back to [$other getName]"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$other getName]] 0]
}

# Worst slack of one check over the whole design at one corner, in ps
proc worst {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
    return [tcl::mathfunc::min {*}$slacks]
}

# Midway between the early and the late arrival of the rising clk edge at a pin, in seconds, for one scene
proc clock_arrival {pin scene} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_scene] && $path_scene eq $scene} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# SLEW
# Each pin over its slew limit gets a faster driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set lines [split [sta::redirect_string_end] "\n"]
set swapped 0
foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        incr swapped [swap $inst "slew at $name"]
    }
}

# PORT REGISTERS
# The registers on port paths must reach within 5% of the period of the mean clock arrival of all registers, at
# every corner. A late group gets a faster leaf buffer, which pulls its whole group earlier.
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set limit [expr {0.05 * $period}]
set ports {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
    lappend ports [get_cells -of_objects [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
    lappend ports [get_cells -of_objects [get_property $path_end startpoint]]
}
set port_pins {}
foreach cell $ports {
    if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $cell]/CLK 1
    }
}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
        lappend register_pins $pin
    }
}

# Port registers beyond the margin from the mean at a corner, as name and offset pairs
proc late_port_registers {corner margin} {
    set sum 0.0
    set count 0
    foreach pin $::register_pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set late {}
    set worst 0.0
    foreach name [dict keys $::port_pins] {
        set arrival [clock_arrival [get_pins $name] $corner]
        if {$arrival eq ""} {
            continue
        }
        set offset [expr {$arrival - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {$offset > $margin} {
            lappend late $name $offset
        }
    }
    puts [format "ECO: %d port registers at %s, %.1f ps from the mean of %d registers at worst" \
        [dict size $::port_pins] $corner [expr {1e12 * $worst}] $count]
    return $late
}

# A faster leaf makes its registers earlier at every corner, which costs the input paths that end on them setup at
# the slow corner. A swap that takes the worst setup slack below zero is undone.
set setup_floor [expr {min([worst max slow], 0.0)}]
foreach corner $::env(CORNERS) {
    set leaves {}
    foreach {name offset} [late_port_registers $corner [expr {0.9 * $limit}]] {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
    foreach leaf [dict keys $leaves] {
        set inst [$block findInst $leaf]
        if {![swap $inst "late port registers at $corner"]} {
            continue
        }
        if {[worst max slow] < $setup_floor} {
            unswap $inst L SL
        } else {
            incr swapped
        }
    }
}

# DATA PATHS
# The data cells of a path, from its end back to the launching register, without the clock network
proc data_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            break
        }
        lappend cells $inst
    }
    return $cells
}

# Worst slack of one check at one endpoint and corner, in ps. Path ends do not outlive a swap, so each query is new.
proc endpoint_slack {endpoint delay scene} {
    set ends [find_timing_paths -to $endpoint -path_delay $delay -scenes $scene]
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The swaps below aim at 2 ps of slack, since the sign-off's extraction of the same wires can differ by a little.
set ::target 2.0
proc failing_endpoints {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -slack_max $::target -group_path_count 100 \
        -endpoint_path_count 1]
    return [lmap end $ends {$end pin}]
}

# The clock cells that drive an endpoint's cell, from its leaf buffer up through at most four more levels
proc clock_branch {endpoint} {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    set branch {}
    foreach level {0 1 2 3 4} {
        set driver ""
        foreach name {CLK clk A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
                set driver [[[$iterm getNet] getFirstOutput] getInst]
                break
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            break
        }
        lappend branch $driver
        set inst $driver
    }
    return $branch
}

# Sum of what the endpoints below the target lack at the fast corner, in ps
proc hold_shortfall {} {
    set total 0.0
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $::target -group_path_count 1000 \
            -endpoint_path_count 1] {
        set total [expr {$total + $::target - [sta::time_sta_ui [$end slack]]}]
    }
    return $total
}

# HOLD
# A path that misses hold at the fast corner gets the LVT twins of its SLVT data cells, one at a time, and then
# faster clock buffers on its capturing cell's branch, from the leaf up, while the worst setup slack at the slow
# corner stays at least where it was or at zero.
# A faster clock buffer also launches its own registers earlier, which takes hold from the paths that start there. A
# swap that leaves the hold shortfall of the design larger is undone.
puts [format "ECO: worst hold %.1f ps at fast, shortfall %.1f ps before the swaps" [worst min fast] [hold_shortfall]]
set setup_floor [expr {min([worst max slow], 0.0)}]
foreach endpoint [failing_endpoints min fast] {
    set cells [data_cells [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0]]
    foreach inst [concat $cells [clock_branch $endpoint]] {
        if {[endpoint_slack $endpoint min fast] >= $::target} {
            break
        }
        if {[lsearch -exact $cells $inst] >= 0} {
            lassign {SL L} from to
        } else {
            lassign {L SL} from to
        }
        if {![string match *_$from [[$inst getMaster] getName]]} {
            continue
        }
        set shortfall [hold_shortfall]
        if {![swap $inst "hold at [get_full_name $endpoint]" $from $to]} {
            continue
        }
        if {[worst max slow] < $setup_floor || [hold_shortfall] > $shortfall} {
            unswap $inst $from $to
        } else {
            incr swapped
        }
    }
}

# SETUP
# A path that misses setup at the slow corner gets the SLVT twins of its LVT data cells, one at a time, while the
# worst hold slack at the fast corner stays at least where it was or at zero.
set hold_floor [expr {min([worst min fast], 0.0)}]
foreach endpoint [failing_endpoints max slow] {
    set cells [data_cells [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]]
    foreach inst $cells {
        if {[endpoint_slack $endpoint max slow] >= $::target} {
            break
        }
        if {![string match *_L [[$inst getMaster] getName]]} {
            continue
        }
        swap $inst "setup at [get_full_name $endpoint]"
        if {[worst min fast] < $hold_floor} {
            unswap $inst L SL
        } else {
            incr swapped
        }
    }
}

# AFTER THE SWAPS
foreach corner $::env(CORNERS) {
    late_port_registers $corner $limit
}
report_check_types -max_slew -max_capacitance -violators
puts [format "ECO: worst setup %.1f ps at slow, worst hold %.1f ps at fast" [worst max slow] [worst min fast]]
utl::info FLW 971 "Routed ECO: $swapped cells swapped for their Vt twins."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
