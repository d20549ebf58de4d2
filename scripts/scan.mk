# SCAN SHIFT AND RESET CHECKS
# Both checks read the final netlists. Where the final stage has not written a netlist, the scripts write it from
# the database of the same name. The top takes the partition's netlist for its four copies.
SCAN_QUADRANT_NETLIST ?= build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.v
SCAN_TOP_NETLIST ?= build/ravine_psc/results/asap7/ravine_psc/base/6_final.v
SCAN_WORK ?= build/scan-sim

.PHONY: scan-shift scan-shift-quadrant scan-shift-top reset-x-check reset-x-check-quadrant reset-x-check-top

scan-shift-quadrant:
	python3 scripts/scan_shift.py --netlist $(SCAN_QUADRANT_NETLIST) --work $(SCAN_WORK)/quadrant

scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_QUADRANT_NETLIST) \
	    --work $(SCAN_WORK)/top

scan-shift: scan-shift-quadrant scan-shift-top

reset-x-check-quadrant:
	python3 scripts/reset_x_check.py --netlist $(SCAN_QUADRANT_NETLIST) --work $(SCAN_WORK)/xcheck-quadrant

reset-x-check-top:
	python3 scripts/reset_x_check.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_QUADRANT_NETLIST) \
	    --work $(SCAN_WORK)/xcheck-top

reset-x-check: reset-x-check-quadrant reset-x-check-top
