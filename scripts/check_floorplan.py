#!/usr/bin/env python3
"""Holds a placed crux_ebc DEF and the layout settings to the floorplan and scan rules."""

import argparse
import re
import sys

LANE_ORIENT = {0: "FN", 1: "N", 2: "S", 3: "FS"}  # MY, R0, R180, MX
LANE_EDGE = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}
WEST_PORTS = ["clk", "rst_n", "in_valid", "in_last", "in_band", "in_data", "in_ready",
              "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_sof", "ring_in_data",
              "ring_out_valid", "ring_out_sof", "ring_out_data",
              "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "scan_en", "test_mode", "scan_in"]
EAST_PORTS = ["out_valid", "out_last", "out_data", "out_lane", "out_plane", "out_pass",
              "out_length", "out_ready", "scan_out"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Size, pin directions and pin-bearing edge (as x in R0) of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "pin_x": [], "class": ""}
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
            elif name and pin and words[0] == "RECT" and cells[name]["pins"][pin]["use"] == "SIGNAL":
                cells[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000, "die": None}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("-"):
            continue
        if section == "COMPONENTS":
            words = text.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][plain(words[1])] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            words = text.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\w+)", text)
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            design["pins"][plain(words[1])] = {
                "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "layer": layer.group(1) if layer else None,
            }
        elif section == "NETS":
            words = text.split()
            members = re.findall(r"\( (\S+) (\S+) \)", text)
            design["nets"][plain(words[1])] = [(plain(inst), pin) for inst, pin in members]
    return design


def port_bits(design, names):
    bits = []
    for name in names:
        found = [pin for pin in design["pins"] if pin == name or re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
        bits += sorted(found, key=lambda pin: int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline-def", help="DEF whose die and core a grade keeps, in place of the "
                        "outline that the settings size")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    failures = []
    notes = []

    def um(value):
        return value / units

    # Outline and utilization
    # The core is the die less the margin of the settings, since rows are cut at macros.
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (um(die[0]) + margin, um(die[1]) + margin, um(die[2]) - margin, um(die[3]) - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    if args.outline_def:
        reference = read_def(args.outline_def)
        if reference["die"] != die or reference["units"] != units:
            failures.append(f"die {die} differs from {reference['die']} of {args.outline_def}")
        else:
            notes.append(f"die and core equal to those of {args.outline_def}")
    else:
        if abs(ratio - float(settings["width_to_height"])) > 0.02:
            failures.append(f"core is {core_width:.2f} x {core_height:.2f} um, ratio {ratio:.3f}, not {settings['width_to_height']}")
        if abs(float(settings["utilization"]) - 0.52) > 1e-6:
            failures.append(f"starting utilization in the settings is {settings['utilization']}, not 0.52")
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = cells.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if cells.get(component["master"], {}).get("class") == "BLOCK":
            macro_area += width * height
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    notes.append(f"core {core_width:.2f} x {core_height:.2f} um, placed utilization {100 * utilization:.1f}% "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if not 0.52 <= utilization <= 0.62:
        failures.append(f"placed utilization {100 * utilization:.1f}% lies outside 52% to 62%")

    # Macros: lane corner, edge, orientation and clearance in front of the pin edge
    clearance = float(settings["macro_pin_clearance"])
    boxes = {}
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("class") != "BLOCK":
            continue
        width, height = cells[component["master"]]["size"]
        x, y = um(component["at"][0]), um(component["at"][1])
        boxes[name] = (x, y, x + width, y + height, component)
    for name, (left, bottom, right, top, component) in boxes.items():
        lane = re.search(r"g_lane\[(\d+)\]", name)
        if not lane:
            failures.append(f"macro {name} belongs to no lane")
            continue
        lane = int(lane.group(1))
        side, edge = LANE_EDGE[lane]
        if component["orient"] != LANE_ORIENT[lane]:
            failures.append(f"macro {name} is {component['orient']}, lane {lane} wants {LANE_ORIENT[lane]}")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is not fixed")
        if edge == "north" and not 0 <= core[3] - top <= 0.05:
            failures.append(f"macro {name} is {core[3] - top:.3f} um from the north edge")
        if edge == "south" and not 0 <= bottom - core[1] <= 0.05:
            failures.append(f"macro {name} is {bottom - core[1]:.3f} um from the south edge")
        if side == "west" and left > core[0] + core_width / 2 or side == "east" and right < core[0] + core_width / 2:
            failures.append(f"macro {name} of lane {lane} is not in the {side} half")
        pin_x = cells[component["master"]]["pin_x"]
        pins_west = sum(pin_x) / len(pin_x) < cells[component["master"]]["size"][0] / 2
        if component["orient"] in ("FN", "S"):
            pins_west = not pins_west
        front = (left - clearance, bottom, left, top) if pins_west else (right, bottom, right + clearance, top)
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6:
            failures.append(f"macro {name} has its pins against the core edge")
        for other, (o_left, o_bottom, o_right, o_top, _) in boxes.items():
            if other != name and front[0] < o_right - 1e-6 and o_left < front[2] - 1e-6 and front[1] < o_top and o_bottom < front[3]:
                failures.append(f"macro {other} lies within {clearance} um of the pins of {name}")
        facing = "west" if pins_west else "east"
        if facing == side:
            failures.append(f"macro {name} faces {facing}, away from its lane")
    notes.append(f"{len(boxes)} macros checked")

    # Pins: sides and order
    die_left, die_bottom, die_right, die_top = (um(value) for value in die)

    def side_of(pin):
        x, y = (um(value) for value in design["pins"][pin]["at"])
        distance = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distance, key=distance.get), x, y

    for wanted, names, axis, descending in (("west", WEST_PORTS, 2, True), ("east", EAST_PORTS, 2, True)):
        bits = port_bits(design, names)
        placed = [side_of(pin) for pin in bits]
        wrong = [pin for pin, place in zip(bits, placed) if place[0] != wanted]
        if wrong:
            failures.append(f"{len(wrong)} pins are not on the {wanted} edge, such as {wrong[0]}")
        positions = [place[axis] for place in placed]
        if positions != sorted(positions, reverse=descending) or len(set(positions)) != len(positions):
            failures.append(f"pins on the {wanted} edge are not in the port order")
    ft_in = port_bits(design, ["ft_in"])
    ft_out = port_bits(design, ["ft_out"])
    if len(ft_in) != len(ft_out):
        failures.append("ft_in and ft_out differ in width")
    for north, south in zip(ft_in, ft_out):
        north_side, north_x, _ = side_of(north)
        south_side, south_x, _ = side_of(south)
        if north_side != "north" or south_side != "south":
            failures.append(f"{north} or {south} is not on its edge")
            break
        if abs(north_x - south_x) > 1e-3:
            failures.append(f"{north} and {south} stand at different x")
            break
    north_x = [side_of(pin)[1] for pin in ft_in]
    if north_x != sorted(north_x):
        failures.append("ft_in bits do not run from west to east")
    for pin in design["pins"]:
        if design["pins"][pin]["layer"] not in LAYER_ORDER[:7]:
            failures.append(f"pin {pin} is on {design['pins'][pin]['layer']}, above the signal layers")
            break

    # Scan chains: links, group clocks and balance
    driver_of = {}
    nets_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            nets_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)

    def source_net(net, seen=0):
        """The net before any buffers that layout put on it."""
        driver = driver_of.get(net)
        if driver is None or seen > 20:
            return net
        master = design["components"][driver[0]]["master"]
        if master.startswith("BUF"):
            return source_net(nets_of.get((driver[0], "A")), seen + 1)
        return net

    def clock_group(inst, seen=0):
        net = nets_of.get((inst, "CLK"))
        driver = driver_of.get(net)
        if driver is None or seen > 20:
            return None
        source, _ = driver
        mux = re.fullmatch(r"g_group_clock\[(\d+)\]\.u_clock_mux\.u_mux", source)
        if mux:
            return int(mux.group(1))
        if source == "u_ring_clock_mux.u_mux":
            return 0
        master = design["components"][source]["master"]
        if master.startswith("ICG"):
            return clock_group(source, seen + 1)
        if master.startswith(("BUF", "CKINV", "INV")):
            upstream = nets_of.get((source, "A"))
            driver = driver_of.get(upstream)
            if driver is None:
                return None
            nets_of[(source, "CLK")] = upstream
            return clock_group(source, seen + 1)
        return None

    lengths = []
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    chained = set()
    per_group = {}
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        words = re.findall(r"\{[^}]*\}|\S+", line)
        chain, group, length, scan_in, scan_out = int(words[0]), int(words[1]), int(words[2]), words[3], words[4]
        flops = [word.strip("{}") for word in words[5:]]
        if group != chain // 8:
            failures.append(f"chain {chain} is listed in group {group}")
        if length != len(flops):
            failures.append(f"chain {chain} lists {len(flops)} flops, not {length}")
        lengths.append(len(flops))
        per_group[group] = per_group.get(group, 0) + len(flops)
        previous = nets_of.get(("PIN", scan_in))
        for flop in flops:
            if flop not in scan_flops:
                failures.append(f"chain {chain}: {flop} is no scan flop in the layout")
                break
            if previous is None or source_net(nets_of.get((flop, "SI"))) != previous:
                failures.append(f"chain {chain}: {flop} is not linked to the flop before it")
                break
            flop_group = clock_group(flop)
            if flop_group != group:
                failures.append(f"chain {chain}: {flop} is clocked by group {flop_group}, not {group}")
                break
            previous = nets_of.get((flop, "QN"))
            chained.add(flop)
        else:
            if source_net(nets_of.get(("PIN", scan_out))) != previous:
                failures.append(f"chain {chain} does not end on {scan_out}")
            if re.search(r"\.stage1(\[\d+\])?\$", flops[-1]):
                failures.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    if len(lengths) != 32:
        failures.append(f"{len(lengths)} chains, not 32")
    missing = scan_flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths:
        notes.append(f"chains of {min(lengths)} to {max(lengths)} flops; groups {[per_group[g] for g in sorted(per_group)]}")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops, more than one")

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if LAYER_ORDER.index(low) < 0 or LAYER_ORDER.index(high) > LAYER_ORDER.index("M7"):
            failures.append(f"{key} {settings[key]} reach beyond M1 to M7")
    if settings.get("signal_layer_top") != "M7":
        failures.append("the top signal layer in the settings is not M7")

    for note in notes:
        print("check_floorplan: " + note)
    for failure in failures:
        print("check_floorplan: FAIL " + failure)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
