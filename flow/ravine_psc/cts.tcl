set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Midway between the early and the late arrival of the rising clk edge at a pin, in ps, for one scene.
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
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} {
            utl::error FLW 931 "No propagated clk reaches [get_full_name $pin] in scene $scene."
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

# REGISTER TREE
# The mean arrival at the top's own registers on clk, at the slow corner, is the reference for every macro below.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    if {[clock_arrival $pin slow] ne ""} {
        lappend register_pins $pin
    }
}
set register_arrival [mean_arrival $register_pins slow]
utl::info FLW 932 [format "Mean clock arrival at %d registers: %.1f ps at the slow corner." [llength $register_pins] $register_arrival]

# MACRO GROUPS
# The macro clock pins that the tree preparation took off the clock net, by group.
set groups {tables {} buffers {} partitions {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
        continue
    }
    switch $master {
        fakeram7_2048x39 { dict lappend groups tables $pin }
        fakeram7_256x32 { dict lappend groups buffers $pin }
        psc_quadrant { dict lappend groups partitions $pin }
        default { utl::error FLW 933 "Unexpected unclocked macro [$inst getName] ($master)." }
    }
}
foreach {group count} {tables 4 buffers 2 partitions 4} {
    if {[llength [dict get $groups $group]] != $count} {
        utl::error FLW 934 "Expected $count unclocked clock pins of the $group, found [llength [dict get $groups $group]]."
    }
}

# PARTITION INSERTION
# The partition's timing model carries its internal clock tree as min and max clock tree path arcs on its clk
# pin. We aim its registers, midway between the two, at the top's mean arrival.
proc model_insertion {lib_file} {
    set channel [open $lib_file]
    set insertion {}
    set clock_pin 0
    set type ""
    set arc ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?clk"?\)} $line]} {
            set clock_pin 1
        } elseif {$clock_pin && [regexp {^\s*(pin|bus)\(} $line]} {
            break
        } elseif {$clock_pin} {
            regexp {timing_type : (min|max)_clock_tree_path} $line -> type
            regexp {^\s*(cell_rise|cell_fall)} $line -> arc
            if {$type ne "" && $arc eq "cell_rise" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
                dict set insertion $type $value
                set type ""
            }
        }
    }
    close $channel
    foreach type {min max} {
        if {![dict exists $insertion $type]} {
            utl::error FLW 936 "No ${type}_clock_tree_path rise arc on clk in $lib_file."
        }
    }
    return $insertion
}
set insertion [model_insertion $::env(TOP_VIEWS_DIR)/psc_quadrant_slow.lib]
set partition_insertion [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
utl::info FLW 937 [format "Partition model insertion at the slow corner: min %.1f ps, max %.1f ps." \
    [dict get $insertion min] [dict get $insertion max]]

# MACRO BRANCHES
# Each group gets a branch of its own from the clock port: a root buffer at the port, a trunk buffer at the
# centre of the group's pins and a leaf buffer at each pin.
proc add_clock_buffer {name master location input_net output_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

set ::port_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set ::port_location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) + 2.0}]]
set register_roots [lmap iterm [$::port_net getITerms] {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]

proc build_branch {group iterms} {
    global port_net port_location
    set centre_x 0.0
    set centre_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set centre_x [expr {$centre_x + $x / [llength $iterms]}]
        set centre_y [expr {$centre_y + $y / [llength $iterms]}]
    }
    set trunk_net [clock_net clknet_${group}_trunk]
    set leaf_net [clock_net clknet_${group}_leaves]
    set root [add_clock_buffer clkbuf_${group}_root BUFx24_ASAP7_75t_L $port_location $port_net $trunk_net]
    add_clock_buffer clkbuf_${group}_trunk BUFx16f_ASAP7_75t_L [list $centre_x $centre_y] $trunk_net $leaf_net
    set index 0
    foreach iterm $iterms {
        set pin_net [clock_net clknet_${group}_$index]
        add_clock_buffer clkbuf_${group}_$index BUFx16f_ASAP7_75t_L [pin_location $iterm] $leaf_net $pin_net
        $iterm connect $pin_net
        incr index
    }
    detailed_placement
    estimate_parasitics -placement
    repair_clock_nets
    detailed_placement
    estimate_parasitics -placement
    return [get_pins [$root getName]/A]
}

# Delay buffers go ahead of the given input pins, one at a time, while another buffer would bring the pins' mean
# arrival nearer to the target. A buffer at the port takes about 25 ps at the slow corner, which serves as the first
# step's estimate. Returns the arrival and the number of buffers.
set ::delay_cell BUFx4_ASAP7_75t_L
set ::maximum_delay_cells 40
proc delay_to_target {name load_pins pins target} {
    global delay_cell maximum_delay_cells port_location
    set delay_cells 0
    set arrival [mean_arrival $pins slow]
    set step 25.0
    while {$arrival + $step / 2.0 < $target && $delay_cells < $maximum_delay_cells} {
        incr delay_cells
        set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
            -location $port_location -buffer_name delaybuf_${name} -net_name clknet_${name}_delay]]
        set load_pins [get_pins $buffer/A]
        detailed_placement
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_arrival $pins slow]
        set step [expr {$arrival - $previous}]
        utl::info FLW 940 [format "Delay buffer %d ahead of the %s: %.1f ps, %.1f ps against a target of %.1f ps." \
            $delay_cells $name $step $arrival $target]
    }
    return [list $arrival $delay_cells]
}

proc clock_pins {iterms} {
    return [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/clk"}]
}

# BARE BRANCHES
# The leaf buffers at the macro pins are legalized before any arrival is read, since the pins lie on the macros'
# edges. A group's first delay buffer below takes a BUFx24 input off the port's net and makes every branch earlier,
# so each step reads the arrivals again.
set roots {}
foreach group {partitions tables buffers} {
    dict set roots $group [build_branch $group [dict get $groups $group]]
}
set partition_pins [clock_pins [dict get $groups partitions]]
set partition_arrival [mean_arrival $partition_pins slow]
utl::info FLW 941 [format "Bare partition branch: %.1f ps, registers %.1f ps at the slow corner." \
    $partition_arrival [mean_arrival $register_pins slow]]

# REGISTER TREE DELAY
# Where the partitions' bare branch reaches their registers later than the register tree's mean, delay buffers
# between the port and the register tree's root bring the top's registers to the partitions' registers. The top's
# port budgets then count from about the mean arrival of every register of the engine.
lassign [delay_to_target registers $register_roots $register_pins [expr {$partition_arrival + $partition_insertion}]] \
    register_arrival register_delays
utl::info FLW 939 [format "Register tree delayed by %d buffers to %.1f ps at the slow corner." $register_delays $register_arrival]

# PARTITION DELAY
dict set targets partitions [expr {$register_arrival - $partition_insertion}]
lassign [delay_to_target partitions [dict get $roots partitions] $partition_pins [dict get $targets partitions]] \
    arrival delay_cells
dict set branches partitions [list [dict get $targets partitions] $arrival $delay_cells]

# SRAM DELAYS
# Each SRAM is clocked earlier than the registers that drive its inputs, so that its 50 ps input hold is met
# by the tree rather than by buffers in the walker channels. The read path gains the same lead.
set sram_lead 60.0
proc driving_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [sta::find_pin "[$inst getName]/CLK"]]
    }
    set found {}
    if {$depth > 0} {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[driving_registers $input [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
proc input_register_pins {clock_iterms} {
    set found {}
    foreach clock_iterm $clock_iterms {
        foreach iterm [[$clock_iterm getInst] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $clock_iterm} {
                lappend found {*}[driving_registers $iterm 3]
            }
        }
    }
    return [lsort -unique $found]
}
foreach group {tables buffers} {
    set drivers [input_register_pins [dict get $groups $group]]
    dict set targets $group [expr {[mean_arrival $drivers slow] - $sram_lead}]
    lassign [delay_to_target $group [dict get $roots $group] [clock_pins [dict get $groups $group]] \
        [dict get $targets $group]] arrival delay_cells
    dict set branches $group [list [dict get $targets $group] $arrival $delay_cells]
}

# ARRIVALS
estimate_parasitics -placement
set register_fast [mean_arrival $register_pins fast]
set report [open $::env(REPORTS_DIR)/4_clock_arrivals.txt w]
puts $report [format "%-12s %6s %10s %10s %10s %10s %7s" group pins target_ss arrival_ss arrival_ff lead_ff delays]
puts $report [format "%-12s %6d %10s %10.1f %10.1f %10s %7d" registers [llength $register_pins] - $register_arrival \
    $register_fast - $register_delays]
foreach group {tables buffers partitions} {
    lassign [dict get $branches $group] target arrival delay_cells
    set pins [lmap iterm [dict get $groups $group] {sta::find_pin "[[$iterm getInst] getName]/clk"}]
    set fast [mean_arrival $pins fast]
    puts $report [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f %7d" $group [llength $pins] $target \
        [mean_arrival $pins slow] $fast [expr {$register_fast - $fast}] $delay_cells]
}
foreach iterm [concat {*}[dict values $groups]] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
    puts $report [format "%-44s %10.1f %10.1f" [get_full_name $pin] [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts $report [format "partition model insertion at the slow corner: min %.1f ps, max %.1f ps" \
    [dict get $insertion min] [dict get $insertion max]]
set fast_insertion [model_insertion $::env(TOP_VIEWS_DIR)/psc_quadrant_fast.lib]
puts $report [format "partition model insertion at the fast corner: min %.1f ps, max %.1f ps" \
    [dict get $fast_insertion min] [dict get $fast_insertion max]]
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_arrivals.txt]

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HELD PORTS
foreach {port value} $::env(REPAIR_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}
repair_design_helper
foreach {port value} $::env(REPAIR_FREE_PORTS) {
    set_case_analysis $value [get_ports $port]
}

# TIMING REPAIR
# The platform bars its HB delay cells with every other xp cell. Hold repair takes them back.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK GATE ENABLES
# A gate sits ahead of its branch, so its clock pin is reached earlier than the registers that drive its enable.
estimate_parasitics -placement
set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set path_end [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max -scenes slow]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [$inst getName] \
        [get_full_name [get_property $path_end startpoint]] [clock_arrival [sta::find_pin [$inst getName]/CLK] slow]]
}
set report [open $::env(REPORTS_DIR)/4_clock_gate_enables.txt w]
puts $report [format "%8s %8s %-56s %s" slack_ps clock_ps gate startpoint]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack gate start arrival
    puts $report [format "%8.1f %8.1f %-56s %s" $slack $arrival [string map {\\ {}} $gate] $start]
}
close $report
utl::info FLW 938 [format "Worst clock gate enable setup slack at the slow corner: %.1f ps over %d gates." \
    [lindex [lsort -real -index 0 $rows] 0 0] [llength $rows]]
