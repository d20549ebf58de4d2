import json
import os
import re
import sys

SCALE = 1.25
ENGINE_PCT = 3.0
ENGINE_MV = 19.0
LEVEL_PCT = {"psc_quadrant": 0.5, "ravine_psc": 1.6, "ravine_psc_eco1": 1.6}
PARTITION = "psc_quadrant"
RAILS = ("VDD", "VSS")

# signoff writes each rail's worst drop as one item of its ir check, for example
# "0.41 % (at most 0.5), 2.9 mV at place3968 (56.2, 89.4)".
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
DROP = re.compile(rf"^({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$")


class Unreadable(Exception):
    pass


def read_level(variable):
    path = os.environ.get(variable)
    if not path:
        raise Unreadable(f"{variable} names no report")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    name = report.get("name")
    if name not in LEVEL_PCT:
        raise Unreadable(f"{path} is a report of {name!r}, not of a level of the engine")
    if report.get("early") or report.get("not_run"):
        left = ", ".join(report.get("not_run") or []) or "none"
        raise Unreadable(f"{path} is not a full run (early: {bool(report.get('early'))}, checks not run: {left})")
    checks = report.get("checks", {})
    power = checks.get("power", {})
    if power.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        raise Unreadable(f"{path} has no virus power (power check {power.get('status')!r})")
    ir = checks.get("ir", {})
    if ir.get("status") not in ("pass", "fail", "open"):
        raise Unreadable(f"{path}: the ir check did not run to the end (status {ir.get('status')!r})")
    items = {item.get("name"): item for item in ir.get("items", [])}
    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None or item.get("status") == "error":
            raise Unreadable(f"{path} has no drop for {rail}")
        found = DROP.match(item.get("text", ""))
        if not found:
            raise Unreadable(f"{path}: cannot read the {rail} drop from {item.get('text')!r}")
        percent, millivolts = float(found[1]), float(found[2])
        if percent <= 0:
            raise Unreadable(f"{path}: the {rail} drop of {percent} % gives no supply voltage")
        # The item gives the drop in mV to three digits and as a share to five. The supply is taken from the two to
        # the nearest 10 mV, and the drop again from the share.
        supply = round(millivolts / percent / 10.0, 2)
        rails[rail] = {"percent": percent, "millivolts": 10.0 * percent * supply, "supply": supply,
                       "instance": found[3], "at": (float(found[4]), float(found[5]))}
    return name, report["figures"]["power_mw"], rails


def main():
    levels = {}
    try:
        for variable in ("QUADRANT_REPORT", "TOP_REPORT"):
            name, power, rails = read_level(variable)
            levels[name] = (power, rails)
    except Unreadable as error:
        print(error)
        print("FAIL IR: a level's figures cannot be read")
        return 1
    # The top is release 1.0's or its functional ECO's, each over the same partition.
    if len(levels) != 2 or PARTITION not in levels:
        print(f"the reports cover {', '.join(sorted(levels))}, not the partition and one top")
        print("FAIL IR: a level's figures cannot be read")
        return 1

    supplies = {rails[rail]["supply"] for _, rails in levels.values() for rail in RAILS}
    supply = max(supplies)
    faults = []
    if max(supplies) - min(supplies) > 0.01 * supply:
        faults.append(f"the levels were analysed at different supplies ({', '.join(f'{value:.3f}' for value in sorted(supplies))} V)")

    # PER LEVEL
    # The top's virus power carries the four partition copies, each at the partition's own figure.
    print(f"Static drop from signoff's ir check, at the virus power and scaled by {SCALE:g}, against the {supply:.3f} V supply.")
    print(f"{'level':<17}{'rail':<6}{'power mW':>10}{'drop mV':>9}{'drop %':>8}{'x1.25 mV':>10}{'x1.25 %':>9}  worst instance")
    for name, (power, rails) in levels.items():
        for rail in RAILS:
            drop = rails[rail]
            print(f"{name:<17}{rail:<6}{power:>10.2f}{drop['millivolts']:>9.2f}{drop['percent']:>8.3f}"
                  f"{SCALE * drop['millivolts']:>10.2f}{SCALE * drop['percent']:>9.3f}  {drop['instance']} "
                  f"({drop['at'][0]:g}, {drop['at'][1]:g}) um")
            if drop["percent"] > LEVEL_PCT[name]:
                faults.append(f"{name} {rail}: {drop['percent']:.3f}% at the virus power is over the level's "
                              f"{LEVEL_PCT[name]:g}%")

    # ENGINE
    # The drops of the two levels add, because the partition's supply pins sit at the top's drop.
    worst = 0.0
    for rail in RAILS:
        millivolts = SCALE * sum(rails[rail]["millivolts"] for _, rails in levels.values())
        percent = 100.0 * millivolts / 1000.0 / supply
        worst = max(worst, millivolts)
        print(f"{'engine':<17}{rail:<6}{'':>10}{millivolts / SCALE:>9.2f}{percent / SCALE:>8.3f}{millivolts:>10.2f}{percent:>9.3f}"
              "  top and partition added")
        if percent > ENGINE_PCT or millivolts > ENGINE_MV:
            faults.append(f"engine {rail}: {millivolts:.2f} mV ({percent:.3f}%) at {SCALE:g} times the virus power is over "
                          f"{ENGINE_PCT:g}% or {ENGINE_MV:g} mV")

    for fault in faults:
        print(fault)
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} IR: {worst:.2f} mV ({100.0 * worst / 1000.0 / supply:.3f}%) at {SCALE:g} times the virus power "
          f"(at most {ENGINE_PCT:g}% and {ENGINE_MV:g} mV)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
