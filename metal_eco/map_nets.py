#!/usr/bin/env python3
"""Finds the nets of the metal-only ECO in the base's final netlist and checks each by its function."""

import argparse
import gzip
import random
import re
import sys

SIGNATURE_BITS = 4096


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
                continue
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin in ("QN", "Q", "GCLK") or pin.startswith(("rd_out", "dout")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = random.Random(1)
        self.full = (1 << SIGNATURE_BITS) - 1
        self.signatures = {}

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"map nets: {pattern} matches {len(found)} instances")
        return found[0]

    def pin(self, pattern, pin):
        return self.instances[self.register(pattern)][1][pin]

    def combinational(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        master = self.instances[driver[0]][0]
        return driver if driver[1] in self.functions.get(master, {}) else None

    def leaves(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.combinational(current)
            if driver is None:
                found.add(current)
            else:
                stack.extend(n for p, n in self.instances[driver[0]][1].items() if p != driver[1])
        return found

    def evaluate(self, net, values, leaf):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.combinational(current)
            if driver is None:
                values[current] = leaf(current)
                stack.pop()
                continue
            master, pins = self.instances[driver[0]]
            pending = [n for p, n in pins.items() if p != driver[1] and n not in values]
            if pending:
                stack.extend(pending)
                continue
            environment = {p: values[n] for p, n in pins.items() if p != driver[1]}
            expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: f"environment['{m.group(1)}']",
                                self.functions[master][driver[1]])
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            values[current] = eval(expression)
            stack.pop()
        return values[net]

    def signature(self, net):
        return self.evaluate(net, self.signatures, lambda _: self.random.getrandbits(SIGNATURE_BITS)) & self.full

    # Random signatures hardly tell apart functions that are 1 for one input in thousands,
    # so a match is proved on the whole truth table of the leaves of both sides.
    def proved(self, net, target, target_nets):
        order = sorted(self.leaves(net) | set().union(*(self.leaves(n) for n in target_nets)))
        if len(order) > 26:
            return False
        size = 1 << len(order)
        full = (1 << size) - 1
        masks = {}
        for index, leaf in enumerate(order):
            mask = ((1 << (1 << index)) - 1) << (1 << index)
            width = 1 << (index + 1)
            while width < size:
                mask |= mask << width
                width *= 2
            masks[leaf] = mask
        values = {}
        value = lambda n: self.evaluate(n, values, masks.__getitem__) & full
        return value(net) == target(value, full) & full

    def cone(self, net, depth):
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = self.combinational(current)
                if driver is None:
                    continue
                for pin, source in self.instances[driver[0]][1].items():
                    if pin != driver[1] and source not in found:
                        found.add(source)
                        following.append(source)
            frontier = following
        return found

    def find(self, candidates, target, what, target_nets=None, exact=None):
        hits = sorted(net for net in candidates if self.signature(net) == target)
        if exact is not None:
            allowed = set().union(*(self.leaves(net) for net in target_nets))
            hits = [net for net in hits if self.leaves(net) <= allowed and self.proved(net, exact, target_nets)]
        if not hits:
            sys.exit(f"map nets: no net is {what}")
        return hits[0]

    def inverted(self, net, what):
        target = self.full ^ self.signature(net)
        candidates = [load_net for load, _ in self.loads.get(net, [])
                      for pin, load_net in self.instances[load][1].items() if (load, pin) == self.drivers.get(load_net)]
        driver = self.combinational(net)
        if driver is not None:
            candidates += [n for p, n in self.instances[driver[0]][1].items() if p != driver[1]]
        return self.find(candidates, target, what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of the nets by role")
    args = parser.parse_args()

    design = Netlist(read_netlist(args.netlist), read_functions(args.libs))
    sig = design.signature
    full = design.full
    roles = {}
    cells = {}

    def flop(pattern, pin="QN"):
        return design.pin(re.escape(pattern) + r"\$.*", pin)

    # Each target is a function of the registers, built from a lookup of nets and the
    # all-ones value, so that it serves both the signatures and the proofs.
    def true(value, ones, pattern):
        return ones ^ value(flop(pattern))

    def product(ones, terms):
        result = ones
        for term in terms:
            result &= term
        return result

    def locate(candidates, target, what, patterns):
        nets = [flop(pattern) for pattern in patterns]
        return design.find(candidates, target(sig, full), what, nets, target)

    # Hand-off and output queue registers
    intake = ["group_reset[2]", "u_intake.beat_valid"] + [f"u_intake.beat_index[{bit}]" for bit in range(8)]
    accepted_next = lambda value, ones: product(ones, [ones ^ true(value, ones, intake[0])] +
                                                [true(value, ones, pattern) for pattern in intake[1:]])
    roles["accepted_next"] = flop("u_intake.block_accepted", "D")
    if not design.proved(roles["accepted_next"], accepted_next, [flop(pattern) for pattern in intake]):
        sys.exit("map nets: block_accepted's D is not its next value")
    roles["accepted"] = design.inverted(flop("u_intake.block_accepted"), "block_accepted")
    roles["queue_empty"] = flop("u_output.out_valid")
    for lane in range(4):
        roles[f"no_descriptor{lane}"] = flop(f"u_intake.block_valid[{lane}]")
        roles[f"entering{lane}"] = design.inverted(flop(f"g_lane[{lane}].u_lane.entry_block_valid"),
                                                   f"lane {lane}'s entry_block_valid")

    # Lane busy, one gate ahead of busy_seen
    for lane in range(4):
        control = [f"g_lane[{lane}].u_lane.u_control.active", f"g_lane[{lane}].u_lane.u_control.queue_full[0]"]
        busy = lambda value, ones, control=control: true(value, ones, control[0]) | true(value, ones, control[1])
        roles[f"busy{lane}"] = locate(design.cone(flop(f"u_registers.busy_seen[{lane}]", "D"), 3), busy,
                                      f"lane {lane}'s busy", control)

    # STATUS select: the one net that the read multiplexer gates of every STATUS bit share
    shared = None
    for pattern in [f"u_registers.busy_seen[{lane}]" for lane in range(4)] + ["u_registers.frame_error_flag"]:
        output = flop(pattern)
        nets = set()
        for load, pin in design.loads.get(output, []):
            if pin != "SI":
                nets |= {n for p, n in design.instances[load][1].items() if p != "Y" and n != output}
        shared = nets if shared is None else shared & nets
    address = [f"u_ring_node.header[{bit}]" for bit in range(8)]
    not_status = lambda value, ones: ones ^ product(ones, [true(value, ones, address[bit]) if (0x11 >> bit) & 1
                                                           else ones ^ true(value, ones, address[bit])
                                                           for bit in range(8)])
    roles["not_status"] = locate(shared or set(), not_status, "the STATUS select", address)

    # Read data bit 9 into read_hold[9], whose D is request ? read data : read_hold
    hold_flop = design.register(r"u_ring_node\.read_hold\[9\]\$.*")
    hold_d = design.instances[hold_flop][1]["D"]
    request = full ^ sig(flop("u_ring_node.register_request"))
    held = full ^ sig(flop("u_ring_node.read_hold[9]"))
    select_driver = design.combinational(hold_d)
    if select_driver is None:
        sys.exit("map nets: read_hold[9]'s D has no gate")
    read_data = None
    for pin, net in design.instances[select_driver[0]][1].items():
        if pin != select_driver[1] and sig(hold_d) == (request & sig(net)) | (~request & held & full):
            read_data, read_pin = net, pin
    if read_data is None:
        sys.exit("map nets: no input of read_hold[9]'s gate is the read data")
    roles["read_data9"] = read_data
    roles["read_data9_inverted"] = design.inverted(read_data, "the inverted read data bit 9")
    cells["read_select"] = (select_driver[0], read_pin)

    # Local read of the ring node: a complete frame for this node at address 0x00 or 0x01
    frame = ["u_ring_node.state[0]", "u_ring_node.state[1]", "u_ring_node.beat_valid", "u_ring_node.beat_sof",
             "u_ring_node.beat_count[0]", "u_ring_node.beat_count[1]", "u_ring_reset_sync.u_sync.stage2"]
    frame_high = {"u_ring_node.beat_valid", "u_ring_node.beat_count[1]", "u_ring_reset_sync.u_sync.stage2"}
    frame_complete = lambda value, ones: product(ones, [true(value, ones, pattern) if pattern in frame_high
                                                        else ones ^ true(value, ones, pattern) for pattern in frame])
    local = [f"u_ring_node.header[{bit}]" for bit in list(range(1, 8)) + [10, 12, 13, 14, 15]]
    local_address = lambda value, ones: product(ones, [ones ^ true(value, ones, pattern) for pattern in local])
    ring_nets = [net for net, (name, _) in design.drivers.items() if name.startswith("u_ring_node.")]
    roles["frame_complete"] = locate(ring_nets, frame_complete, "the ring node's complete frame", frame)
    roles["local_address"] = locate(ring_nets, local_address, "the ring node's local address for this node", local)
    roles["read_access"] = flop("u_ring_node.header[11]")
    roles["id_address"] = flop("u_ring_node.header[0]")
    for bit in range(2):
        name = design.register(rf"u_ring_node\.data_low\[{bit}\]\$.*")
        roles[f"data_low{bit}"] = design.instances[name][1]["D"]
        cells[f"data_low{bit}"] = (name, "D")

    # The base loads ID bit 0 at 1 and bit 1 at 0 in every local read of 0x00: with the
    # registers of such a read held, data_low[0]'s D must be 1 and data_low[1]'s 0 for
    # random values of all others.
    held_values = {flop(pattern): 0 if pattern in frame_high else full for pattern in frame}
    held_values.update({flop(pattern): full for pattern in local + ["u_ring_node.header[11]", "u_ring_node.header[0]"]})
    random_leaf = lambda net: held_values.get(net, design.random.getrandbits(SIGNATURE_BITS))
    values = {}
    if design.evaluate(roles["data_low0"], values, random_leaf) & full != full:
        sys.exit("map nets: data_low[0] does not load 1 in a local read of 0x00")
    if design.evaluate(roles["data_low1"], values, random_leaf) & full != 0:
        sys.exit("map nets: data_low[1] does not load 0 in a local read of 0x00")
    for role in ("frame_complete", "local_address", "read_access", "id_address"):
        if design.evaluate(roles[role], values, random_leaf) & full != full:
            sys.exit(f"map nets: {role} is not 1 in a local read of 0x00")

    with open(args.output, "w") as handle:
        handle.write("set metal_roles {\n")
        for role, net in roles.items():
            handle.write(f"  {role} {{{net.lstrip(chr(92))}}}\n")
        handle.write("}\nset metal_pins {\n")
        for role, (name, pin) in cells.items():
            handle.write(f"  {role} {{{{{name}}} {pin}}}\n")
        handle.write("}\n")
    for role, net in roles.items():
        print(f"map nets: {role} {net.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
