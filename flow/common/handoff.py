import argparse
import csv
import json
import os
import shutil
import sys

RAILS = ("VDD", "VSS")
POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_FIELDS = {"supply": "Supply voltage", "worst_voltage": "Worstcase voltage", "average_drop": "Average IR drop",
              "worst_drop": "Worstcase IR drop", "percent": "Percentage drop", "total_power": "Total power"}
LISTED = 10


class Missing(Exception):
    pass


def signoff_files(signoff):
    files = {"report.json": os.path.join(signoff, "report.json"),
             "power_instances.tsv": os.path.join(signoff, "power", "instances.tsv")}
    for rail in RAILS:
        for kind in ("voltage", "current"):
            files[f"{rail}.{kind}.csv"] = os.path.join(signoff, "ir", f"{rail}.{kind}.csv")
        files[f"{rail}.log"] = os.path.join(signoff, "ir", f"{rail}.log")
    return files


def sources(args):
    found = {}
    for pair in args.copy:
        name, _, path = pair.partition("=")
        if not name or not path:
            raise Missing(f"cannot read the view {pair!r}: NAME=PATH expected")
        found[name] = path
    return found


def check_inputs(args):
    wanted = dict(sources(args))
    wanted.update(signoff_files(args.signoff))
    wanted.update((os.path.basename(path), path) for path in args.needs)
    missing = [f"{name}: {path} is {'empty' if os.path.isfile(path) else 'missing'}"
               for name, path in wanted.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise Missing("\n".join(missing))


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("not_run") or report.get("early"):
        raise Missing(f"{path} is not a full sign-off run (checks not run: {', '.join(report.get('not_run') or [])})")
    for check in ("power", "ir"):
        if report.get("checks", {}).get(check, {}).get("status") not in ("pass", "fail"):
            raise Missing(f"{path}: the {check} check did not run to the end")
    return report


def read_log(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            name, _, value = line.partition(":")
            for key, label in LOG_FIELDS.items():
                if name.strip() == label:
                    values[key] = float(value.split()[0])
    left = [label for key, label in LOG_FIELDS.items() if key not in values]
    if left:
        raise Missing(f"{path} gives no {', '.join(left)}")
    return values


def read_voltages(path, rail, supply):
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise Missing(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number}: cannot read {row}")
            drop = supply - volts if rail == "VDD" else volts - supply
            nodes.append((drop, row[0], row[2], x, y))
    if not nodes:
        raise Missing(f"{path} holds no nodes")
    nodes.sort(key=lambda node: -node[0])
    return nodes


def write_power(args, report, into):
    figures = report["figures"]
    absent = [name for name in POWER_FIGURES if name not in figures]
    if absent:
        raise Missing(f"the sign-off report gives no {', '.join(absent)}")
    items = {item["name"]: item["text"] for item in report["checks"]["power"].get("items", [])}
    instances = []
    path = os.path.join(args.signoff, "power", "instances.tsv")
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            raise Missing(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                instances.append((float(row[5]), row[0], row[1]))
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number}: cannot read {row}")
    instances.sort(key=lambda instance: -instance[0])
    lines = [f"Power of {report['name']} from its sign-off in {args.signoff}",
             f"Run: {items.get('total', 'not given')}", "", f"{'figure':<24}{'mW':>10}"]
    lines += [f"{name:<24}{figures[name]:>10.3f}" for name in POWER_FIGURES]
    lines += ["", f"{len(instances)} leaf instances in power_instances.tsv, {1e3 * sum(i[0] for i in instances):.3f} mW "
              "among them", f"{'instance':<40}{'cell':<24}{'mW':>10}"]
    lines += [f"{name:<40}{cell:<24}{1e3 * watts:>10.4f}" for watts, name, cell in instances[:LISTED]]
    lines += [""] + [f"Note: {note}" for note in report["checks"]["power"].get("notes", [])]
    with open(os.path.join(into, "power.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_ir(args, report, into):
    items = {item["name"]: item["text"] for item in report["checks"]["ir"].get("items", [])}
    lines = [f"Static IR drop of {report['name']} from its sign-off in {args.signoff}", ""]
    lines.append(f"{'rail':<6}{'supply V':>10}{'worst mV':>10}{'average mV':>12}{'drop %':>8}  worst node")
    worst_nodes = {}
    for rail in RAILS:
        log = read_log(os.path.join(args.signoff, "ir", f"{rail}.log"))
        nodes = read_voltages(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv"), rail, log["supply"])
        drop, name, layer, x, y = nodes[0]
        # The log rounds to three digits, the node file keeps six.
        if abs(drop - log["worst_drop"]) > 0.01 * log["worst_drop"] + 1e-5:
            raise Missing(f"{rail}: the worst node drops {1e3 * drop:.3f} mV, the log {1e3 * log['worst_drop']:.3f} mV")
        lines.append(f"{rail:<6}{log['supply']:>10.3f}{1e3 * drop:>10.3f}{1e3 * log['average_drop']:>12.3f}"
                     f"{log['percent']:>8.2f}  {name} {layer} ({x:g}, {y:g})")
        worst_nodes[rail] = nodes[:LISTED]
    for rail in RAILS:
        lines += ["", f"{rail}: {items.get('drop/' + rail, 'no sign-off item')}",
                  f"{'node':<48}{'layer':<7}{'x um':>10}{'y um':>10}{'drop mV':>9}"]
        lines += [f"{name:<48}{layer:<7}{x:>10.3f}{y:>10.3f}{1e3 * drop:>9.3f}"
                  for drop, name, layer, x, y in worst_nodes[rail]]
    lines += [""] + [f"Note: {note}" for note in report["checks"]["ir"].get("notes", [])]
    with open(os.path.join(into, "ir.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_merged(path, partition):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(partition)
    if cell is None:
        raise Missing(f"{path} holds no cell {partition}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = cell.child_instances()
    if shapes == 0 and children == 0:
        raise Missing(f"{path}: the cell {partition} is empty, so the partition's layout was not merged")
    placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == partition)
    print(f"{os.path.basename(path)}: {placed} placements of {partition}, its cell holds {shapes} shapes "
          f"and {children} instances")


def pack(args):
    report = read_report(args.signoff)
    if report.get("name") != args.level:
        raise Missing(f"{args.signoff}/report.json is a report of {report.get('name')!r}, not of {args.level}")
    os.makedirs(args.into, exist_ok=True)
    for name, path in sources(args).items():
        shutil.copyfile(path, os.path.join(args.into, name))
    for name, path in signoff_files(args.signoff).items():
        if name.endswith(".csv") or name.endswith(".tsv"):
            shutil.copyfile(path, os.path.join(args.into, name))
    write_power(args, report, args.into)
    write_ir(args, report, args.into)
    if args.merged:
        gds, _, partition = args.merged.partition("=")
        check_merged(os.path.join(args.into, gds), partition)


def listing(args):
    expected = args.expect or []
    missing = [name for name in expected
               if not os.path.isfile(os.path.join(args.into, name)) or os.path.getsize(os.path.join(args.into, name)) == 0]
    lines = []
    total = 0
    for folder, _, names in sorted(os.walk(args.into)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if path == os.path.join(args.into, "contents.txt"):
                continue
            size = os.path.getsize(path)
            total += size
            lines.append(f"{size:>12,}  {os.path.relpath(path, args.into)}")
    lines.append(f"{total:>12,}  in {len(lines)} files")
    with open(os.path.join(args.into, "contents.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"Hand-off in {args.into}")
    print("\n".join(lines))
    if missing:
        raise Missing("\n".join(f"{name} is missing or empty" for name in missing))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "pack", "list"))
    parser.add_argument("--level")
    parser.add_argument("--into")
    parser.add_argument("--signoff")
    parser.add_argument("--copy", action="append", default=[])
    parser.add_argument("--needs", action="append", default=[])
    parser.add_argument("--merged")
    parser.add_argument("--expect", nargs="*")
    args = parser.parse_args()
    try:
        if args.step == "check":
            check_inputs(args)
            print(f"PASS hand-off inputs of {args.level}: {len(args.copy)} views and the sign-off outputs in {args.signoff}")
        elif args.step == "pack":
            check_inputs(args)
            pack(args)
        else:
            listing(args)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(error)
        print(f"FAIL hand-off{' of ' + args.level if args.level else ''}: a view is missing, empty or unreadable")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
