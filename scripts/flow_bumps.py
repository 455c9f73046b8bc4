#!/usr/bin/env python3
"""Supply feed points of the bumps over the block, for the sign-off drop analysis."""

import argparse
import re

PITCH = 50.0
PAD = 20.0
LAYER = "M9"


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % LAYER, line)
                if shape and net in straps:
                    width, x1, y1, x2, y2 = (float(value) / units for value in shape.groups())
                    straps[net].append((width, x1, min(y1, y2), max(y1, y2)))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, straps = read_def(args.def_file)
    x_low, y_low, x_high, y_high = die
    centre_x = (x_low + x_high) / 2
    centre_y = (y_low + y_high) / 2

    # Bumps stand on a 50 um grid centred on the outline, VDD at the centre and the
    # rails alternating in a checkerboard. Every bump whose centre lies over the block
    # feeds it.
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    reach_x = int((x_high - x_low) / 2 // PITCH)
    reach_y = int((y_high - y_low) / 2 // PITCH)
    for column in range(-reach_x, reach_x + 1):
        for row in range(-reach_y, reach_y + 1):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bump_x = centre_x + column * PITCH
            bump_y = centre_y + row * PITCH
            bumps[net] += 1
            # Feed points on each strap of the bump's rail under its pad, at the pad's
            # centre line and 8 um either side of it.
            for width, x, bottom, top in straps[net]:
                if abs(x - bump_x) > (PAD + width) / 2:
                    continue
                for offset in (-8.0, 0.0, 8.0):
                    y = bump_y + offset
                    if bottom <= y <= top:
                        points[net].append((x, y))

    print("# %d VDD and %d VSS bumps on a %.0f um pitch over a die of %.3f x %.3f um"
          % (bumps["VDD"], bumps["VSS"], PITCH, x_high - x_low, y_high - y_low))
    for net in ("VDD", "VSS"):
        entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points[net])
        print("sources.%s = [%s]" % (net, entries))


if __name__ == "__main__":
    main()
