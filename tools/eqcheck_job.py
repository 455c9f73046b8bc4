#!/usr/bin/env python3
"""Writes the eqcheck job that proves a layout netlist of crux_ebc against the RTL."""

import argparse
import os
import re
import shutil


def strip_scan_outputs(source, target, port):
    """Copies the netlist with the scan output port turned into a plain wire."""
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(r"\s*\b%s\b\s*,?" % port, " ", text[:header_end])
    header = re.sub(r",\s*$", "", header.rstrip())
    body = re.sub(r"\boutput\s+(\[[^\]]+\]\s+)?%s\s*;" % port, r"wire \g<1>%s;" % port, text[header_end:])
    with open(target, "w") as handle:
        handle.write(header + "\n" + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="real folder in which eqcheck runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--top", default="crux_ebc")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held, as NAME=VALUE")
    parser.add_argument("--reset", nargs="*", default=[],
                        help="reset inputs at their active value, as NAME=VALUE, held for the first "
                             "--reset-cycles ticks")
    parser.add_argument("--reset-cycles", type=int, default=8, help="ticks for which the reset is held")
    parser.add_argument("--remove-port", default="scan_out")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    for folder in ("net", "ref"):
        os.makedirs(os.path.join(work, folder), exist_ok=True)
    strip_scan_outputs(args.netlist, os.path.join(work, "net", "netlist.v"), args.remove_port)
    shutil.copyfile(args.reference, os.path.join(work, "ref", "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(work, "ref", "reference.v.boxes"))
    hints = os.path.join(work, "hints")
    if os.path.isdir(hints):
        shutil.rmtree(hints)
    shutil.copytree(os.path.realpath(args.hints), hints)

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    lines = [
        "input_paths:",
        "  - ['ref/reference.v', 'ref/reference.v.boxes']",
        "  - ['net/netlist.v', 'ref/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "mode: replace",
    ]
    if args.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (reset.split("=") for reset in args.reset))
        lines += ["reset: {" + resets + "}", f"reset_cycles: {args.reset_cycles}"]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clocks) + "]",
        "control_rule: off",
        "constants: {" + constants + "}",
        "hints: ['hints']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
