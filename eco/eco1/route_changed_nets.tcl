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
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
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
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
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
            odb::dbSBox_create $swire [$decoder getLayer] \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
            incr shapes
        }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# OBSTRUCTIONS
# The router does not judge corner spacing against special wires. Each corner that the ECO's check of the routes
# found beside an ECO wire gets a routing obstruction on its layer, so that the net routed again there keeps its
# distance.
set obstructions 0
set tech [ord::get_db_tech]
set file [open $::env(ECO_ROUTE_OBSTRUCTIONS)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr obstructions
    }
}
close $file
utl::info FLW 968 "ECO route: $held nets held as special nets with $shapes shapes, $obstructions obstructions at\
    corners of earlier passes."

# ROUTING
read_guides $::env(ECO_ROUTE_GUIDES)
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
