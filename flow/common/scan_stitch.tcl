set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]

# Follow a clock net back through clock gates and single-input cells to its port.
proc scan_clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
            set net [[$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Serpentine through columns, from the side given by direction (1 east, -1 west).
proc scan_serpentine {flops direction column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int(floor($direction * $x / double($column_width)))}]
        set rank [expr {($column % 2 == 0) ? $y : -$y}]
        lappend keyed [list $column $rank [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# GROUP FLOPS BY CLOCK
set by_clock {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
    dict lappend by_clock $clock $inst
}

set chain_clocks {}
foreach chain $::env(SCAN_CHAINS) {
    lassign $chain scan_in scan_out clock
    foreach port [list $scan_in $scan_out] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "scan port $port not found"
        }
    }
    dict lappend chain_clocks $clock $chain
}
dict for {clock flops} $by_clock {
    if {![dict exists $chain_clocks $clock]} {
        error "[llength $flops] scan flops on clock '$clock' have no chain, for example [[lindex $flops 0] getName]"
    }
}

set buffer_cell [lindex $::env(SCAN_OUT_BUFFER) 0]
set buffer_in [lindex $::env(SCAN_OUT_BUFFER) 1]
set buffer_out [lindex $::env(SCAN_OUT_BUFFER) 2]
set buffer_master [$db findMaster $buffer_cell]
set column_width [expr {4 * [$block getDbUnitsPerMicron]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {clock chains} $chain_clocks {
    if {![dict exists $by_clock $clock]} {
        error "no scan flop is clocked from $clock"
    }

    # BANDS BY HEIGHT
    # Chains take equal bands of the flops sorted by height, the lowest band for the
    # lowest scan input pin.
    set keyed {}
    foreach chain $chains {
        set bterm [$block findBTerm [lindex $chain 0]]
        set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        lappend keyed [list $pin_y $chain]
    }
    set chains {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend chains [lindex $entry 1]
    }
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
        lassign [$inst getLocation] x y
        lappend keyed [list $y $x [$inst getName] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend sorted [lindex $entry 3]
    }
    set count [llength $sorted]
    set bands [llength $chains]

    for {set k 0} {$k < $bands} {incr k} {
        lassign [lindex $chains $k] scan_in scan_out
        set first [expr {$k * $count / $bands}]
        set last [expr {($k + 1) * $count / $bands - 1}]
        set band [lrange $sorted $first $last]

        # ORDER WITHIN THE BAND
        # Out along the lower half and back along the upper half, so both ends lie on the
        # side of the scan input pin.
        set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
        set die [$block getDieArea]
        set direction [expr {([$pin_box xMin] - [$die xMin] < [$die xMax] - [$pin_box xMax]) ? 1 : -1}]
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $direction $column_width] \
            [scan_serpentine [lrange $band $half end] [expr {-$direction}] $column_width]]

        # A chain must not end on a synchronizer's first stage.
        set end [expr {[llength $order] - 1}]
        while {$end >= 0} {
            set excluded 0
            foreach pattern $::env(SCAN_END_EXCLUDE) {
                if {[string match $pattern [[lindex $order $end] getName]]} {
                    set excluded 1
                }
            }
            if {!$excluded} break
            incr end -1
        }
        if {$end < 0} {
            error "every flop of chain $scan_in matches SCAN_END_EXCLUDE"
        }
        set tail [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $tail]]

        # STITCH
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }

        # REPLACE THE TIED SCAN OUTPUT
        set port_net [[$block findBTerm $scan_out] getNet]
        foreach iterm [$port_net getITerms] {
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {![$iterm isOutputSignal]} {
                error "$scan_out also feeds [$driver getName], it cannot end a chain"
            }
            if {$master eq $buffer_cell} {
                set source [[$driver findITerm $buffer_in] getNet]
                odb::dbInst_destroy $driver
                set driver ""
                foreach pin [$source getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
                    error "$scan_out is driven through a buffer by logic, not by a constant"
                }
                if {[llength [$source getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $source
                }
                continue
            }
            if {![string match TIE* $master]} {
                error "$scan_out is driven by [$driver getName] ($master), not by a constant"
            }
            odb::dbInst_destroy $driver
        }
        set buffer_name [string map {[ _ ] {}} $scan_out]_buffer
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        [$buffer findITerm $buffer_in] connect $previous
        [$buffer findITerm $buffer_out] connect $port_net
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED

        puts $report "chain $scan_in $scan_out clock $clock flops [llength $order]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "Scan chain $scan_in to $scan_out on $clock: [llength $order] flops, last [$tail getName]"
    }
}
close $report
global_connect
