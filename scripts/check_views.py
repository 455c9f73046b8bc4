#!/usr/bin/env python3
"""Holds the hand-off views of a block to each other: the abstract against the routed DEF and the
port table of the interface document, and each timing model against OpenSTA. With --reference-def
the abstract's pins are also held to those of an earlier level."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time


class ViewError(Exception):
    pass


# Port table

def read_port_table(path):
    """Signal pins in the order of the port table, each with its direction and edge."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?:^\S[^\n]*\n[-=]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path} has no Ports section")
    rows = re.findall(r"^   \* - (.*?)\n((?:     - .*\n)+)", section.group(1), re.M)
    pins = []
    for first, rest in rows:
        cells = [first] + re.findall(r"^     - (.*)$", rest, re.M)
        names = re.findall(r"``([^`]+)``", cells[0])
        if not names:
            continue
        if " to " in cells[0] and len(names) == 2:
            stem, low = re.match(r"(.*?)(\d+)$", names[0]).groups()
            high = int(re.match(r".*?(\d+)$", names[1]).group(1))
            names = [f"{stem}{index}" for index in range(int(low), high + 1)]
        direction = {"in": "INPUT", "out": "OUTPUT"}[cells[1].strip()]
        width = int(cells[2])
        edge = cells[3].strip()
        for name in names:
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            pins.extend((bit, direction, edge) for bit in bits)
    if not pins:
        raise ViewError(f"{path}: no ports in the Ports table")
    return pins


# Abstract

def read_lef(path):
    macro = {"pins": [], "obstructions": set(), "size": None}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"].append(pin)
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin and layer:
            pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin["name"]:
                pin = None
            elif words[1] != "PORT":
                in_obstruction = False
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die, signal pins, supply pins and the layers that carry wires."""
    design = {"pins": {}, "supplies": {}, "wired": set(), "die": None}
    scale = 1000.0
    section = None
    pin = None
    shapes = []
    wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.match(r"-?\d+$", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section in ("NETS", "SPECIALNETS"):
            design["wired"].update(wire.findall(line))
            continue
        if words[0] == "-":
            name = words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            pin = {"direction": direction, "shapes": []}
            design["supplies" if "SPECIAL" in words else "pins"][name] = pin
            shapes = []
        elif pin is not None and words[:2] == ["+", "LAYER"]:
            numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
            shapes.append((words[2], numbers[:4]))
        elif pin is not None and words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
            x, y = float(words[3]), float(words[4])
            transform = ORIENTATIONS[words[6]]
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [transform(x1, y1), transform(x2, y2)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                pin["shapes"].append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
            shapes = []
    return design


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touching = [side for side, hit in (("west", x1 <= 0.0005), ("east", x2 >= width - 0.0005),
                                       ("south", y1 <= 0.0005), ("north", y2 >= height - 0.0005)) if hit]
    return touching[0] if len(touching) == 1 else None


def check_pins(lef_path, def_path, table):
    faults = []
    lef = read_lef(lef_path)
    routed = read_def(def_path)
    x0, y0, width, height = routed["die"]
    if (x0, y0) != (0.0, 0.0) or lef["size"] is None or \
            abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        faults.append(f"the abstract's size {lef['size']} is not the die's {width} x {height}")

    signals = [pin for pin in lef["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supplies = {pin["use"] for pin in lef["pins"]} & {"POWER", "GROUND"}
    if supplies != {"POWER", "GROUND"}:
        faults.append(f"the abstract has supply pins of {sorted(supplies) or 'no'} use, not POWER and GROUND")

    names = [pin["name"] for pin in signals]
    wanted = [name for name, _, _ in table]
    for label, have in (("abstract", set(names)), ("DEF", set(routed["pins"]))):
        for name in sorted(set(wanted) - have):
            faults.append(f"the {label} has no pin {name}")
        for name in sorted(have - set(wanted)):
            faults.append(f"the {label} has pin {name}, which the port table does not list")
    if len(set(names)) != len(names):
        faults.append("the abstract lists a pin twice")

    # Shapes, sides and directions
    table_of = {name: (direction, edge) for name, direction, edge in table}
    side_of = {}
    for pin in signals:
        name = pin["name"]
        if name not in table_of or name not in routed["pins"]:
            continue
        direction, edge = table_of[name]
        placed = routed["pins"][name]
        if len(pin["shapes"]) != 1 or len(placed["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes in the abstract, {len(placed['shapes'])} in the DEF, not one each")
            continue
        (layer, rect), (placed_layer, placed_rect) = pin["shapes"][0], placed["shapes"][0]
        if layer != placed_layer:
            faults.append(f"{name}: on {layer} in the abstract and on {placed_layer} in the DEF")
        if any(abs(a - b) > 0.0005 for a, b in zip(rect, placed_rect)):
            faults.append(f"{name}: at {rect} in the abstract and at {tuple(round(v, 3) for v in placed_rect)} in the DEF")
        if pin["direction"] != direction or placed["direction"] != direction:
            faults.append(f"{name}: {pin['direction']} in the abstract, {placed['direction']} in the DEF, {direction} in the port table")
        side = edge_of(rect, width, height)
        side_of[name] = (side, rect)
        if side != edge:
            faults.append(f"{name}: on the {side or 'no single'} edge, where the port table puts it on the {edge} edge")

    # Order
    if names != wanted and set(names) == set(wanted):
        first = next(index for index, (have, want) in enumerate(zip(names, wanted)) if have != want)
        faults.append(f"the abstract's pin {first + 1} is {names[first]}, where the port table has {wanted[first]}")
    for edge in ("west", "east", "north", "south"):
        along = [(name, side_of[name][1]) for name in wanted if name in side_of and side_of[name][0] == edge]
        for (before, first), (after, second) in zip(along, along[1:]):
            if edge in ("west", "east") and not first[1] > second[1]:
                faults.append(f"{after} is not below {before} on the {edge} edge")
            if edge in ("north", "south") and not first[0] < second[0]:
                faults.append(f"{after} is not east of {before} on the {edge} edge")

    # Obstructions
    for layer in sorted(routed["wired"] - lef["obstructions"]):
        faults.append(f"the DEF has wires on {layer}, which the abstract does not obstruct")

    layers = ", ".join(sorted(routed["wired"], key=lambda name: int(name[1:])))
    summary = (f"{len(signals)} signal pins held to the DEF and the port table (name, layer, edge, position, "
               f"order), obstructions checked on {layers}")
    return faults, summary


# Pins of a reference level

def edge_rank(rect, width, height):
    """Sort key of a signal pin in the hand-off's order: west then east from top to bottom,
    north then south from west to east."""
    side = edge_of(rect, width, height)
    if side is None:
        return None
    position = {"west": -rect[1], "east": -rect[1], "north": rect[0], "south": rect[0]}[side]
    return (["west", "east", "north", "south"].index(side), position)


def bounding_box(shapes):
    return (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
            max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))


def check_reference_pins(lef_path, reference_path):
    """The abstract's pins against those of another level's final DEF. Every pin must keep its
    name, layers and shapes, and the signal pins their order, which the hand-off derives from
    their edges and positions."""
    faults = []
    lef = read_lef(lef_path)
    reference = read_def(reference_path)
    _, _, width, height = reference["die"]
    if lef["size"] is None or abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        faults.append(f"the abstract's size {lef['size']} is not the reference die's {width} x {height}")

    # Names
    have = {pin["name"]: pin for pin in lef["pins"]}
    wanted = {**reference["pins"], **reference["supplies"]}
    for name in sorted(set(wanted) - set(have)):
        faults.append(f"the abstract has no pin {name}, which the reference has")
    for name in sorted(set(have) - set(wanted)):
        faults.append(f"the abstract has pin {name}, which the reference does not have")

    # Layers and shapes, to the nanometre
    def outline(shapes):
        return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes)

    for name in sorted(set(have) & set(wanted)):
        mine, theirs = outline(have[name]["shapes"]), outline(wanted[name]["shapes"])
        if mine == theirs:
            continue
        if len(mine) == 1 and len(theirs) == 1:
            faults.append(f"{name}: {mine[0][0]} {mine[0][1]} in the abstract, {theirs[0][0]} {theirs[0][1]} in the reference")
        else:
            unmatched = len(set(mine) ^ set(theirs))
            faults.append(f"{name}: {len(mine)} shapes in the abstract, {len(theirs)} in the reference, {unmatched} of them not in both")

    # Order
    ranked = []
    for name, pin in reference["pins"].items():
        rank = edge_rank(bounding_box(pin["shapes"]), width, height) if pin["shapes"] else None
        if rank is None:
            faults.append(f"the reference's pin {name} lies on no single edge of the die")
        else:
            ranked.append((rank, name))
    order = [name for _, name in sorted(ranked)]
    listed = [pin["name"] for pin in lef["pins"]]
    signals = [name for name in listed if name not in reference["supplies"]]
    if signals != order:
        first = next((index for index, (mine, theirs) in enumerate(zip(signals, order)) if mine != theirs),
                     min(len(signals), len(order)))
        mine = signals[first] if first < len(signals) else "missing"
        theirs = order[first] if first < len(order) else "missing"
        faults.append(f"the abstract's signal pin {first + 1} is {mine}, where the reference's order has {theirs}")
    supplies_first = [name for name in listed[:len(signals)] if name in reference["supplies"]]
    if supplies_first:
        faults.append(f"the abstract lists supply pin {supplies_first[0]} before a signal pin")

    summary = (f"{len(reference['pins'])} signal and {len(reference['supplies'])} supply pins held to "
               f"{reference_path} (name, layer, shape and position, order)")
    return faults, summary


# Timing models

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read()) + ["}"]
    position = 0

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ViewError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = args
        position += 1

    root = Group("root", [])
    body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in ",".join(text if isinstance(text, list) else [text]).split(",")]


def lookup(table, templates, variables):
    """Linear interpolation of a table at the given variables, as a timer does."""
    template = templates.get(table.args[0], {}) if table.args else {}
    rows = [numbers(row) for row in table.attributes["values"]]
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        if key in table.attributes or key in template:
            axes.append((template.get(f"variable_{index}"), numbers(table.attributes.get(key, template.get(key)))))
    if not axes:
        return rows[0][0]

    def position(axis, value):
        points = axis[1]
        if len(points) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(points) - 1 and points[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - points[lower]) / (points[upper] - points[lower])

    for name, _ in axes:
        if name not in variables:
            raise ViewError(f"no value for the table variable {name}")
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        lower, upper, share = position(axes[0], variables[axes[0][0]])
        return values[lower] + share * (values[upper] - values[lower])
    low1, high1, share1 = position(axes[0], variables[axes[0][0]])
    low2, high2, share2 = position(axes[1], variables[axes[1][0]])
    first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return first + share1 * (second - first)


def model_figures(path, loads):
    """Setup and hold at ideal slews, and clock-to-output at an ideal clock slew into each output's
    load: {(kind, port, clock, edge, rf): ps}."""
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{path}: units other than ps and fF")
    templates = {group.args[0]: {**group.attributes} for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells")
    pins = []
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pending.extend(group.groups)

    figures = {}
    directions = {}
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            match = re.match(r"(setup|hold)_(rising|falling)$", kind)
            if match:
                edge = {"rising": "^", "falling": "v"}[match.group(2)]
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        rf = table.kind.split("_")[0]
                        value = lookup(table, templates, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        figures[(match.group(1), name, clock, edge, rf)] = value
                continue
            match = re.match(r"(rising|falling)_edge$", kind)
            if match:
                side = "early" if "sdf_cond" in timing.attributes else "late"
                edge = "rise" if match.group(1) == "rising" else "fall"
                if name not in loads:
                    raise ViewError(f"OpenSTA gives no load of output {name}")
                total = float(pin.attributes.get("capacitance", 0.0)) + loads[name]
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        rf = table.kind.split("_")[1]
                        value = lookup(table, templates, {"input_net_transition": 0.0, "total_output_net_capacitance": total,
                                                          "related_pin_transition": 0.0})
                        figures[(side, name, clock, edge, rf)] = value
                continue
            if kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                figures[(kind, name, clock, "", "")] = None
    return figures, directions


def read_sta_figures(path):
    figures, exceptions, loads, faults = {}, set(), {}, []
    for line in open(path):
        words = line.split()
        if words[0] == "load":
            loads[words[1]] = float(words[2])
        elif words[0] == "exception":
            exceptions.add((words[2], words[3]))
        elif words[0] == "combinational":
            faults.append(f"OpenSTA finds a path from {words[2]} to output {words[5]}, which the check does not compare")
        else:
            kind, port, clock, edge, rf, value = words
            figures[(kind, port, clock, edge, rf)] = float(value)
    return figures, exceptions, loads, faults


def read_derates(sdc_path):
    """The design-wide cell and net derates, early and late; a model's delays carry none."""
    derates = {}
    for line in open(sdc_path):
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1:
            continue
        side = "early" if "-early" in flags else "late"
        kinds = [flag[1:] for flag in flags if flag in ("-cell_delay", "-net_delay")] or ["cell_delay", "net_delay"]
        if set(flags) - {"-early", "-late", "-cell_delay", "-net_delay"}:
            raise ViewError(f"{sdc_path}: derate '{line.strip()}' is not design-wide on cells and nets")
        for kind in kinds:
            derates[(side, kind)] = float(values[0])
    factors = {}
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay"), 1.0), derates.get((side, "net_delay"), 1.0)
        if cell != net:
            raise ViewError(f"{sdc_path}: {side} derates of {cell} on cells and {net} on nets, which no model arc can carry alike")
        factors[side] = cell
    return factors


def compare_timing(lib_path, sta_path, sdc_path, tolerance, table):
    sta, exceptions, loads, faults = read_sta_figures(sta_path)
    model, directions = model_figures(lib_path, loads)
    for name, direction, _ in table:
        if directions.get(name) != direction.lower():
            faults.append(f"the model has {name} as {directions.get(name, 'no pin')}, the port table as {direction.lower()}")
    derates = read_derates(sdc_path)
    worst = (0.0, None)
    compared = 0
    over = 0
    skipped = set()
    for key in sorted(set(model) | set(sta)):
        kind, port, clock, edge, rf = key
        if key not in sta:
            if model[key] is None:
                faults.append(f"the model has a {kind} arc of {port}, which the check does not compare")
            elif (port, clock) in exceptions:
                skipped.add(f"{port} against {clock}")
            else:
                faults.append(f"the model has {kind} {port} {rf} against {clock}, which OpenSTA does not time")
            continue
        if key not in model:
            faults.append(f"OpenSTA times {kind} {port} {rf} against {clock}, which the model lacks")
            continue
        value = model[key] * derates.get(kind, 1.0)
        difference = value - sta[key]
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            over += 1
            faults.append(f"{kind} {port} {rf} against {clock}: {value:.1f} ps in the model, {sta[key]:.1f} ps in OpenSTA")
    if not compared:
        faults.append("nothing was compared")
    largest = f"{abs(worst[0]):.1f} ps ({' '.join(worst[1][:2])} {worst[1][4]})" if worst[1] else "none"
    summary = f"{compared} figures compared, {over} off by more than {tolerance:g} ps, largest difference {largest}"
    if skipped:
        summary += f"; not compared, since the constraints bound them by set_max_delay: {', '.join(sorted(skipped))}"
    return faults, summary


def timer_libraries(paths, folder):
    """The corner's Liberty files for OpenSTA, with the kit's clock gates mended.

    An ASAP7 clock gate has two falling arcs from CLK to GCLK under complementary conditions.
    With SE held at 1 by case analysis OpenSTA then passes no rising edge, and every register
    behind the gate goes untimed. The copy drops the condition of the arc that holds in that
    state, as a timer without the fault would read it."""
    mended = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as source:
            lines = source.readlines()
        gate = False
        kept = []
        changed = 0
        for line in lines:
            words = line.split()
            if words[:1] == ["cell"]:
                gate = False
            elif words[:1] == ["clock_gating_integrated_cell"]:
                gate = True
            elif gate and words[:2] == ["when", ":"] and line.split(":", 1)[1].strip() == '"(ENA) + (!ENA * SE)";':
                changed += 1
                continue
            kept.append(line)
        if not changed:
            mended.append(path)
            continue
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as sink:
            sink.writelines(kept)
        mended.append(copy)
    return mended


def run_sessions(jobs, limit, sta):
    """OpenSTA sessions, at most limit at a time: {name: (returncode, seconds)}."""
    running = {}
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < limit:
            name, environment, log = pending.pop(0)
            process = subprocess.Popen([sta, "-threads", "4", "-exit", environment["VIEWS_SCRIPT"]],
                                       env={**os.environ, **environment},
                                       stdout=open(log, "w"), stderr=subprocess.STDOUT)
            running[name] = (process, time.time())
        for name, (process, start) in list(running.items()):
            if process.poll() is not None:
                results[name] = (process.returncode, time.time() - start)
                del running[name]
        time.sleep(1)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--ports", required=True, help="interface document with the Ports table")
    parser.add_argument("--libs", nargs="+", action="append", default=[], metavar=("CORNER", "LIB"),
                        help="a corner's name, then the Liberty files of its cells and macros")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", help="corners to time, by default every one given by --libs")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--jobs", type=int, default=2, help="OpenSTA sessions at a time")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--skip-timing", action="store_true", help="check the abstract only")
    parser.add_argument("--reference-def", help="final DEF of a level whose pins the abstract must keep")
    args = parser.parse_args()

    design = args.design
    base = os.path.join(args.dir, design)
    work = os.path.join(args.dir, "work")
    failed = False

    def report(label, faults, summary):
        nonlocal failed
        for fault in faults[:20]:
            print(f"check_views: {label}: {fault}")
        if len(faults) > 20:
            print(f"check_views: {label}: {len(faults) - 20} more faults")
        print(f"check_views: {label}: {'FAIL' if faults else 'PASS'}, {summary}")
        failed = failed or bool(faults)

    try:
        table = read_port_table(args.ports)
        faults, summary = check_pins(base + ".lef", base + ".def", table)
    except (OSError, ViewError, KeyError, ValueError) as error:
        table = []
        faults, summary = [str(error)], "the abstract could not be read"
    report("abstract", faults, summary)

    if args.reference_def:
        try:
            faults, summary = check_reference_pins(base + ".lef", args.reference_def)
        except (OSError, ViewError, KeyError, ValueError, TypeError) as error:
            faults, summary = [str(error)], "the reference could not be read"
        report("reference pins", faults, summary)

    if not args.skip_timing:
        libraries = {entry[0]: entry[1:] for entry in args.libs}
        corners = args.corners or list(libraries)
        timer_views = {corner: timer_libraries(libraries[corner], os.path.join(work, "liberty", corner))
                       for corner in corners if corner in libraries}
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
        jobs = []
        for mode in args.modes:
            for corner in corners:
                name = f"{mode}_{corner}"
                environment = {
                    "VIEWS_SCRIPT": script,
                    "VIEWS_LIBS": " ".join(timer_views.get(corner, [])),
                    "VIEWS_NETLIST": base + ".v",
                    "VIEWS_DESIGN": design,
                    "VIEWS_SPEF": base + ".spef",
                    "VIEWS_SDC": os.path.join(work, f"model_{name}.sdc"),
                    "VIEWS_OUT": os.path.join(work, f"sta_{name}.txt"),
                }
                missing = [path for path in (base + ".v", base + ".spef", environment["VIEWS_SDC"], f"{base}_{name}.lib")
                           if not os.path.isfile(path)]
                if corner not in libraries:
                    missing.append(f"the libraries of corner {corner}")
                if missing:
                    report(f"timing {mode} {corner}", [f"no {item}" for item in missing], "not run")
                    continue
                if os.path.exists(environment["VIEWS_OUT"]):
                    os.remove(environment["VIEWS_OUT"])
                jobs.append((name, environment, os.path.join(work, f"sta_{name}.log")))
        results = run_sessions(jobs, args.jobs, args.sta)
        for name, environment, log in jobs:
            mode, corner = name.split("_")
            status, seconds = results[name]
            label = f"timing {mode} {corner}"
            if status != 0 or not os.path.isfile(environment["VIEWS_OUT"]):
                report(label, [f"OpenSTA stopped with {status}, see {log}"], "not compared")
                continue
            try:
                faults, summary = compare_timing(f"{base}_{name}.lib", environment["VIEWS_OUT"],
                                                 environment["VIEWS_SDC"], args.tolerance, table)
            except (OSError, ViewError, KeyError, ValueError, IndexError) as error:
                faults, summary = [str(error)], "not compared"
            report(label, faults, f"{summary}, OpenSTA {seconds:.0f} s")

    print(f"check_views: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
