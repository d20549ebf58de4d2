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

# PORT NET
# The clock port reaches the register tree's root in the middle of the spine over a long wire, which slows every
# branch that the port drives. A buffer at the port takes that wire, so that the branches below are measured as
# they will stay.
set port_buffer [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $register_roots \
    -location $::port_location -buffer_name clkbuf_registers_port -net_name clknet_registers_port]]
set register_roots [get_pins $port_buffer/A]
detailed_placement
estimate_parasitics -placement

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
    set trunk [add_clock_buffer clkbuf_${group}_trunk BUFx16f_ASAP7_75t_L [list $centre_x $centre_y] $trunk_net $leaf_net]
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
    return $root
}

# The pins that a branch's root drives, after the long wire repair, and the route from the port to the first of
# them. The delay buffers go between the root and these pins.
proc root_loads {root} {
    global port_location
    set loads {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    return [list $pins [route_points $port_location [pin_location [lindex $loads 0]]]]
}

# LANES
# The table macros fill the middle of the spine. A branch's delay buffers stand along its route from the port,
# north in a gap between the table macros, where the spine has rows, and then across to its trunk.
set table_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend table_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set ::lanes {}
set table_edges [lsort -real -index 0 $table_edges]
for {set i 1} {$i < [llength $table_edges]} {incr i} {
    set left [lindex $table_edges [expr {$i - 1}] 1]
    set right [lindex $table_edges $i 0]
    if {$right - $left >= 1.0} {
        lappend ::lanes [expr {($left + $right) / 2.0}]
    }
}
if {![llength $::lanes]} {
    utl::error FLW 942 "No gap between the table macros for the clock delay buffers."
}
utl::info FLW 943 "Delay buffer lanes at x = [join [lmap x $::lanes {format %.1f $x}] {, }] um."

proc route_points {from to} {
    set lane [lindex $::lanes 0]
    foreach x $::lanes {
        if {abs($x - [lindex $to 0]) < abs($lane - [lindex $to 0])} {
            set lane $x
        }
    }
    return [list $from [list $lane [lindex $from 1]] [list $lane [lindex $to 1]] $to]
}

proc route_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc route_point {points distance} {
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $segment || $i == [llength $points] - 1} {
            set fraction [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set distance [expr {$distance - $segment}]
    }
}

# DELAY BUFFERS
# Delay buffers go ahead of the given input pins one at a time. Along a route they are spread evenly after each
# step, so that no group of them gathers at the port. A buffer is added while the next one, at the last step's
# delay, would bring the pins' mean arrival nearer to the targets at both corners: the worse of the two errors
# decides. A buffer takes about 25 ps at the slow corner and 16 ps at the fast one, which serve as the first
# step's estimate. Returns the arrivals at both corners and the number of buffers.
set ::delay_cell BUFx4_ASAP7_75t_L
set ::maximum_delay_cells 40
proc spread {cells points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [route_length $points]
    set count [llength $cells]
    set index 0
    foreach cell $cells {
        incr index
        lassign [route_point $points [expr {$length * $index / ($count + 1.0)}]] x y
        set inst [[ord::get_db_block] findInst $cell]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}

proc corner_error {arrival_slow arrival_fast target_slow target_fast} {
    set error [expr {abs($arrival_slow - $target_slow)}]
    if {$target_fast ne ""} {
        set error [expr {max($error, abs($arrival_fast - $target_fast))}]
    }
    return $error
}

proc delay_to_target {name load_pins pins target_slow target_fast points} {
    global delay_cell maximum_delay_cells port_location
    set cells {}
    set slow [mean_arrival $pins slow]
    set fast [mean_arrival $pins fast]
    set step_slow 25.0
    set step_fast 16.0
    utl::info FLW 947 [format "The %s start at %.1f ps at the slow corner against %.1f, %.1f ps at the fast corner against %s." \
        $name $slow $target_slow $fast [expr {$target_fast eq "" ? "none" : [format %.1f $target_fast]}]]
    while {[llength $cells] < $maximum_delay_cells} {
        set error [corner_error $slow $fast $target_slow $target_fast]
        set next [corner_error [expr {$slow + $step_slow}] [expr {$fast + $step_fast}] $target_slow $target_fast]
        if {$next >= $error} {
            break
        }
        set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
            -location $port_location -buffer_name delaybuf_${name} -net_name clknet_${name}_delay]]
        set cells [linsert $cells 0 $buffer]
        set load_pins [get_pins $buffer/A]
        if {[llength $points] > 1} {
            spread $cells $points
        } elseif {[llength $points] == 1} {
            [[ord::get_db_block] findInst $buffer] setLocation {*}[lmap value [lindex $points 0] {
                expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}}]
        }
        detailed_placement
        estimate_parasitics -placement
        set previous_slow $slow
        set previous_fast $fast
        set slow [mean_arrival $pins slow]
        set fast [mean_arrival $pins fast]
        set step_slow [expr {$slow - $previous_slow}]
        set step_fast [expr {$fast - $previous_fast}]
        utl::info FLW 940 [format "Delay buffer %d ahead of the %s: %.1f ps at the slow corner against %.1f, %.1f ps at the fast corner against %s." \
            [llength $cells] $name $slow $target_slow $fast [expr {$target_fast eq "" ? "none" : [format %.1f $target_fast]}]]
    }
    return [list $slow $fast [llength $cells] $cells]
}

proc clock_pins {iterms} {
    return [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/clk"}]
}

# BARE BRANCHES
# The leaf buffers at the macro pins are legalized before any arrival is read, since the pins lie on the macros'
# edges. A group's delay buffers take its trunk's input off the root's net, so each step reads the arrivals again.
set trunks {}
foreach group {partitions tables buffers} {
    dict set trunks $group [build_branch $group [dict get $groups $group]]
}
set fast_insertion [model_insertion $::env(TOP_VIEWS_DIR)/psc_quadrant_fast.lib]
set partition_fast_insertion [expr {([dict get $fast_insertion min] + [dict get $fast_insertion max]) / 2.0}]
set partition_pins [clock_pins [dict get $groups partitions]]
# REGISTER TREE DELAY
# Where the latest partition's registers come after the register tree's mean, delay buffers between the port and
# the register tree's root bring the top's registers to them. The top's port budgets then count from about the
# mean arrival of every register of the engine.
set latest [lindex [lsort -real -decreasing -index 1 [lmap pin $partition_pins {list $pin [clock_arrival $pin slow]}]] 0 0]
lassign [delay_to_target registers $register_roots $register_pins \
    [expr {[clock_arrival $latest slow] + $partition_insertion}] \
    [expr {[clock_arrival $latest fast] + $partition_fast_insertion}] ""] \
    register_arrival register_fast register_delays register_cells
utl::info FLW 939 [format "Register tree delayed by %d buffers to %.1f ps at the slow corner." $register_delays $register_arrival]

# PARTITION LEAVES
# The trunk cannot stand at the centre of the four pins, which lies on a table macro, so the partitions differ.
# Each partition gets delay buffers of its own at the input of its leaf buffer, beside its pin, and is aimed at
# the top's registers at both corners. The wire to the partitions and the register tree's cells scale
# differently between the corners, so the worse of the two errors decides.
dict set targets partitions [expr {$register_arrival - $partition_insertion}]
set partition_target_fast [expr {$register_fast - $partition_fast_insertion}]
set index 0
foreach iterm [dict get $groups partitions] {
    set leaf [$block findInst clkbuf_partitions_$index]
    set name [[$iterm getInst] getName]
    set pins [clock_pins [list $iterm]]
    lassign [delay_to_target $name [get_pins [$leaf getName]/A] $pins [dict get $targets partitions] \
        $partition_target_fast [list [pin_location [$leaf findITerm A]]]] arrival arrival_fast count cells
    dict set leaf_cells $name $cells
    dict set leaf_pins $name $pins
    incr index
}

# BALANCE TRIM
# A delay buffer is a step of about 25 ps, so a partition can end up to half a step from the registers. The last
# delay buffer of each partition's leaf takes the buffer size that brings it nearest at both corners. Where a
# partition has none, the register tree's last delay buffer is sized against the latest partition.
proc balance_error {pins reference_pin} {
    lassign $::balance partition_insertion partition_fast_insertion offset_slow offset_fast
    set slow [expr {[mean_arrival $pins slow] + $partition_insertion - [clock_arrival $reference_pin slow] - $offset_slow}]
    set fast [expr {[mean_arrival $pins fast] + $partition_fast_insertion - [clock_arrival $reference_pin fast] - $offset_fast}]
    return [expr {max(abs($slow), abs($fast))}]
}
proc trim {cell pins reference_pin} {
    set inst [[ord::get_db_block] findInst $cell]
    set best [[$inst getMaster] getName]
    set best_error [balance_error $pins $reference_pin]
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [balance_error $pins $reference_pin]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    utl::info FLW 944 [format "Delay buffer %s sized to %s: %.1f ps from the registers at the worse corner." \
        $cell $best [balance_error $pins $reference_pin]]
}
# Every register of the top shifts alike when a delay buffer ahead of the register tree changes, so one register
# stands for their mean while the sizes are tried.
set probe [lindex $register_pins 0]
set ::balance [list $partition_insertion $partition_fast_insertion \
    [expr {$register_arrival - [clock_arrival $probe slow]}] [expr {$register_fast - [clock_arrival $probe fast]}]]
set bare_pins {}
dict for {name cells} $leaf_cells {
    if {![llength $cells]} {
        lappend bare_pins {*}[dict get $leaf_pins $name]
    }
}
if {[llength $bare_pins] && [llength $register_cells]} {
    trim [lindex $register_cells 0] $bare_pins $probe
}
dict for {name cells} $leaf_cells {
    if {[llength $cells]} {
        trim [lindex $cells 0] [dict get $leaf_pins $name] $probe
    }
}
detailed_placement
estimate_parasitics -placement
set register_arrival [mean_arrival $register_pins slow]
dict set branches partitions [list [dict get $targets partitions] [mean_arrival $partition_pins slow] \
    [llength [concat {*}[dict values $leaf_cells]]]]

# SRAM DELAYS
# Each SRAM is clocked ahead of the registers that drive its inputs, so that its 50 ps input hold is met by the
# tree rather than by buffers in the walker channels, and the read path gains the same lead. The branch aims
# 60 ps ahead of the drivers' mean and at least 30 ps ahead of the earliest driver, since the BIST address
# registers sit on an early leaf and reach the table pins through two gates only.
set sram_lead 60.0
set sram_earliest_lead 30.0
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
    set earliest [tcl::mathfunc::min {*}[lmap pin $drivers {clock_arrival $pin slow}]]
    dict set targets $group [expr {min([mean_arrival $drivers slow] - $sram_lead, $earliest - $sram_earliest_lead)}]
    lassign [root_loads [dict get $trunks $group]] trunk_input points
    lassign [delay_to_target $group $trunk_input [clock_pins [dict get $groups $group]] \
        [dict get $targets $group] "" $points] arrival arrival_fast delay_cells cells
    dict set branches $group [list [dict get $targets $group] $arrival $delay_cells]
}

# PORT REGISTERS
# Registers that an AXI port reaches directly or through buffers, for the report of their spread.
proc through_buffers {net direction} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "in" && [$iterm isInputSignal]} {
            if {[$master isSequential]} {
                lappend found [$inst getName]
            } elseif {[string match BUF* [$master getName]]} {
                lappend found {*}[through_buffers [[$inst findITerm Y] getNet] in]
            }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            if {[$master isSequential]} {
                lappend found [$inst getName]
            } elseif {[string match BUF* [$master getName]]} {
                lappend found {*}[through_buffers [[$inst findITerm A] getNet] out]
            }
        }
    }
    return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match {[sm]_axis_*} [$bterm getName]]} {
        continue
    }
    lappend port_registers {*}[through_buffers $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
}
set port_register_pins {}
foreach name [lsort -unique $port_registers] {
    set pin [sta::find_pin $name/CLK]
    if {$pin ni {"" NULL} && [clock_arrival $pin slow] ne ""} {
        lappend port_register_pins $pin
    }
}

# ARRIVALS
estimate_parasitics -placement
set register_arrival [mean_arrival $register_pins slow]
set register_fast [mean_arrival $register_pins fast]
set report [open $::env(REPORTS_DIR)/4_clock_arrivals.txt w]
puts $report [format "%-12s %6s %10s %10s %10s %10s %7s" group pins target_ss arrival_ss arrival_ff lead_ff delays]
puts $report [format "%-12s %6d %10s %10.1f %10.1f %10s %7d" registers [llength $register_pins] - $register_arrival \
    $register_fast - $register_delays]
foreach group {tables buffers partitions} {
    lassign [dict get $branches $group] target arrival delay_cells
    set pins [clock_pins [dict get $groups $group]]
    set fast [mean_arrival $pins fast]
    puts $report [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f %7d" $group [llength $pins] $target \
        [mean_arrival $pins slow] $fast [expr {$register_fast - $fast}] $delay_cells]
}
puts $report ""
puts $report "Partition registers against the top's register mean, model insertion midway, ps:"
foreach pin $partition_pins {
    puts $report [format "%-12s %+8.1f at the slow corner %+8.1f at the fast corner" [get_full_name $pin] \
        [expr {[clock_arrival $pin slow] + $partition_insertion - $register_arrival}] \
        [expr {[clock_arrival $pin fast] + $partition_fast_insertion - $register_fast}]]
}
puts $report ""
puts $report "Port registers against the top's register mean, ps:"
foreach scene {slow fast} {
    set reference [expr {$scene eq "slow" ? $register_arrival : $register_fast}]
    set offsets [lmap pin $port_register_pins {expr {[clock_arrival $pin $scene] - $reference}}]
    puts $report [format "%-5s %4d registers, earliest %+.1f, latest %+.1f" $scene [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts $report ""
foreach iterm [concat {*}[dict values $groups]] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
    puts $report [format "%-44s %10.1f %10.1f" [get_full_name $pin] [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts $report [format "partition model insertion at the slow corner: min %.1f ps, max %.1f ps" \
    [dict get $insertion min] [dict get $insertion max]]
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
