# ROUTED ECO
# The last slew and port-register skew misses of the routed top are mended by swapping cells for their SLVT twins.
# A twin has the same outline and pins, so placement and wires stay as they are.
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

proc twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        return ""
    }
    return [[ord::get_db] findMaster $faster]
}

proc swap {inst reason} {
    set faster [twin $inst]
    if {$faster eq "" || $faster eq "NULL"} {
        puts "ECO: [$inst getName] ([[$inst getMaster] getName]) has no SLVT twin, $reason"
        return 0
    }
    puts "ECO: [$inst getName] [[$inst getMaster] getName] to [$faster getName], $reason"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$faster getName]] 0]
    return 1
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

foreach corner $::env(CORNERS) {
    set leaves {}
    foreach {name offset} [late_port_registers $corner [expr {0.9 * $limit}]] {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
    foreach leaf [dict keys $leaves] {
        incr swapped [swap [$block findInst $leaf] "late port registers at $corner"]
    }
}

# AFTER THE SWAPS
foreach corner $::env(CORNERS) {
    late_port_registers $corner $limit
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
utl::info FLW 971 "Routed ECO: $swapped cells swapped for their SLVT twins."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
