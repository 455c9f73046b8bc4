#!/usr/bin/env python3
"""Compares the wires of every net between the base's final DEF and the ECO's final DEF."""

import argparse
import collections
import hashlib
import sys

import def_nets

SHOWN = 10


def read_lef(paths):
    """Pin directions and uses of each cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {})
            elif cell is not None and words[0] == "PIN":
                pin = cell.setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
            elif words[0] == "END" and len(words) > 1 and cell is not None and pin is None:
                cell = None
    return cells


def digest(counter):
    text = "\n".join("%d %s" % (count, " ".join(item)) for item, count in sorted(counter.items()))
    return hashlib.sha1(text.encode()).hexdigest()


def read_def(path, keep=()):
    """Cells, port directions and, for each net, its connections and a digest of its
    attributes and wires. The parsed wires of the nets in keep are returned as well."""
    design = {"cells": {}, "ports": {}, "nets": {}, "special": {}, "wires": {}}
    for section, lines in def_nets.sections(path):
        if section == "COMPONENTS":
            for line in lines[1:-1]:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    design["cells"][words[1]] = words[2]
        elif section == "PINS":
            name = None
            for line in lines[1:-1]:
                words = line.split()
                if words and words[0] == "-":
                    name = words[1]
                if name and "DIRECTION" in words:
                    design["ports"][name] = words[words.index("DIRECTION") + 1]
        elif section in ("NETS", "SPECIALNETS"):
            table = design["nets"] if section == "NETS" else design["special"]
            for name, entry in def_nets.entries(lines):
                pairs, attributes, statements = def_nets.parse(entry)
                table[name] = {
                    "pairs": pairs,
                    "attributes": attributes,
                    "wires": digest(statements),
                    "count": sum(statements.values()),
                }
                if name in keep:
                    design["wires"][(section, name)] = statements
    return design


def clock_nets(design, cells):
    """Nets of the clock networks, traced back from every clock pin through the cells that
    drive them to the ports. A clock pin has USE CLOCK in the LEF, or a name ending in clk
    (the macros' clk, rclk and wclk). A clock gate is followed through its clock pin only,
    other cells through all inputs, so the clock muxes' selects count too. A net driven by
    a tie cell (the spare flops' clock pins) is no clock net."""
    pins_of_net = {name: net["pairs"] for name, net in design["nets"].items()}
    net_of_pin = {}
    for name, pairs in pins_of_net.items():
        for pair in pairs:
            net_of_pin[pair] = name

    def pin(instance, name):
        master = design["cells"].get(instance)
        return cells.get(master, {}).get(name, {"direction": "INPUT", "use": "SIGNAL"})

    def is_clock_pin(instance, name):
        return pin(instance, name)["use"] == "CLOCK" or name.lower().endswith("clk")

    start = set()
    sinks = 0
    for pair, name in net_of_pin.items():
        instance, pin_name = pair[0], pair[-1]
        if instance != "PIN" and pin(instance, pin_name)["direction"] == "INPUT" and is_clock_pin(instance, pin_name):
            start.add(name)
            sinks += 1

    found = set()
    roots = set()
    tied = set()
    pending = list(start)
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        driver = None
        for pair in pins_of_net.get(name, ()):
            instance, pin_name = pair[0], pair[-1]
            if instance == "PIN":
                if design["ports"].get(pin_name) == "INPUT":
                    driver = pair
            elif pin(instance, pin_name)["direction"] in ("OUTPUT", "INOUT"):
                driver = pair
        if driver is None:
            continue
        instance = driver[0]
        if instance == "PIN":
            found.add(name)
            roots.add(driver[-1])
            continue
        master = design["cells"][instance]
        if master.startswith(("TIEHI", "TIELO")):
            tied.add(name)
            continue
        found.add(name)
        inputs = [pin_name for pin_name, view in cells.get(master, {}).items() if view["direction"] == "INPUT"]
        clock_inputs = [pin_name for pin_name in inputs if is_clock_pin(instance, pin_name)]
        if master.startswith("ICG"):
            inputs = clock_inputs
        elif clock_inputs:
            roots.add(instance)
            continue
        for pin_name in inputs:
            if (instance, pin_name) in net_of_pin:
                pending.append(net_of_pin[(instance, pin_name)])
    return found, roots, tied, sinks


def describe(base_wires, eco_wires):
    """The first wire statements found in only one of the two DEFs."""
    lines = []
    for label, first, second in (("only in the base", base_wires, eco_wires), ("only in the ECO", eco_wires, base_wires)):
        extra = first - second
        for statement in sorted(extra)[:3]:
            lines.append("      %s: %s" % (label, " ".join(statement)))
        if len(extra) > 3:
            lines.append("      %s: %d more" % (label, sum(extra.values()) - 3))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--changed", required=True, help="nets whose connections the ECO changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    base = read_def(args.base)
    eco = read_def(args.eco)

    clocks, roots, tied, sinks = clock_nets(base, cells)
    marked = {name for name, net in base["nets"].items() if "USE CLOCK" in net["attributes"]}
    print("wires: %d clock nets traced from %d clock pins, from %s; %d tie nets on clock pins left out"
          % (len(clocks), sinks, " ".join(sorted(roots)), len(tied)))
    print("wires: %d of the %d nets marked USE CLOCK are among them" % (len(marked & clocks), len(marked)))

    differences = []
    counts = collections.Counter()
    for table in ("nets", "special"):
        names = set(base[table]) | set(eco[table])
        for name in sorted(names):
            before = base[table].get(name)
            after = eco[table].get(name)
            is_clock = table == "nets" and name in clocks
            kind = "clock net" if is_clock else ("special net" if table == "special" else "net")
            if name in changed and not is_clock:
                counts["changed"] += 1
                if before and after and before["wires"] == after["wires"]:
                    counts["changed, wires as before"] += 1
                continue
            counts[kind] += 1
            if before is None or after is None:
                differences.append((kind, name, "only in the %s" % ("ECO" if before is None else "base"), table))
                continue
            reasons = []
            if before["pairs"] != after["pairs"]:
                reasons.append("connections")
            if before["attributes"] != after["attributes"]:
                reasons.append("attributes")
            if before["wires"] != after["wires"]:
                reasons.append("wires (%d statements in the base, %d in the ECO)" % (before["count"], after["count"]))
            if reasons:
                differences.append((kind, name, ", ".join(reasons), table))
            else:
                counts[kind + ", equal"] += 1

    print("wires: %d nets in the base, %d in the ECO, %d listed as changed"
          % (len(base["nets"]), len(eco["nets"]), len(changed)))
    for kind in ("clock net", "net", "special net"):
        print("wires: %ss: %d compared, %d equal" % (kind, counts[kind], counts[kind + ", equal"]))
    print("wires: changed nets: %d, of which %d keep their wires" % (counts["changed"], counts["changed, wires as before"]))

    if differences:
        shown = differences[:SHOWN]
        keep = {name for _, name, _, _ in shown}
        base_detail = read_def(args.base, keep)["wires"]
        eco_detail = read_def(args.eco, keep)["wires"]
        print("wires: %d nets differ; the first %d:" % (len(differences), len(shown)))
        for kind, name, reason, table in shown:
            print("  %s %s: %s" % (kind, name, reason))
            section = "NETS" if table == "nets" else "SPECIALNETS"
            if (section, name) in base_detail and (section, name) in eco_detail:
                for line in describe(base_detail[(section, name)], eco_detail[(section, name)]):
                    print(line)
        print("wires: FAIL")
        sys.exit(1)
    print("wires: PASS")


if __name__ == "__main__":
    main()
