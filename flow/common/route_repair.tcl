# ROUTED REPAIR
# The global-route estimate misses a few long nets, which break the slew limit and a few
# setup and hold paths once routed. They are repaired here with the routed parasitics,
# and only the nets whose pins changed are routed again.
# Extraction drops the router's patches, so it runs on a copy of the database in a
# session of its own, and this session reads its parasitics.
set ::route_repair_dir [file dirname [file normalize [info script]]]
proc read_extraction {name} {
    set base $::env(RESULTS_DIR)/$name
    write_db $base.odb
    exec env EXTRACT_ODB=$base.odb EXTRACT_SPEF=$base.spef \
        openroad -no_init -exit $::route_repair_dir/extract.tcl >& $base.log
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $base.spef
    }
}

read_extraction 5_2_route_before_repair

# The route stage loads the design without the flow's list of barred cells.
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# Pins of a net, with the master and place of their instance
proc net_pins {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $terms]
}

proc routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set before {}
foreach net [routed_nets] {
    dict set before [$net getName] [net_pins $net]
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

# HOLD CELLS
# Only hold repair takes the delay cells. Slew repair would pick HB1 as its smallest
# buffer, and its slow edges cost 50 ps on the nets it was meant to mend.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

# Only new and resized cells may move, so that the wires of the others stay valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the router connects them again.
set rerouted 0
foreach net [routed_nets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "Routed repair: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments
