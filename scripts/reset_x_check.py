#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

from scan_shift import ROOT, CheckError, compile_and_run, load_design, prepare_netlists

BENCH_FOLDER = os.path.join(ROOT, "tb", "xcheck")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then one for each hardened block inside it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    kit_folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    start = time.time()
    failed = False
    try:
        netlists = prepare_netlists(arguments.netlist, work, arguments.timeout)
        modules, top, pins, library = load_design(netlists, work, kit_folder)
        bench = os.path.join(BENCH_FOLDER, "%s_xcheck_tb.v" % top)
        if not os.path.isfile(bench):
            raise CheckError("no reset bench %s for %s" % (bench, top))
        output = compile_and_run(work, bench, [library] + netlists, arguments.timeout, top="%s_xcheck_tb" % top)

        outputs = []
        checked = None
        for line in output.splitlines():
            match = re.match(r"OUTPUT (\S+) unknown (\d+) first (-?\d+) active (\d+)", line)
            if match:
                outputs.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
            match = re.match(r"CHECKED (\d+) cycles", line)
            if match:
                checked = int(match.group(1))
        if not outputs or checked is None:
            raise CheckError("the bench gave no result, see %s" % os.path.join(work, "simulation.log"))

        print("%s: %d control outputs over %d clk cycles after reset" % (top, len(outputs), checked))
        for name, unknown, first, active in outputs:
            if unknown:
                failed = True
                print("%-22s FAIL unknown in %d cycles, first in cycle %d after reset" % (name, unknown, first))
            else:
                print("%-22s PASS high in %d cycles" % (name, active))
        print("simulation %.0f s" % (time.time() - start))
    except CheckError as error:
        print("ERROR %s" % error)
        failed = True
    print("RESET X CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
