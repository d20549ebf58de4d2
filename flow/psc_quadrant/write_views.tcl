source $::env(QUADRANT_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(QUADRANT_VIEWS)
file mkdir $views

# One corner in the session, so that the fast view keeps its own clock-to-output.
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db $::env(QUADRANT_ODB)
source $::env(SET_RC_TCL)

# The routed tree sets the port budgets' reference, and the constraints leave the port
# drivers out for the model (QUADRANT_TIMING_MODEL). A placed database has no tree.
if {$::env(QUADRANT_SPEF) ne ""} {
    read_spef $::env(QUADRANT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
}

write_timing_model -library_name psc_quadrant_$corner -cell_name psc_quadrant $views/psc_quadrant_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/psc_quadrant.lef
}
