#!/usr/bin/env python3
"""Mean cell position of every unit in a placed or routed DEF."""

import argparse
import re
import sys

# Lane units by the instance paths that synthesis keeps: the lane's own logic is flat,
# so its context formation and pass engines are known by their registers and gates.
LANE_UNITS = ("u_context", "u_cup_engine", "u_spp_engine", "u_mrp_engine")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def unit_of(name):
    name = name.replace("\\", "")
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)", name)
    if lane:
        part = lane.group(2)
        return f"lane {lane.group(1)} " + (part if part in LANE_UNITS else "other")
    top = re.match(r"(u_(?:intake|output|ring_node|registers|feedthrough))\.", name)
    return top.group(1) if top else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    units = 1000.0
    sums = {}
    die = None
    in_components = False
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match or match.group(2).startswith(PHYSICAL_ONLY):
                    continue
                unit = unit_of(match.group(1))
                if unit is None:
                    continue
                total = sums.setdefault(unit, [0, 0.0, 0.0])
                total[0] += 1
                total[1] += int(match.group(3)) / units
                total[2] += int(match.group(4)) / units
    if not sums or die is None:
        print(f"unit_positions: no placed units in {args.def_file}")
        return 1

    print(f"unit_positions: {args.def_file}, die {die[2]:.1f} x {die[3]:.1f} um")
    print(f"{'unit':<24} {'cells':>7} {'x um':>8} {'y um':>8}")
    for unit in sorted(sums):
        count, x, y = sums[unit]
        print(f"{unit:<24} {count:>7} {x / count:>8.1f} {y / count:>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
