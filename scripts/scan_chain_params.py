#!/usr/bin/env python3
"""Writes the chain lengths and groups of a stitch report as a SystemVerilog package."""

import argparse
import re
import sys


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_chains(path, groups):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = tcl_words(line)
        where = f"{path}:{number}"
        if len(words) < 5:
            raise ValueError(f"{where}: fewer than five fields")
        chain, group, length = (int(word) for word in words[:3])
        flops = words[5:]
        if words[3] != f"scan_in[{chain}]" or words[4] != f"scan_out[{chain}]":
            raise ValueError(f"{where}: chain {chain} runs from {words[3]} to {words[4]}")
        if not 0 <= group < groups:
            raise ValueError(f"{where}: group {group} outside 0 to {groups - 1}")
        if length != len(flops) or length == 0:
            raise ValueError(f"{where}: chain {chain} gives length {length} and lists {len(flops)} flops")
        if chain in chains:
            raise ValueError(f"{where}: chain {chain} listed twice")
        chains[chain] = (group, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="stitch report: chain group length scan_in scan_out flops")
    parser.add_argument("output", help="package file to write")
    parser.add_argument("--count", type=int, default=32, help="chains the design has")
    parser.add_argument("--groups", type=int, default=4, help="scan clock groups")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.groups)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_chain_params: {error}")
    if sorted(chains) != list(range(args.count)):
        sys.exit(f"scan_chain_params: {args.chains} lists chains {sorted(chains)}, not 0 to {args.count - 1}")

    names = [flop for _, flops in chains.values() for flop in flops]
    if len(set(names)) != len(names):
        repeated = sorted({name for name in names if names.count(name) > 1})
        sys.exit(f"scan_chain_params: flops in more than one place: {' '.join(repeated[:5])}")

    # Every flop is one QN hop, so a chain inverts when its length is odd.
    order = range(args.count)
    lengths = ", ".join(str(len(chains[chain][1])) for chain in order)
    groups = ", ".join(str(chains[chain][0]) for chain in order)
    with open(args.output, "w") as package:
        package.write(f"// Scan chains of {re.sub(r'^.*/', '', args.chains)}\n")
        package.write("`timescale 1ns / 1ps\n")
        package.write("package scan_chain_params;\n")
        package.write(f"  localparam int CHAINS = {args.count};\n")
        package.write(f"  localparam int GROUPS = {args.groups};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam int CHAIN_GROUP [CHAINS] = '{{{groups}}};\n")
        package.write(f"  localparam int LONGEST = {max(len(flops) for _, flops in chains.values())};\n")
        package.write("endpackage\n")
    print(f"scan_chain_params: {args.count} chains, {len(names)} flops, "
          f"{min(len(flops) for _, flops in chains.values())} to "
          f"{max(len(flops) for _, flops in chains.values())} long")


if __name__ == "__main__":
    main()
