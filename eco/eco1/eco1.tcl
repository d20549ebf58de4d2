set eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design release_final.odb release_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Wire signatures of the start, to count the nets whose routing the ECO changes
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_wires [$net getName] [wire_signature $net]
    }
}
set start_instances {}
foreach inst [$block getInsts] {
    dict set start_instances [$inst getName] 1
}

# Routing must know of every change from here on.
global_route -start_incremental

# EDIT HELPERS
# Every pin that changes its net goes through attach, which keeps the nets whose pins changed, all of them and
# those not routed again yet.
set touched {}
set rerouted_for {}
set pending {}
proc touch {net} {
    dict set ::touched [$net getName] 1
    dict set ::pending [$net getName] 1
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Nets that carry the signal of a net through buffers, the net itself first
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend tree $output
                }
            }
        }
    }
    return $tree
}

# The net among nets whose driving cell lies nearest to an instance
proc nearest_net {nets inst} {
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set length [distance [center [$driver getInst]] [center $inst]]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

# REGISTERS
# Synthesis names each register after its RTL signal with the type of its flop appended, as in
# u_apb_regs.enable$_SDFFE_PN0P_. The ECO finds its connection points by the RTL name alone.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_[A-Z0-9_]+_$} $name {} name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 981 "Register $name is not in the start netlist."
    }
    return [dict get $::registers $name]
}

# CONNECTION POINTS
# Each input of the new logic taps a register's QN or the net that feeds a register's D pin. Each output takes
# over D pins. The register beside each tap is where its logic should be placed. Synthesis mapped every flop to
# DFFHQN with D = next state and QN = its complement, and the scan swap kept both nets, so the delta netlist takes
# each register output inverted and each D net as the true next state.
set taps {}
set anchors {}
set outputs {}

proc tap_output {port name} {
    set inst [register $name]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 982 "Register $name drives no net."
    }
    dict set ::taps $port $net
    dict set ::anchors $port [list $inst]
}

# The D pins of the registers get a new net, and the net that fed them becomes an input of the new logic. Where
# repair buffered that net for some of the registers, its source before the buffers is taken.
proc buffer_source {net} {
    while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $net
}

proc tap_next_state {old new names} {
    set pins [lmap name $names {[register $name] findITerm D}]
    set net_list [lsort -unique [lmap pin $pins {$pin getNet}]]
    if {[llength $net_list] > 1} {
        set net_list [lsort -unique [lmap net $net_list {buffer_source $net}]]
    }
    if {[llength $net_list] != 1} {
        utl::error FLW 983 "The D pins of $names are fed by different nets."
    }
    set net [lindex $net_list 0]
    dict set ::taps $old $net
    dict set ::anchors $old [list [[$net getFirstOutput] getInst]]
    dict set ::outputs $new $pins
    dict set ::anchors $new [lmap pin $pins {$pin getInst}]
}

# Resets
# Synthesis folded the register file's reset multiplexer into the logic that it resets, so the new logic rebuilds
# both resets from the two ports and the reset registers. Port nets have no register beside them.
foreach port {rst_n test_mode} {
    dict set taps $port [[$block findBTerm $port] getNet]
}
tap_output bridge_reset_distributed u_reset_bridge.distributed_n
tap_output registers_reset_distributed u_reset_registers.distributed_n

# Bridge request
# The second stage of each synchronizer carries the name of its output.
tap_output apb_reset_on_clk u_apb_bridge.u_apb_reset_to_clk.data_out
tap_output core_reset_echo u_apb_bridge.u_core_reset_echo.data_out
tap_output request_on_clk_n u_apb_bridge.u_request_sync.data_out
tap_output acknowledge_toggle_n u_apb_bridge.acknowledge_toggle
tap_output request_write_n u_apb_bridge.request_write
for {set bit 0} {$bit < 12} {incr bit} {
    tap_output "request_address_n\[$bit\]" "u_apb_bridge.request_address\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    tap_output "request_write_data_n\[$bit\]" "u_apb_bridge.request_write_data\[$bit\]"
}

# Register file read data
set read_bits {0 1 2 3 4 5 6 7 8 9 10 11 16 17 18 19 20 21 22 23 24 25 26 27 31}
foreach bit $read_bits index [lsearch -all $read_bits *] {
    tap_next_state "read_data_old\[$index\]" "read_data_new\[$index\]" \
        [list "u_apb_bridge.response_read_data_held\[$bit\]"]
}

# Spoke intake
for {set bit 0} {$bit < 12} {incr bit} {
    tap_output "in_azimuth_n\[$bit\]" "u_spoke_intake.in_data\[$bit\]"
}
tap_output compare_user_n u_spoke_intake.compare_user
set entries {}
for {set entry 0} {$entry < 8} {incr entry} {
    tap_output "entry_user_n\[$entry\]" "u_spoke_intake.g_fifo\[$entry\].entry\[33\]"
    tap_output "entry_blanked_n\[$entry\]" "u_spoke_intake.g_fifo\[$entry\].entry\[13\]"
    lappend entries "u_spoke_intake.g_fifo\[$entry\].entry\[13\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
    tap_output "read_pointer_n\[$bit\]" "u_spoke_intake.fifo_read_pointer\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
    tap_output "count_n\[$bit\]" "u_spoke_intake.fifo_count\[$bit\]"
}
tap_next_state entry_blanked_old entry_blanked_new $entries
tap_next_state assembling_old assembling_new [list u_spoke_intake.assembling]

# NEW CELLS
# The synthesized delta netlist, one cell a line
set gates {}
set channel [open $::env(ECO1_NETLIST)]
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        .gate {
            set pins {}
            foreach word [lrange $words 2 end] {
                regexp {^([^=]+)=(.+)$} $word -> pin net
                lappend pins $pin $net
            }
            lappend gates [list [lindex $words 1] "" $pins]
        }
        .cname {
            lset gates end 1 [lindex $words 1]
        }
        .names - .latch - .subckt {
            utl::error FLW 985 "The delta netlist holds a [lindex $words 0] line, which the ECO does not map."
        }
    }
}
close $channel

# Registers of the delta take the RTL names of their module, all other cells and nets a numbered name.
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
set added {}
set flops {}
set nets {}
set count 0
proc delta_net {name} {
    if {[dict exists $::taps $name]} {
        return [dict get $::taps $name]
    }
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block "sector_blank_net[dict size $::nets]"]
        dict set ::nets $name $net
        touch $net
    }
    return [dict get $::nets $name]
}

foreach gate $gates {
    lassign $gate master_name cell_name pins
    if {[string match $::env(SCAN_SWAP_CELLS) $master_name]} {
        set module [expr {[string match sector_* $cell_name] ? "u_apb_regs" : "u_spoke_intake"}]
        set name [string map {[ \\[ ] \\]} "$module.$cell_name"]
        set inst [odb::dbInst_create $block $scan_master $name]
        lappend flops $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "sector_blank_[incr count]"]
    }
    dict set added [$inst getName] $inst
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} {
            continue
        }
        set net [delta_net $net_name]
        attach [$inst findITerm $pin] $net
    }
}

# Outputs take over the D pins of their registers
dict for {port pins} $outputs {
    set net [delta_net $port]
    foreach pin $pins {
        attach $pin $net
    }
}
utl::info FLW 986 "ECO: [dict size $added] cells added from the delta netlist, [llength $flops] of them flops."

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, the registers beside the taps fixed and the
# new cells moving, and the legaliser then takes the nearest free sites. A cell that drives D pins the new logic
# took over stays at those registers and pulls no other new cell, since it sits at the end of their start paths
# and a long wire there would add to them. The register file's read data reaches the bridge's response register
# inside one core period of the crossing bound, and release 1.0 left that path 26 ps at SS.
set fixed {}
set neighbours {}
set output_drivers {}
dict for {name inst} $added {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach port [dict keys $taps] {
            if {[dict get $taps $port] eq $net && [dict exists $anchors $port]} {
                foreach anchor [dict get $anchors $port] {
                    lappend points [center $anchor]
                }
            }
        }
        foreach port [dict keys $outputs] {
            if {[dict exists $nets $port] && [dict get $nets $port] eq $net} {
                dict set output_drivers $name 1
                foreach anchor [dict get $anchors $port] {
                    lappend points [center $anchor]
                }
            }
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $added [$other_inst getName]]} {
                lappend others [$other_inst getName]
            }
        }
    }
    dict set fixed $name $points
    dict set neighbours $name $others
}
set sum_x 0.0
set sum_y 0.0
set number 0
dict for {name points} $fixed {
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr number
    }
}
set position {}
dict for {name inst} $added {
    dict set position $name [list [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
}
for {set round 0} {$round < 200} {incr round} {
    set next {}
    dict for {name inst} $added {
        set points [dict get $fixed $name]
        if {![dict exists $output_drivers $name]} {
            foreach other [dict get $neighbours $name] {
                if {![dict exists $output_drivers $other]} {
                    lappend points [dict get $position $other]
                }
            }
        }
        if {![llength $points]} {
            dict set next $name [dict get $position $name]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set position $next
}
dict for {name inst} $added {
    lassign [dict get $position $name] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

# FILLERS
# The filled rows leave no free site, so the fillers go for the legalisation. Those that no new cell overlaps come
# back under their own names afterwards, and new fillers close the gaps beside the new cells.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}
remove_fillers

# Only new cells may move, so that the wires of the others stay valid. A new cell that moves again has its nets
# routed again.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set places [dict map {name inst} $::added {$inst getLocation}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name inst} $::added {
        if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    touch [$iterm getNet]
                }
            }
        }
    }
}
legalize

set moved 0.0
dict for {name inst} $added {
    set moved [expr {max($moved, [distance [center $inst] [dict get $position $name]])}]
}
utl::info FLW 987 [format "ECO: new cells placed, at most %.1f um from their ideal places." [expr {$moved / $dbu}]]

# PORTS
# A pin on the net of a port moves to the copy of that net whose buffer lies nearest.
foreach port {rst_n test_mode} {
    set root [dict get $taps $port]
    set tree [buffer_tree $root]
    dict for {name inst} $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $root} {
                set copy [nearest_net $tree $inst]
                if {$copy ne "" && $copy ne $root} {
                    attach $iterm $copy
                }
            }
        }
    }
}

# CLOCK
# Each new flop hangs on the nearest leaf buffer of the register tree of clk, at most three new flops a leaf. The
# leaves of the spoke and raster port registers take none, since their arrival sets the port-register skew.
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set port_registers {}
foreach path_end [find_timing_paths -from [get_ports {s_axis_spoke_* m_axis_raster_*} -filter "direction == input"] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [get_ports {s_axis_spoke_* m_axis_raster_*} -filter "direction == output"] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_property $path_end startpoint]
}
set port_leaves {}
foreach pin $port_registers {
    if {[$pin is_top_level_port]} {
        continue
    }
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict set port_leaves [[$clock_pin getNet] getName] 1
    }
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]] && [clock_source $net] eq "clk"
            && ![dict exists $port_leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net [center [$driver getInst]] 0]
    }
}
utl::info FLW 988 "ECO: [dict size $leaves] leaf nets of the register tree of clk, [dict size $port_leaves] leaves of\
    port registers left out."
foreach flop $flops {
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net place hung
        if {$hung >= 3} {
            continue
        }
        set length [distance $place [center $flop]]
        if {$best eq "" || $length < $best_length} {
            set best $name
            set best_length $length
        }
    }
    lassign [dict get $leaves $best] net place hung
    attach [$flop findITerm CLK] $net
    dict set leaves $best [list $net $place [incr hung]]
    puts [format "ECO: %s on %s, %.1f um" [$flop getName] $best [expr {$best_length / $dbu}]]
}

# SCAN
# The scan enable comes from the nearest buffer of the scan_en tree that already drives scan flops.
set enable_nets {}
foreach net [buffer_tree [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_nets $net
            break
        }
    }
}
foreach flop $flops {
    attach [$flop findITerm SE] [nearest_net $enable_nets $flop]
}

# Each new flop joins a chain of clk where it lengthens the chain's wire least, between the driver of a scan
# input and its flop. Flops on the tree of clk, through its clock gates, make up the core chains. A new flop drives
# only the scan input of a flop whose leaf reaches clk through buffers alone. The walker's gated leaves come up to
# 70 ps later at FF, and two new flops stitched in front of them missed hold by 16 and 25 ps in sign-off.
proc scan_clock {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
            set net [[$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_inputs {}
set clock_of {}
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [dict exists $added [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of [$clock_net getName]]} {
        dict set clock_of [$clock_net getName] [list [scan_clock $clock_net] [clock_source $clock_net]]
    }
    set driver [[$input getNet] getFirstOutput]
    if {[dict get $clock_of [$clock_net getName]] eq {clk clk} && $driver ne "NULL"} {
        lappend scan_inputs $input
    }
}

# The chain that a flop shifts in, found from its scan input back to the chain's port
proc chain_of {inst} {
    for {set steps 0} {$steps < 100000} {incr steps} {
        set input [$inst findITerm SI]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $steps]
        }
        set inst [[$net getFirstOutput] getInst]
    }
    return [list "" $steps]
}

set stitched {}
foreach flop $flops {
    set best ""
    foreach input $scan_inputs {
        set previous [center [[[$input getNet] getFirstOutput] getInst]]
        set next [center [$input getInst]]
        set cost [expr {[distance $previous [center $flop]] + [distance [center $flop] $next] - [distance $previous $next]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $input
            set best_cost $cost
        }
    }
    set qn [[$flop findITerm QN] getNet]
    attach [$flop findITerm SI] [$best getNet]
    attach $best $qn
    lappend scan_inputs [$flop findITerm SI]
    lappend stitched $best
    puts [format "ECO: %s into the scan chain before %s, %.1f um more wire" [$flop getName] \
        [[$best getInst] getName] [expr {$best_cost / $dbu}]]
}
set chains {}
foreach flop $flops {
    lassign [chain_of $flop] port position
    dict lappend chains $port [$flop getName]
}
dict for {port names} $chains {
    utl::info FLW 989 "ECO: [llength $names] new flops in the chain from $port."
}

# TIMING HELPERS
# Endpoints of the new and touched paths: the D and SI pins of the new flops, the D pins that the new logic took
# over, and the scan inputs that a new flop now drives.
proc endpoints {} {
    set pins {}
    foreach flop $::flops {
        lappend pins [sta_pin [$flop findITerm D]] [sta_pin [$flop findITerm SI]]
    }
    dict for {port iterms} $::outputs {
        foreach iterm $iterms {
            lappend pins [sta_pin $iterm]
        }
    }
    foreach iterm $::stitched {
        lappend pins [sta_pin $iterm]
    }
    return $pins
}

proc endpoint_slack {pin delay scene} {
    set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
    if {![llength $ends]} {
        return 1e6
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc worst {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    return [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
}

# Setup and hold at both corners on the new and touched endpoints, with the worst of the whole design
# Hold keeps 20 ps, since the sign-off of the first routed ECO read scan paths between new flops up to 10.5 ps
# worse at FF than the ECO's own extraction did.
set ::target 10.0
set ::hold_target 20.0
proc report_endpoints {stage} {
    set missing {}
    foreach scene $::env(CORNERS) {
        foreach delay {max min} {
            set worst_end 1e6
            set worst_pin ""
            foreach pin [endpoints] {
                set slack [endpoint_slack $pin $delay $scene]
                if {$slack < $worst_end} {
                    set worst_end $slack
                    set worst_pin [get_full_name $pin]
                }
                if {$delay eq "max" && $scene eq "slow" && $slack < $::target ||
                        $delay eq "min" && $scene eq "fast" && $slack < $::hold_target} {
                    dict set missing [get_full_name $pin] $delay
                }
            }
            puts [format "ECO: %s %s at %s: new and touched endpoints %.1f ps (%s), design %.1f ps" $stage \
                [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst_end $worst_pin [worst $delay $scene]]
        }
    }
    return $missing
}

# MENDING
# A hold miss gets a delay cell in front of its pin, the next larger one while it still misses, and a second and
# third in front of the first if the largest is not enough, as long as setup at the slow corner keeps the target.
# A setup miss gets the SLVT twins of the new cells on its path, then those of the start cells on it. A twin has
# the same outline and pins, so a start cell keeps its place and its wires.
set swapped {}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A delay cell in front of a load pin, grown while the endpoint misses hold; 1 if the endpoint still misses hold
# and setup has room for more
proc delay_cell {load endpoint} {
    set place [center [[sta::sta_to_db_pin $load] getInst]]
    set location [list [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]]
    set buffer_name "sector_blank_hold[dict size $::added]"
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins $load \
        -location $location -buffer_name $buffer_name -net_name "${buffer_name}_net"]]
    dict set ::added [$buffer getName] $buffer
    touch [[$buffer findITerm A] getNet]
    touch [[$buffer findITerm Y] getNet]
    foreach cell [lrange $::hold_cells 1 end] {
        if {[endpoint_slack $endpoint min fast] >= $::hold_target} {
            return 0
        }
        set master [[$buffer getMaster] getName]
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells $cell] 0]
        if {[endpoint_slack $endpoint max slow] < $::target} {
            replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells $master] 0]
            return 0
        }
    }
    if {[endpoint_slack $endpoint min fast] >= $::hold_target} {
        return 0
    }
    return [sta_pin [$buffer findITerm A]]
}

proc mend {missing delays} {
    set mended 0
    unset_dont_use [get_lib_cells $::hold_cells]
    dict for {name delay} $missing {
        if {$delay ni $delays} {
            continue
        }
        set pin [get_pins $name]
        if {$delay eq "min"} {
            set load $pin
            for {set stage 0} {$stage < 3 && $load ne "0"} {incr stage} {
                set load [delay_cell $load $pin]
                incr mended
            }
            puts [format "ECO: %d delay cells before %s, hold %.1f ps at fast, setup %.1f ps at slow" $stage $name \
                [endpoint_slack $pin min fast] [endpoint_slack $pin max slow]]
        } else {
            set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
            set path_pins [[$path path] pins]
            foreach cells {new start} {
                foreach path_pin $path_pins {
                    if {[endpoint_slack $pin max slow] >= $::target} {
                        break
                    }
                    if {![$path_pin is_driver] || [$path_pin is_top_level_port]} {
                        continue
                    }
                    set inst [sta::sta_to_db_inst [$path_pin instance]]
                    set master [[$inst getMaster] getName]
                    if {[dict exists $::added [$inst getName]] != ($cells eq "new") || ![regsub {_L$} $master {_SL} twin]} {
                        continue
                    }
                    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $twin] 0]
                    if {$cells eq "start"} {
                        dict set ::swapped [$inst getName] "$master $twin"
                    }
                    incr mended
                }
            }
            puts [format "ECO: setup %.1f ps at slow at %s" [endpoint_slack $pin max slow] $name]
        }
    }
    set_dont_use [get_lib_cells $::hold_cells]
    return $mended
}

# ROUTING
# The nets whose pins changed lose their wires and are routed again, the rest keep theirs.
proc route_changes {stage} {
    set destroyed 0
    foreach name [dict keys $::pending] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    set ::pending {}
    utl::info FLW 990 "ECO: $destroyed wires destroyed, [dict size $::touched] nets with changed pins."
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    return [report_endpoints $stage]
}

set missing [route_changes "global route"]

# LONG NETS
# Design repair may buffer only the nets of the new logic and may size only new cells, since every other net and
# every start cell is held by dont_touch while it runs. The resizer cannot buffer a start net whose other loads it may
# not touch (RSZ-3006), so each start net that feeds new cells first gets a buffer of its own beside its driver, and
# the new loads hang on that buffer's new net. The buffers it adds are new cells.
# New loads within 15 um of the driver need no buffer of their own, and one would only add its delay.
global_route -start_incremental
set tap_buffers 0
set tap_reach [expr {15 * $dbu}]
foreach net [lsort -unique [dict values $taps]] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set loads {}
    set reach 0
    set place [center [[$net getFirstOutput] getInst]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
            lappend loads [sta_pin $iterm]
            set reach [expr {max($reach, [distance $place [center [$iterm getInst]]])}]
        }
    }
    if {![llength $loads] || $reach < $tap_reach} {
        continue
    }
    set location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    set name "sector_blank_tap[incr tap_buffers]"
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
        -location $location -buffer_name $name -net_name ${name}_net]]
    dict set added [$buffer getName] $buffer
    touch $net
    set output [[$buffer findITerm Y] getNet]
    touch $output
    dict set nets ${name}_net $output
}
legalize
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set new_nets {}
dict for {name net} $nets {
    dict set new_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach port {rst_n test_mode scan_en} {
    foreach net [buffer_tree [[$block findBTerm $port] getNet]] {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend held $net
}
repair_design
foreach object $held {
    $object setDoNotTouch 0
}
set buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $start_instances [$inst getName]] && ![dict exists $added [$inst getName]]} {
        dict set added [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
        incr buffers
    }
}
utl::info FLW 996 "ECO: design repair added $buffers cells on the new and touched nets."
if {$buffers} {
    legalize
}
set missing [route_changes "global route, repaired"]

# Twins are swapped before incremental routing starts, since a start cell swapped under it crashed the session.
if {[dict size $missing]} {
    mend $missing max
    global_route -start_incremental
    mend $missing min
    legalize
    set missing [route_changes "global route, mended"]
}

# DETAILED ROUTING
# The router takes every net that has route guides as a net to route, and the final database still holds the guides
# of the release's global route, so each net that keeps its wires first loses its guides.
proc clear_kept_guides {} {
    set kept 0
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $net clearGuides
            incr kept
        }
    }
    utl::info FLW 997 "ECO: $kept routed nets keep their wires and lose their guides."
}

proc write_guides_of_changes {path} {
    set file [open $path w]
    set count 0
    foreach net [$::block getNets] {
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        incr count
        puts $file [$net getName]
        puts $file "("
        foreach guide $guides {
            set box [$guide getBox]
            puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $file ")"
    }
    close $file
    return $count
}

# The routed nets come back as the scratch session's wire records, encoded again here with pins, vias and rules
# found by name. Each wire must come out as long as the router made it.
proc encode_wires {path} {
    set tech [$::db getTech]
    set file [open $path]
    set records [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set count 0
    for {set index 0} {$index < [llength $records]} {incr index} {
        set record [lindex $records $index]
        set rule NULL
        if {[lindex $record 0] in {path junction short vwire}} {
            set next [lindex $records [expr {$index + 1}]]
            if {[lindex $next 0] eq "rule"} {
                lassign $next - rule_name layer_name
                set rule_set [$::block findNonDefaultRule $rule_name]
                if {$rule_set eq "NULL"} {
                    set rule_set [$tech findNonDefaultRule $rule_name]
                }
                set rule [$rule_set getLayerRule [$tech findLayer $layer_name]]
                incr index
            }
        }
        switch [lindex $record 0] {
            net {
                set net [$::block findNet [lindex $record 1]]
                if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                    utl::error FLW 972 "Routed net [lindex $record 1] is missing or still has wires."
                }
                set wire [odb::dbWire_create $net]
                set encoder [odb::new_dbWireEncoder]
                $encoder begin $wire
                set junctions {}
            }
            path {
                lassign $record - layer_name type
                set layer [$tech findLayer $layer_name]
                if {$rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            junction {
                lassign $record - junction layer_name type
                if {$rule eq "NULL"} {
                    $encoder newPath [dict get $junctions $junction] $type
                } else {
                    $encoder newPath [dict get $junctions $junction] $type $rule
                }
            }
            short {
                lassign $record - junction layer_name type
                $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer_name] $type
            }
            vwire {
                lassign $record - junction layer_name type
                $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer_name] $type
            }
            point {
                lassign $record - x y junction
                dict set junctions $junction [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $record - x y extension junction
                dict set junctions $junction [$encoder addPoint $x $y $extension]
            }
            tech_via {
                lassign $record - via_name junction
                dict set junctions $junction [$encoder addTechVia [$tech findVia $via_name]]
            }
            via {
                lassign $record - via_name junction
                set via [$::block findVia $via_name]
                if {$via eq "NULL"} {
                    utl::error FLW 973 "Via $via_name of the routed wires is not in the database."
                }
                dict set junctions $junction [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $record 1 4]
            }
            iterm {
                $encoder addITerm [[$::block findInst [lindex $record 1]] findITerm [lindex $record 2]]
            }
            bterm {
                $encoder addBTerm [$::block findBTerm [lindex $record 1]]
            }
            end {
                $encoder end
                odb::delete_dbWireEncoder $encoder
                if {[list [$wire length] [$wire count]] ne [lrange $record 1 2]} {
                    utl::error FLW 974 "Net [$net getName] came back with [$wire length] entries and [$wire count] shapes,\
                        routed with [lindex $record 1] and [lindex $record 2]."
                }
                incr count
            }
            default {
                utl::error FLW 975 "Unknown wire record: $record"
            }
        }
    }
    return $count
}

# A kept wire on M1 or M2 over a pin of a new cell on another net takes that pin's access, and the router cannot
# move it, so its net is routed again as well. Nets that the ECO has routed already are left out.
proc route_crossing_nets {} {
    set tile 2000
    set pins {}
    dict for {name inst} $::added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$iterm getNet]]
            for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
                for {set row [expr {[$box yMin] / $tile}]} {$row <= [$box yMax] / $tile} {incr row} {
                    dict lappend pins "$column $row" $pin
                }
            }
        }
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set crossing {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        set name [$net getName]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::touched $name] ||
                [dict exists $::rerouted_for $name]} {
            continue
        }
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {M1 M2}} {
                    continue
                }
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
                for {set column [expr {$x1 / $tile}]} {!$hit && $column <= $x2 / $tile} {incr column} {
                    for {set row [expr {$y1 / $tile}]} {!$hit && $row <= $y2 / $tile} {incr row} {
                        if {![dict exists $pins "$column $row"]} {
                            continue
                        }
                        foreach pin [dict get $pins "$column $row"] {
                            lassign $pin px1 py1 px2 py2 pin_net
                            if {$pin_net ne $net && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend crossing $net
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    utl::info FLW 967 "ECO: [llength $crossing] kept nets cross pins of new cells on M1 or M2 and are routed again."
    route_again $crossing "crosses a pin of a new cell"
}

# Nets routed again besides those whose pins changed, with the reason
proc route_again {nets reason} {
    global_route -start_incremental
    foreach net $nets {
        dict set ::rerouted_for [$net getName] $reason
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
}

# The router runs in a scratch session read from DEF, in which every net that keeps its wires is a special net, so
# that no wire of the start moves. Each pass encodes the nets that it routed here, and a net that the router left a
# violation on is routed again in the next pass together with the kept net beside it. An ECO's detailed route can
# also stop with DRT-1231 on a pin beside the new cells whose net was not touched. That net loses its wires too.
proc route_changed_nets {} {
    route_crossing_nets
    set base $::env(RESULTS_DIR)/5_5_eco1_route
    set drc $::env(REPORTS_DIR)/5_5_eco1_drc.rpt
    for {set pass 1} {$pass <= 4} {incr pass} {
        clear_kept_guides
        if {![write_guides_of_changes $base.guides]} {
            utl::info FLW 965 "ECO: pass $pass, no net to route."
            return
        }
        write_def $base.def
        file delete $drc
        set failed [catch {exec env ECO_ROUTE_DEF=$base.def ECO_ROUTE_GUIDES=$base.guides ECO_ROUTE_WIRES=$base.wires \
            ECO_ROUTE_DRC=$drc openroad -no_init -exit $::env(ECO1_DIR)/route_changed_nets.tcl >& $base.log} message]
        file copy -force $base.log $base.$pass.log
        set file [open $base.log]
        set log [read $file]
        close $file
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
                utl::error FLW 976 "The scratch route stopped, see $base.$pass.log: $message"
            }
            set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
            utl::info FLW 991 "ECO: $inst_name/$pin_name has no access point, net [$net getName] is routed again."
            route_again [list $net] "pin without access point"
            continue
        }
        regexp {FLW-0968\] ([^\n]*)} $log -> held
        set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
        if {$violations eq ""} {
            utl::error FLW 980 "The scratch route of pass $pass gave no count of violations, see $base.$pass.log."
        }
        utl::info FLW 978 "ECO: pass $pass, $held"
        utl::info FLW 979 "ECO: pass $pass, [encode_wires $base.wires] nets routed, $violations violations."
        if {$violations == 0} {
            file delete $base.def
            return
        }
        set file [open $drc]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
        close $file
        set nets {}
        foreach name $names {
            set net [$::block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        file copy -force $drc $drc.$pass
        utl::info FLW 966 "ECO: pass $pass, [llength $nets] nets beside the violations are routed again."
        route_again $nets "beside a violation of pass $pass"
    }
    utl::error FLW 977 "The scratch route still left violations or pins without access after four passes."
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco1_global.odb
route_changed_nets
orfs_write_db $::env(RESULTS_DIR)/5_5_eco1_routed.odb

# PARASITICS
# Extraction drops the router's patches, so it runs on a copy in a session of its own.
proc read_extraction {name} {
    set copy $::env(RESULTS_DIR)/$name
    write_db $copy.odb
    exec env EXTRACT_ODB=$copy.odb EXTRACT_SPEF=$copy.spef \
        openroad -no_init -exit $::env(TOP_COMMON_DIR)/extract.tcl >& $copy.log
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $copy.spef
    }
    file delete $copy.odb
}
read_extraction 5_5_eco1_extract
set missing [report_endpoints routed]
for {set round 2} {$round <= 4 && [dict size $missing]} {incr round} {
    mend $missing max
    global_route -start_incremental
    mend $missing min
    legalize
    route_changes "global route, round $round"
    route_changed_nets
    read_extraction 5_5_eco1_extract
    set missing [report_endpoints "routed, round $round"]
}
report_check_types -max_slew -max_capacitance -violators

# FILL
# The fillers that no new cell overlaps come back under their own names and places. The rest of their rows is
# filled again from the widest filler down, since the placer's own filling does not see fillers that stand already.
set rows {}
dict for {name inst} $added {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set dropped {}
set free {}
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set overlap 1
            }
        }
    }
    if {$overlap} {
        lappend dropped $name
        dict lappend free [list $y $orient] [list $x $right]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

set filler_masters {}
foreach name $::env(FILL_CELLS) {
    if {[string match *_ASAP7_75t_L $name]} {
        set master [$db findMaster $name]
        lappend filler_masters [list [$master getWidth] $master]
    }
}
set filler_masters [lsort -integer -decreasing -index 0 $filler_masters]
set new_fillers 0
dict for {row spans} $free {
    lassign $row y orient
    set cuts [lsort -integer -index 0 [dict get $rows $y]]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set x $left
        while {$x < $right} {
            set end $right
            foreach cut $cuts {
                if {[lindex $cut 0] <= $x && [lindex $cut 1] > $x} {
                    set x [lindex $cut 1]
                }
            }
            foreach cut $cuts {
                if {[lindex $cut 0] > $x && [lindex $cut 0] < $end} {
                    set end [lindex $cut 0]
                }
            }
            foreach entry $filler_masters {
                lassign $entry width master
                while {$x + $width <= $end} {
                    set inst [odb::dbInst_create $block $master "ECO1_FILLER_[incr new_fillers]"]
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    set x [expr {$x + $width}]
                }
            }
            if {$x < $end} {
                utl::error FLW 995 "A gap of [expr {$end - $x}] dbu at ($x, $y) fits no filler."
            }
        }
    }
}
check_placement -verbose
global_connect

# RESULT
# The log gives the counts, and the report lists the cells and nets behind them.
set report [open $::env(REPORTS_DIR)/5_5_eco1_changes.txt w]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
        set cause ""
        if {[dict exists $touched $name]} {
            set cause ", pins changed"
        } elseif {[dict exists $rerouted_for $name]} {
            set cause ", [dict get $rerouted_for $name]"
        }
        puts $report "net routed again: $name$cause"
        incr rerouted
    }
}
set logic_added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_instances [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $report "cell added: [$inst getName] [[$inst getMaster] getName]"
        incr logic_added
    }
}
dict for {name masters} $swapped {
    puts $report "cell swapped: $name [lindex $masters 0] to [lindex $masters 1]"
}
foreach name $dropped {
    puts $report "filler removed: $name"
}
close $report
set seconds [expr {[clock seconds] - $eco_start}]
utl::info FLW 992 "ECO: $logic_added cells added, [dict size $swapped] start cells swapped for their SLVT twins,\
    [llength $dropped] fillers removed and $new_fillers added."
utl::info FLW 993 "ECO: $rerouted nets routed again, [dict size $touched] nets with changed pins."
utl::info FLW 994 [format "ECO: %d min %d s." [expr {$seconds / 60}] [expr {$seconds % 60}]]
orfs_write_db $::env(RESULTS_DIR)/5_5_eco1.odb
exec cp -L $::env(RESULTS_DIR)/release_final.sdc $::env(RESULTS_DIR)/5_5_eco1.sdc
