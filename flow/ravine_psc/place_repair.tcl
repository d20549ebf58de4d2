# SETUP REPAIR
# Placement parasitics are in by now. Hold waits for the clock tree.
repair_timing_helper -setup
