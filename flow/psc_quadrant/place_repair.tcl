# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
