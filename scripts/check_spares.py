#!/usr/bin/env python3
"""Counts the spare cells of a DEF by island and kind against the spare stage's list."""

import argparse
import math
import re
import sys

NAME = re.compile(r"^spare_(\w+?)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = ("tielo", "tiehi")


def read_mix(path):
    text = open(path).read()
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S)
    high = re.search(r"^set spare_tied_high \{(.*?)\}", text, re.M)
    if not mix or not high:
        sys.exit(f"check_spares: no spare_mix or spare_tied_high in {path}")
    words = mix.group(1).split()
    kinds = {}
    for index in range(0, len(words), 3):
        kind, master, count = words[index:index + 3]
        kinds[kind] = (master, int(count))
    return kinds, set(high.group(1).split())


def read_list(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, island, x, y = line.split()
        spares[name] = {"master": master, "island": island, "at": (float(x), float(y))}
    return spares


def read_lef(paths):
    """Size and signal pin directions of each cell."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                cells[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path, cells):
    """Spare components, every spare pin's net, and the area of all standard cells."""
    components = {}
    pin_net = {}
    cell_area = 0.0
    units = 1000.0
    section = None
    net = None
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("NETS "):
                section = "NETS"
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "COMPONENTS" and stripped.startswith("- "):
            words = stripped.split()
            name, master = words[1].replace("\\", ""), words[2]
            size = cells.get(master, {}).get("size", (0.0, 0.0))
            if cells.get(master, {}).get("class") == "CORE" and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                cell_area += size[0] * size[1]
            if name.startswith("spare_"):
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                components[name] = {
                    "master": master,
                    "at": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
                }
        elif section == "NETS":
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            for instance, pin in re.findall(r"\( (spare_\S+) (\S+) \)", stripped):
                pin_net[(instance, pin)] = net
    return components, pin_net, cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--list", required=True, help="spare_cells.txt of the spare stage")
    parser.add_argument("--settings", required=True, help="layout settings with spare_mix and spare_tied_high")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--eco", action="store_true",
                        help="spares whose pins left their island's ties count as used, not as faults")
    args = parser.parse_args()

    mix, tied_high = read_mix(args.settings)
    planned = read_list(args.list)
    cells = read_lef(args.lef)
    components, pin_net, cell_area = read_def(args.def_file, cells)
    failures = []

    # The list against the mix
    islands = {}
    for name, spare in planned.items():
        match = NAME.match(name)
        if not match or match.group(1) != spare["island"] or match.group(2) not in mix:
            failures.append(f"{name} in the list is named for no island and kind of the mix")
            continue
        kind = match.group(2)
        if spare["master"] != mix[kind][0]:
            failures.append(f"{name} in the list is {spare['master']}, the mix gives {mix[kind][0]}")
        spare["kind"] = kind
        islands.setdefault(spare["island"], []).append(name)
    for island, names in islands.items():
        for kind, (master, count) in mix.items():
            listed = sum(1 for name in names if planned[name].get("kind") == kind)
            if listed != count:
                failures.append(f"island {island} lists {listed} {kind}, the mix gives {count}")

    # The DEF against the list
    by_kind = {kind: {"planned": 0, "found": 0, "missing": 0, "used": 0, "faults": 0} for kind in mix}
    by_island = {island: {"planned": 0, "found": 0, "missing": 0, "used": 0, "faults": 0, "moved": 0.0}
                 for island in islands}
    area = 0.0
    for name, spare in sorted(planned.items()):
        kind = spare.get("kind")
        if kind is None:
            continue
        island = spare["island"]
        tally = [by_kind[kind], by_island[island]]
        for counts in tally:
            counts["planned"] += 1
        component = components.get(name)
        if component is None or component["master"] != spare["master"]:
            failures.append(f"{name} ({spare['master']}) is " +
                            ("missing" if component is None else f"a {component['master']}"))
            for counts in tally:
                counts["missing"] += 1
            continue
        for counts in tally:
            counts["found"] += 1
        width, height = cells.get(component["master"], {}).get("size", (0.0, 0.0))
        area += width * height
        if component["at"]:
            moved = math.dist(component["at"], spare["at"])
            by_island[island]["moved"] = max(by_island[island]["moved"], moved)

        # Ties: each input on its island's tie net, each tie cell driving that net, outputs open
        pins = cells.get(component["master"], {}).get("pins", {})
        own = f"spare_{island}_{kind if kind in TIE_KINDS else ('tiehi' if kind in tied_high else 'tielo')}"
        faults = []
        for pin, info in sorted(pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if kind in TIE_KINDS:
                if net != own:
                    faults.append(f"{pin} drives {net or 'no net'}, not {own}")
            elif info["direction"] == "INPUT" and net != own:
                faults.append(f"{pin} is on {net or 'no net'}, not {own}")
            elif info["direction"] == "OUTPUT" and net is not None:
                faults.append(f"{pin} drives {net}")
        if faults and args.eco and kind not in TIE_KINDS:
            for counts in tally:
                counts["used"] += 1
        elif faults:
            failures.append(f"{name}: " + "; ".join(faults))
            for counts in tally:
                counts["faults"] += 1

    unlisted = sorted(set(components) - set(planned))

    # Tables
    print(f"check_spares: {args.def_file} against {args.list}")
    print(f"{'kind':<7} {'master':<22} {'each':>4} {'planned':>7} {'found':>6} {'missing':>7} {'used':>5} {'faults':>6}")
    for kind, (master, count) in mix.items():
        counts = by_kind[kind]
        print(f"{kind:<7} {master:<22} {count:>4} {counts['planned']:>7} {counts['found']:>6} "
              f"{counts['missing']:>7} {counts['used']:>5} {counts['faults']:>6}")
    totals = {key: sum(counts[key] for counts in by_kind.values()) for key in ("planned", "found", "missing", "used", "faults")}
    print(f"{'all':<7} {'':<22} {sum(count for _, count in mix.values()):>4} {totals['planned']:>7} {totals['found']:>6} "
          f"{totals['missing']:>7} {totals['used']:>5} {totals['faults']:>6}")
    print()
    print(f"{'island':<9} {'planned':>7} {'found':>6} {'missing':>7} {'used':>5} {'faults':>6} {'moved um':>8}")
    for island in sorted(islands, key=lambda name: (name.startswith("z"), name)):
        counts = by_island[island]
        print(f"{island:<9} {counts['planned']:>7} {counts['found']:>6} {counts['missing']:>7} {counts['used']:>5} "
              f"{counts['faults']:>6} {counts['moved']:>8.2f}")
    print()
    zones = sum(1 for island in islands if island.startswith("z"))
    print(f"check_spares: {len(islands)} islands ({len(islands) - zones} on the grid, {zones} in the zones), "
          f"{totals['found']} of {totals['planned']} spares found, {area:.1f} um2, "
          f"{100 * area / cell_area if cell_area else 0:.2f}% of {cell_area:.1f} um2 of standard cells")
    if unlisted:
        print(f"check_spares: note: {len(unlisted)} spare_ cells are not in the list, such as {unlisted[0]}")
    for failure in failures[:20]:
        print(f"check_spares: {failure}")
    if len(failures) > 20:
        print(f"check_spares: and {len(failures) - 20} more")
    print(f"check_spares: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
