#!/usr/bin/env python3
"""Compares the connections of the base's and the logic stage's netlists with the changed-net list."""

import argparse
import sys

from map_nets import read_netlist


def pins_by_net(instances):
    nets = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net.lstrip("\\"), set()).add((name, pin))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--changed", required=True, help="changed-net list of the logic stage")
    args = parser.parse_args()

    base = read_netlist(args.base)
    logic = read_netlist(args.logic)
    failures = []
    if base.keys() != logic.keys():
        failures.append(f"cells differ: {len(base.keys() - logic.keys())} removed, {len(logic.keys() - base.keys())} added")
    masters = [name for name in base.keys() & logic.keys() if base[name][0] != logic[name][0]]
    if masters:
        failures.append(f"{len(masters)} cells changed master, {masters[0]} first")

    base_nets = pins_by_net(base)
    logic_nets = pins_by_net(logic)
    differ = {net for net in base_nets.keys() | logic_nets.keys() if base_nets.get(net) != logic_nets.get(net)}
    with open(args.changed) as handle:
        listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    for net in sorted(differ - listed):
        failures.append(f"net {net} changed but is not listed")
    for net in sorted(listed - differ):
        failures.append(f"net {net} is listed but did not change")

    for failure in failures:
        print(f"logic nets: FAIL, {failure}")
    print(f"logic nets: {len(differ)} nets changed, {len(listed)} listed")
    if failures:
        sys.exit(1)
    print("logic nets: PASS")


if __name__ == "__main__":
    main()
