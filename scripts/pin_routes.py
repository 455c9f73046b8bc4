#!/usr/bin/env python3
"""Routes of the west and east pins on a routed DEF: which pins sit behind a macro row,
the layers their nets use, wire length against the straight reach, and the first cell."""

import argparse
import re
import sys
from collections import defaultdict


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    scale = None
    die = None
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = []

    def finish(text):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if match:
                components[name] = (master, int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            joined = " ".join(words)
            layer = re.search(r"\+ LAYER (\w+)", joined)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
            if layer and place:
                pins[name] = (layer.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            joined = " ".join(words)
            head = joined.split("+")[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            segments = []
            for part in re.split(r"\b(?:ROUTED|NEW)\b", joined)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
                x = y = None
                coords = []
                for px, py in points:
                    x = x if px == "*" else int(px) / scale
                    y = y if py == "*" else int(py) / scale
                    coords.append((x, y))
                segments.append((layer, coords))
            nets[name] = (members, segments)

    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    finish(" ".join(statement))
                    statement = []
    if scale is None or die is None:
        sys.exit("pin routes: no UNITS or DIEAREA in the DEF")
    return die, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--detail", action="store_true", help="one line per pin")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file, sizes)
    width, height = die

    # Macro rows along the west and east edges: y spans of macros within 2 um of the edge
    spans = {"west": [], "east": []}
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes or not (master.startswith("fakeram") or master.startswith("fakeregfile")):
            continue
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if x < 2.0:
            spans["west"].append((y, y + size_y, x + size_x))
        if x + size_x > width - 2.0:
            spans["east"].append((y, y + size_y, width - x))
    if not spans["west"] and not spans["east"]:
        sys.exit("pin routes: no macro row on the west or east edge")

    net_of_pin = {}
    for name, (members, _) in nets.items():
        for inst, term in members:
            if inst == "PIN":
                net_of_pin[term] = name

    rows = []
    for pin, (layer, x, y) in pins.items():
        if x < 0.5:
            side = "west"
        elif x > width - 0.5:
            side = "east"
        else:
            continue
        net_name = net_of_pin.get(pin)
        if net_name is None:
            sys.exit(f"pin routes: no net on pin {pin}")
        members, segments = nets[net_name]
        if not segments:
            sys.exit(f"pin routes: net {net_name} of pin {pin} is not routed")
        behind = None
        for low, high, depth in spans[side]:
            if low <= y <= high:
                behind = depth
        length = defaultdict(float)
        margin_run = 0.0
        for seg_layer, coords in segments:
            for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                run = abs(x1 - x0) + abs(y1 - y0)
                length[seg_layer] += run
                edge_x = x0 if side == "west" else width - x0
                if x0 == x1 and edge_x < 1.08 and abs(y1 - y0) > 0:
                    margin_run += abs(y1 - y0)
        cells = [(inst, term) for inst, term in members if inst != "PIN"]
        nearest = None
        for inst, term in cells:
            component = components.get(inst) or components.get(inst.replace("\\", ""))
            if component is None:
                continue
            master, cx, cy, _ = component
            reach = abs(cx - x) + abs(cy - y)
            if nearest is None or reach < nearest[0]:
                nearest = (reach, unescape(inst), master, cx)
        if nearest is None:
            sys.exit(f"pin routes: no placed cell on net {net_name}")
        total = sum(length.values())
        rows.append({
            "pin": pin, "side": side, "y": y, "behind": behind is not None,
            "layers": "".join(sorted(set(l[1:] for l, run in length.items() if run > 0))) or "-",
            "top": max((int(l[1:]) for l, run in length.items() if run > 0), default=0),
            "length": total, "reach": nearest[0], "cell": nearest[2], "cell_x": nearest[3],
            "fanout": len(cells), "margin_run": margin_run,
            "port_buffer": nearest[2].startswith("BUF") and len(cells) == 1,
        })

    if args.detail:
        print("side pin y_um behind layers length_um reach_um detour first_cell fanout margin_run_um")
        for row in sorted(rows, key=lambda r: (r["side"], -r["y"])):
            print(f"{row['side']} {unescape(row['pin'])} {row['y']:.2f} {int(row['behind'])} M{row['layers']} "
                  f"{row['length']:.1f} {row['reach']:.1f} {row['length'] / max(row['reach'], 0.1):.2f} "
                  f"{row['cell']} {row['fanout']} {row['margin_run']:.1f}")

    print("side  place      pins  top_layer(M4/M5/M6/M7)  mean_length_um  mean_reach_um  mean_detour  "
          "max_detour  port_buffer  margin_runs")
    for side in ("west", "east"):
        for behind in (True, False):
            group = [r for r in rows if r["side"] == side and r["behind"] == behind]
            if not group:
                continue
            tops = defaultdict(int)
            for r in group:
                tops[r["top"]] += 1
            # detour only where the pin drives or is driven by one cell
            detours = [r["length"] / max(r["reach"], 0.1) for r in group if r["fanout"] == 1] or [0.0]
            print(f"{side:5s} {'behind' if behind else 'open':8s} {len(group):6d}  "
                  f"{tops[4]:4d}/{tops[5]:3d}/{tops[6]:3d}/{tops[7]:3d}          "
                  f"{sum(r['length'] for r in group) / len(group):14.1f}  "
                  f"{sum(r['reach'] for r in group) / len(group):13.1f}  "
                  f"{sum(detours) / len(detours):11.2f}  {max(detours):10.2f}  "
                  f"{sum(r['port_buffer'] for r in group):11d}  {sum(r['margin_run'] > 2.0 for r in group):11d}")


if __name__ == "__main__":
    main()
