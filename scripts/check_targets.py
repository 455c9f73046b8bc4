#!/usr/bin/env python3
"""Holds the build of crux_ebc to the targets that sign-off does not measure."""

import argparse
import json
import re
import sys

SLVT_SHARE_MAX = 0.25
STARTING_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
# The core height is a whole number of rows, so its width to height can only come near the ratio.
RATIO_TOLERANCE = 0.02
# The specification allows 3% per rail at 1.25 times the workload's power. Sign-off
# reports the drop at the workload's own power, and static drop scales with current.
IR_DROP_PCT_MAX = 3.0 / 1.25
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# SLVT share
def slvt_share(netlist):
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", read_text(netlist), re.M)
    cells = [master for master in masters if not master.startswith(PHYSICAL_ONLY)]
    if not cells:
        raise Unreadable(f"no standard cell instances in {netlist}")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt / len(cells), slvt, len(cells)


# Utilization
def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not cells[name]["class"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def netlist_cell_area(netlist, cells):
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", read_text(netlist), re.M):
        if master == "module":
            continue
        if master not in cells or cells[master]["size"] is None:
            raise Unreadable(f"{netlist}: no LEF size for {master}")
        if cells[master]["class"].startswith("CORE") and not master.startswith(PHYSICAL_ONLY):
            width, height = cells[master]["size"]
            area += width * height
            count += 1
    if not count:
        raise Unreadable(f"no standard cell instances in {netlist}")
    return area


def utilization(def_file, lef_files, synth_netlist=None):
    cells = read_lef_cells(lef_files)
    text = read_text(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"no UNITS in {def_file}")
    units = float(units.group(1))

    # The core is the box around the rows and the macros, since rows are cut at macros.
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) ", text, re.M):
        x, y, columns, step = (int(value) for value in row.groups())
        rows.append((x, y, x + columns * step))
    if not rows:
        raise Unreadable(f"no rows in {def_file}")
    levels = sorted({y for _, y, _ in rows})
    height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=0)
    boxes = [(x, y, end, y + height) for x, y, end in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"no COMPONENTS in {def_file}")
    cell_area = 0.0
    macro_area = 0.0
    for component in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        master = component.group(2)
        if master not in cells or cells[master]["size"] is None:
            raise Unreadable(f"{def_file}: no LEF size for {master}")
        width, height = cells[master]["size"]
        if cells[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", component.group(3))
            if not placed:
                raise Unreadable(f"{def_file}: macro {component.group(1)} is not placed")
            x, y = int(placed.group(1)), int(placed.group(2))
            turned = placed.group(3) in ("E", "W", "FE", "FW")
            span_x, span_y = (height, width) if turned else (width, height)
            boxes.append((x, y, x + round(span_x * units), y + round(span_y * units)))
        elif not master.startswith(PHYSICAL_ONLY) and cells[master]["class"].startswith("CORE"):
            cell_area += width * height
    # An ECO level has no floorplan of its own: its cells come from the patched synthesis,
    # placed on release 1.0's core with release 1.0's macros.
    if synth_netlist:
        cell_area = netlist_cell_area(synth_netlist, cells)
    core_width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
    core_height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units
    return (cell_area + macro_area) / (core_width * core_height), cell_area, macro_area, core_width, core_height


# Die and core, the core as the box around the rows and macros
def outline(def_file, lef_files):
    text = read_text(def_file)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise Unreadable(f"no DIEAREA in {def_file}")
    _, _, _, core_width, core_height = utilization(def_file, lef_files)
    return tuple(int(value) / 1000 for value in die.groups()) + (round(core_width, 3), round(core_height, 3))


# Static IR drop
def ir_drops(report_file):
    try:
        report = json.loads(read_text(report_file))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report_file} is not JSON: {error}")
    name = report.get("name", report_file)
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []) or check.get("status") == "n/a":
        raise Unreadable(f"{name}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{name}: no drop measured on {item['name'][5:]} ({item.get('text', '')})")
        drops[item["name"][5:]] = float(value.group(1))
    if not drops:
        said = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise Unreadable(f"{name}: the ir check ({check.get('status')}) gave no drop per net: {said}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        raise Unreadable(f"{name}: no figure ir_drop_pct, so not every net was analysed")
    return name, drops, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/layout/12_final.v", help="netlist for the SLVT share")
    parser.add_argument("--def", dest="def_file", default="build/layout/1_floorplan.def",
                        help="floorplan DEF for the starting utilization")
    parser.add_argument("--synth-netlist", help="synthesized netlist whose cells replace those of the DEF, "
                        "for a level without a floorplan of its own")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--utilization", type=float, default=STARTING_UTILIZATION,
                        help="starting utilization that the specification states for the level")
    parser.add_argument("--outline-def", help="DEF whose die and core the level keeps")
    parser.add_argument("--ratio", type=float, help="core width to height that the specification states for a "
                        "level with an outline of its own")
    parser.add_argument("--lanes", type=int, help="lane count that the bench must report in every sign-off report")
    parser.add_argument("--report", action="append", default=[],
                        help="sign-off report.json of a workload, for the static IR drop; may be repeated")
    args = parser.parse_args()

    results = []

    def judge(target, passed, text):
        results.append(passed)
        print(f"check_targets: {'PASS' if passed else 'FAIL'} {target}: {text}")

    try:
        share, slvt, total = slvt_share(args.netlist)
        judge("slvt_share", share <= SLVT_SHARE_MAX,
              f"{100 * share:.1f}% ({slvt} of {total} cells, at most {100 * SLVT_SHARE_MAX:.0f}%) in {args.netlist}")
    except Unreadable as error:
        judge("slvt_share", False, str(error))

    try:
        used, cell_area, macro_area, width, height = utilization(args.def_file, args.lef, args.synth_netlist)
        source = f"cells of {args.synth_netlist} on {args.def_file}" if args.synth_netlist else args.def_file
        judge("starting_utilization", abs(used - args.utilization) <= UTILIZATION_TOLERANCE,
              f"{100 * used:.1f}% ({100 * args.utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.1f} points), "
              f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 in a core of {width:.2f} x {height:.2f} um, "
              f"{source}")
    except Unreadable as error:
        judge("starting_utilization", False, str(error))

    if args.ratio:
        try:
            _, _, _, width, height = utilization(args.def_file, args.lef)
            judge("core_ratio", abs(width / height - args.ratio) <= RATIO_TOLERANCE,
                  f"{width / height:.4f} ({width:.3f} x {height:.3f} um, {args.ratio} within {RATIO_TOLERANCE}) "
                  f"in {args.def_file}")
        except Unreadable as error:
            judge("core_ratio", False, str(error))

    if args.lanes:
        for report_file in args.report:
            try:
                report = json.loads(read_text(report_file))
                lanes = report.get("figures", {}).get("bench_lanes")
                if lanes is None:
                    raise Unreadable(f"{report_file}: no figure bench_lanes")
                judge(f"lanes {report.get('name', report_file)}", lanes == args.lanes,
                      f"the bench reads {lanes:g} lanes from ID ({args.lanes} expected)")
            except (Unreadable, json.JSONDecodeError) as error:
                judge("lanes", False, str(error))

    if args.outline_def:
        try:
            kept = outline(args.outline_def, args.lef)
            built = outline(args.def_file, args.lef)
            judge("outline", kept == built, f"die and core {built} um against {kept} um of {args.outline_def}")
        except Unreadable as error:
            judge("outline", False, str(error))

    for report_file in args.report:
        try:
            name, drops, worst = ir_drops(report_file)
        except Unreadable as error:
            judge("ir_drop", False, str(error))
            continue
        for net, drop in sorted(drops.items()):
            judge(f"ir_drop {name} {net}", drop <= IR_DROP_PCT_MAX,
                  f"{drop:.3g}% at the workload's power (at most {IR_DROP_PCT_MAX:.1f}%, "
                  f"which is 3% at 1.25 times the power)")
        if abs(worst - max(drops.values())) > 1e-3 * max(1.0, worst):
            judge(f"ir_drop {name}", False, f"figure ir_drop_pct {worst:.3g}% differs from the worst net, "
                  f"{max(drops.values()):.3g}%")

    missed = results.count(False)
    print(f"check_targets: {'FAIL' if missed else 'PASS'}, {len(results) - missed} of {len(results)} targets met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
