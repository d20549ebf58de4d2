source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco1.odb 5_5_eco1.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# Extraction drops the router's patches, so it runs on a copy in a session of its own.
set copy $::env(RESULTS_DIR)/5_6_eco1_extract
write_db $copy.odb
exec env EXTRACT_ODB=$copy.odb EXTRACT_SPEF=$copy.spef \
    openroad -no_init -exit $::env(TOP_COMMON_DIR)/extract.tcl >& $copy.log
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $copy.spef
}
file delete $copy.odb

# SLEW AND CAPACITANCE
# A routed net over the slew or capacitance limit gets the SLVT twin of its driver, whose stronger drive keeps
# outline and pins, so no wire changes. The ECO's global-route repair had judged these new nets by their estimate.
proc violating_drivers {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 963 "The net of $name has no driver to swap."
        }
        dict set drivers [[$driver getInst] getName] $name
    }
    return $drivers
}

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [violating_drivers]
    if {![dict size $drivers]} {
        break
    }
    dict for {name pin} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regsub {_L$} $master {_SL} twin]} {
            utl::warn FLW 962 "ECO: $name ($master) drives $pin over its limit and has no SLVT twin."
            continue
        }
        puts "ECO: $name $master to $twin for $pin"
        replace_cell [get_cells $name] [lindex [get_lib_cells $twin] 0]
        incr swapped
    }
}
utl::info FLW 961 "ECO: $swapped drivers swapped for their SLVT twins against slew and capacitance."
report_check_types -max_slew -max_capacitance -violators
if {[dict size [violating_drivers]]} {
    utl::error FLW 960 "Slew or capacitance misses remain after the twin swaps."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
exec cp $::env(RESULTS_DIR)/5_5_eco1.sdc $::env(RESULTS_DIR)/5_route.sdc
