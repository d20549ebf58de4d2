read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# HELD NETS
# Every net that keeps its wires becomes a special net whose shapes are special wires, so that the router keeps
# them exactly and routes only the nets without wires around them. The router moves regular wires of nets that
# it was not asked to route, and marking them FIXED stalls it.
# The router does not judge corner spacing against special wires. A net with a shape on the layer of a violation
# that the ECO's check found, and within 0.1 um of it, stays a regular net with its wires and gets guides over its
# shapes, so that the router sees the violation and mends it there.
set windows {}
set file [open $::env(ECO_ROUTE_WINDOWS)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] == 5} {
        lappend windows $line
    }
}
close $file

proc in_window {layers x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window left bottom right top layer
        if {$layer in $layers && $x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
            return 1
        }
    }
    return 0
}

set held 0
set shapes 0
set regular {}
set guides {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    # Shapes as layer and box, vias as via and point
    set net_shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend net_shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend net_shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape

    # Patches are not path shapes. Each is stored as offsets from the point before it.
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            set index [$decoder getJunctionId]
            lappend net_shapes [list wire [$decoder getLayer] \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    odb::delete_dbWireDecoder $decoder

    set near 0
    foreach entry $net_shapes {
        if {[lindex $entry 0] eq "via"} {
            lassign $entry - via x y
            set near [in_window [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $x $y $x $y]
        } else {
            set near [in_window [[lindex $entry 1] getName] {*}[lrange $entry 2 5]]
        }
        if {$near} {
            break
        }
    }
    if {$near} {
        lappend regular [$net getName]
        set boxes {}
        foreach entry $net_shapes {
            if {[lindex $entry 0] eq "via"} {
                lassign $entry - via x y
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend boxes [list [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}] \
                        [$layer getName]]
                }
            } else {
                lassign $entry - layer x0 y0 x1 y1
                lappend boxes [list $x0 $y0 $x1 $y1 [$layer getName]]
            }
        }
        dict set guides [$net getName] $boxes
        continue
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $net_shapes {
        if {[lindex $entry 0] eq "via"} {
            lassign $entry - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $entry - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 968 "ECO route: $held nets held as special nets with $shapes shapes, [llength $regular] nets in\
    the check's windows left regular."
set file [open $::env(ECO_ROUTE_REGULAR) w]
puts $file [join $regular "\n"]
close $file

# GUIDES
# The guides of the changed nets, and those over the shapes of the nets left regular
set guide_file $::env(ECO_ROUTE_GUIDES).all
file copy -force $::env(ECO_ROUTE_GUIDES) $guide_file
set file [open $guide_file a]
dict for {name boxes} $guides {
    puts $file $name
    puts $file "("
    foreach box $boxes {
        puts $file [join $box " "]
    }
    puts $file ")"
}
close $file

# ROUTING
read_guides $guide_file
# The count of violations stopped falling after the sixth iteration on the final top, with only nets beside kept
# wires left, and the ECO routes those again in its next pass. The stubborn-tile iterations after it took four
# minutes each.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter 6

# WIRES OF THE ROUTED NETS
# Each routed net is written as the decoder's sequence of paths, points, vias and patches, with pins by name and
# each junction by the index of its point, for the ECO's own session to encode again.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set file [open $::env(ECO_ROUTE_WIRES) w]
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    puts $file [list net [$net getName]]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [lindex $opcodes [$decoder next]]
        switch $opcode {
            PATH {
                set record [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            JUNCTION - SHORT - VWIRE {
                set record [list [string tolower $opcode] [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            }
            POINT {
                set record [concat point [$decoder getPoint] [$decoder getJunctionId]]
            }
            POINT_EXT {
                set record [concat point_ext [$decoder getPoint_ext] [$decoder getJunctionId]]
            }
            VIA {
                set record [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            }
            TECH_VIA {
                set record [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            RECT {
                set index [$decoder getJunctionId]
                set record [list rect]
                for {set offset 0} {$offset < 4} {incr offset} {
                    lappend record [$wire getData [expr {$index + $offset}]]
                }
            }
            ITERM {
                set iterm [$decoder getITerm]
                set record [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                set record [list bterm [[$decoder getBTerm] getName]]
            }
            RULE {
                set rule [$decoder getRule]
                set record [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            END_DECODE {
                break
            }
        }
        puts $file $record
    }
    odb::delete_dbWireDecoder $decoder
    puts $file [list end [$wire length] [$wire count]]
    incr routed
}
close $file
utl::info FLW 969 "ECO route: $routed nets routed."
