#!/usr/bin/env python3
"""Puts the changed nets' new routes from the routing session's DEF into the patched DEF."""

import argparse
import collections
import re
import sys

import def_nets


def routed_entries(path, names):
    """The changed nets' entries and the via definitions of the routing session's DEF."""
    routed = {}
    vias = {}
    for section, lines in def_nets.sections(path):
        if section == "NETS":
            for name, entry in def_nets.entries(lines):
                if name in names:
                    routed[name] = entry
        elif section == "VIAS":
            for name, entry in def_nets.entries(lines):
                vias[name] = entry
    return routed, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the logic stage, with the old wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, held nets special")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    routed, routed_vias = routed_entries(args.routed, names)
    errors = ["%s: not among the routed DEF's nets" % name for name in sorted(names - set(routed))]

    # Vias that the new routes use and only the routing session defined
    used = collections.Counter()
    lengths = collections.Counter()
    for name, entry in routed.items():
        _, _, statements = def_nets.parse(entry)
        net_lengths, net_vias = def_nets.layer_lengths(statements)
        lengths.update(net_lengths)
        used.update(net_vias)
    patched_vias = set()
    for section, lines in def_nets.sections(args.patched):
        if section == "VIAS":
            patched_vias = {name for name, _ in def_nets.entries(lines)}
    added_vias = sorted(name for name in used if name in routed_vias and name not in patched_vias)

    # Every line but the changed nets' entries is copied as it stands.
    spliced = set()
    units = None
    with open(args.output, "w") as output:
        for section, lines in def_nets.sections(args.patched):
            if section is None and units is None:
                match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(lines), re.M)
                units = match and int(match.group(1))
            if section == "VIAS" and added_vias:
                count = int(re.match(r"VIAS\s+(\d+)", lines[0]).group(1))
                output.write("VIAS %d ;\n" % (count + len(added_vias)))
                output.writelines(lines[1:-1])
                for name in added_vias:
                    output.writelines(routed_vias[name])
                output.write(lines[-1])
                continue
            if section != "NETS":
                output.writelines(lines)
                continue
            skipping = None
            for line in lines:
                words = line.split()
                if skipping is None and len(words) > 1 and words[0] == "-" and words[1] in names:
                    name = words[1]
                    if name in spliced:
                        errors.append("%s: twice in the patched DEF" % name)
                    entry = [line]
                    skipping = name
                elif skipping is not None:
                    entry.append(line)
                else:
                    output.write(line)
                    continue
                if line.rstrip().endswith(";"):
                    if skipping in routed:
                        before, _, _ = def_nets.parse(entry)
                        after, _, _ = def_nets.parse(routed[skipping])
                        if before != after:
                            errors.append("%s: connections differ between the two DEFs" % skipping)
                        output.writelines(routed[skipping])
                    else:
                        output.writelines(entry)
                    spliced.add(skipping)
                    skipping = None
    errors += ["%s: not in the patched DEF's nets" % name for name in sorted(names - spliced)]

    print("splice: %d of %d changed nets spliced into %s" % (len(spliced & set(routed)), len(names), args.output))
    if not units:
        errors.append("the patched DEF gives no distance units")
        units = 1
    print("splice: wire by layer (um): " + ", ".join(
        "%s %.2f" % (layer, length / units) for layer, length in sorted(lengths.items())))
    print("splice: vias: " + ", ".join("%s %d" % item for item in sorted(used.items())))
    if added_vias:
        print("splice: via definitions taken from the routed DEF: " + " ".join(added_vias))
    for error in errors:
        print("splice: " + error)
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
