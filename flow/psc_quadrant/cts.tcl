# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD CELLS
# The platform bars every cell named xp, the delay cells among them. Hold repair may use
# them, because a delay cell holds more per unit of area than a chain of buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# TREE REPORT
report_clock_skew
report_clock_min_period

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
