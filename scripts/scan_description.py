#!/usr/bin/env python3
"""Writes the tester's scan description of a crux_ebc netlist, traced from the netlist itself."""

import argparse
import json
import re
import sys
import tkinter


class TraceError(Exception):
    pass


# Cell views

def read_lef_pins(paths):
    """Pin direction and use of every macro in the LEF files: {cell: {pin: (direction, use)}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
                cells[cell][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                cells[cell][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                cells[cell][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    """A flat structural module: ports, and each instance's cell and pin-to-net map."""

    def __init__(self, path):
        tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        self.ports = {}
        self.instances = {}
        self.module = None
        self.position = 0
        self.tokens = tokens
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise TraceError(f"netlist: expected '{wanted}' and read '{token}' near token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def parse(self):
        while self.peek() != "module":
            self.next()
        self.next()
        self.module = self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                self.declaration(token)
            elif token in ("wire", "assign", "supply0", "supply1"):
                if token == "assign":
                    raise TraceError("netlist: assign statements are not expected in a routed netlist")
                self.skip_statement()
            else:
                self.instance(token)

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.next()
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
            if self.next() == ";":
                return

    def expression(self):
        """A connection: a list of bit nets, most significant first; constants are None."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return [None]
        name = token
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            name = f"{token}[{index}]"
        return [name]

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for name, (cell, pins) in netlist.instances.items():
            views = cells.get(cell)
            if views is None:
                raise TraceError(f"no LEF view of cell {cell} ({plain(name)})")
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in views:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for bit_pin, net in zip(names, bits):
                    if net is None:
                        continue
                    if bit_pin not in views:
                        raise TraceError(f"cell {cell} has no pin {bit_pin} ({plain(name)})")
                    self.pin_net[(name, bit_pin)] = net
                    if views[bit_pin][0] == "OUTPUT":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pins(self, instance):
        return self.cells[self.cell(instance)]

    def is_scan_flop(self, instance):
        return "SI" in self.pins(instance) and "SE" in self.pins(instance)

    def flop_output(self, instance):
        for pin in ("QN", "Q"):
            if (instance, pin) in self.pin_net:
                return pin, self.pin_net[(instance, pin)]
        raise TraceError(f"scan flop {plain(instance)} drives nothing")

    def kind(self, instance):
        """buffer, inverter or None, for the cells that a scan link may pass through."""
        cell = self.cell(instance)
        if re.match(r"(BUF|HB\d)", cell):
            return "buffer"
        if re.match(r"(INV|CKINV)", cell):
            return "inverter"
        return None

    def link_targets(self, net, scan_outs):
        """SI pins and scan outputs that a net reaches through buffers and inverters, each with its inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    if pin in scan_outs:
                        found.append((None, pin, inversions))
                    continue
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append((instance, pin, inversions))
                    continue
                kind = self.kind(instance)
                if kind:
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
        return found

    def clock_ports(self, net, memo):
        """Input ports from which a clock net is driven, through buffers, clock gates and muxes."""
        if net in memo:
            return memo[net]
        memo[net] = set()
        instance, pin = self.driver.get(net, (None, None))
        if pin is None:
            raise TraceError(f"clock net {plain(net)} has no driver")
        if instance is None:
            memo[net] = {pin}
            return memo[net]
        views = self.pins(instance)
        if "SI" in views or "D" in views:
            raise TraceError(f"clock net {plain(net)} comes from register {plain(instance)}")
        inputs = [name for name, (direction, use) in views.items() if direction == "INPUT"]
        clock_inputs = [name for name in inputs if views[name][1] == "CLOCK"]
        ports = set()
        for name in clock_inputs or inputs:
            source = self.pin_net.get((instance, name))
            if source is not None:
                ports |= self.clock_ports(source, memo)
        memo[net] = ports
        return ports


# Shift clocks

def shift_constraints(sdc_path):
    """Clocks that the shift constraints create, in their order, {port: (name, period, rise, fall)}
    in the SDC's units, and the ports that they hold by case analysis, {port: value}. The
    constraints create the clock of group g as the g-th.

    The SDC is run in a safe Tcl interpreter in which every tool command is a stub, so its
    loops and expressions give the same waveforms that the timer sees."""
    interpreter = tkinter.Tcl()
    interpreter.eval("""
        set clocks {}
        set held {}
        interp create -safe sdc
        interp alias sdc create_clock {} record_clock
        interp alias sdc set_case_analysis {} record_case
        interp alias sdc get_ports {} list_names
        interp alias sdc get_clocks {} list_names
        interp eval sdc { proc unknown {args} { return {} } }
        proc list_names {args} { return [lindex $args end] }
        proc record_clock {args} {
            global clocks
            set name ""
            set waveform {}
            set period ""
            set port [lindex $args end]
            for {set i 0} {$i < [llength $args] - 1} {incr i} {
                switch -- [lindex $args $i] {
                    -name { set name [lindex $args [incr i]] }
                    -period { set period [lindex $args [incr i]] }
                    -waveform { set waveform [lindex $args [incr i]] }
                }
            }
            if {$name eq ""} { set name $port }
            if {![llength $waveform]} { set waveform [list 0 [expr {$period / 2.0}]] }
            lappend clocks [list $port $name $period {*}$waveform]
        }
        proc record_case {value ports} {
            global held
            foreach port $ports { lappend held $port $value }
        }
    """)
    interpreter.call("interp", "eval", "sdc", open(sdc_path).read())
    clocks = {}
    for entry in interpreter.splitlist(interpreter.eval("set clocks")):
        port, name, period, rise, fall = interpreter.splitlist(entry)
        clocks[port] = (name, float(period), float(rise), float(fall))
    if not clocks:
        raise TraceError(f"{sdc_path} creates no clock")
    values = interpreter.splitlist(interpreter.eval("set held"))
    held = {values[index]: int(values[index + 1]) for index in range(0, len(values), 2)}
    return clocks, held


# Chains

def trace_chains(design, count, per_group, clocks):
    scan_outs = {f"scan_out[{chain}]" for chain in range(count)}
    scan_clocks = list(clocks)
    owner = {}
    chains = []
    memo = {}
    for chain in range(count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if design.netlist.ports.get(scan_in) != "input" or design.netlist.ports.get(scan_out) != "output":
            raise TraceError(f"chain {chain}: the netlist has no ports {scan_in} and {scan_out}")

        flops = []
        inversions = 0
        net = scan_in
        where = scan_in
        while True:
            targets = design.link_targets(net, scan_outs)
            if len(targets) != 1:
                names = ", ".join(plain(instance or pin) for instance, pin, _ in targets) or "nothing"
                raise TraceError(f"chain {chain} is broken after {plain(where)}: it reaches {names}")
            instance, pin, hops = targets[0]
            inversions += hops
            if instance is None:
                if pin != scan_out:
                    raise TraceError(f"chain {chain} leaves on {pin}, not on {scan_out}")
                break
            if instance in owner:
                raise TraceError(f"chain {chain} reaches {plain(instance)} again, which is in chain {owner[instance]}")
            owner[instance] = chain
            flops.append(instance)
            output, net = design.flop_output(instance)
            inversions += output == "QN"
            where = instance

        if not flops:
            raise TraceError(f"chain {chain} holds no flop")
        ports = set()
        for flop in flops:
            found = design.clock_ports(design.pin_net[(flop, "CLK")], memo) & set(scan_clocks)
            if len(found) != 1:
                raise TraceError(f"chain {chain}: {plain(flop)} shifts on {sorted(found) or 'no scan clock'}")
            ports |= found
        if len(ports) != 1:
            raise TraceError(f"chain {chain} mixes the scan clocks {sorted(ports)}")
        clock = ports.pop()
        group = scan_clocks.index(clock)
        if group != chain // per_group:
            raise TraceError(f"chain {chain} shifts on {clock} (group {group}), not in group {chain // per_group}")
        chains.append({
            "chain": chain,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "group": group,
            "clock": clock,
            "length": len(flops),
            "inverts": inversions % 2 == 1,
            "flops": [plain(flop) for flop in flops],
        })

    missing = [name for name in design.netlist.instances if design.is_scan_flop(name) and name not in owner]
    if missing:
        raise TraceError(f"{len(missing)} scan flops sit in no chain, {plain(missing[0])} among them")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the routed block")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints, for the group clocks (ps)")
    parser.add_argument("--output", required=True, help="JSON file to write")
    parser.add_argument("--chains", type=int, default=32, help="chains the design has")
    parser.add_argument("--chains-per-group", type=int, default=8, help="chains on each group clock")
    args = parser.parse_args()

    try:
        cells = read_lef_pins(args.lef)
        netlist = Netlist(args.netlist)
        design = Design(netlist, cells)
        clocks, held = shift_constraints(args.shift_sdc)
        chains = trace_chains(design, args.chains, args.chains_per_group, clocks)
    except (OSError, TraceError, tkinter.TclError) as error:
        sys.exit(f"scan_description: FAIL, {error}")

    lengths = [chain["length"] for chain in chains]
    waveforms = []
    for group, (port, (name, period, rise, fall)) in enumerate(clocks.items()):
        waveforms.append({
            "clock": port,
            "group": group,
            "period_ns": period / 1000,
            "rise_ns": rise / 1000,
            "fall_ns": fall / 1000,
        })
    description = {
        "design": netlist.module,
        "netlist": args.netlist,
        "held": held,
        "shift": {
            "frequency_mhz": round(1000 / waveforms[0]["period_ns"], 3),
            "clocks": waveforms,
        },
        "flops": sum(lengths),
        "chains": chains,
    }
    with open(args.output, "w") as output:
        json.dump(description, output, indent=1)
        output.write("\n")
    print(f"scan_description: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops, written to {args.output}")


if __name__ == "__main__":
    main()
