#!/usr/bin/env python3
"""Equivalence job for eqcheck: the RTL reference against one netlist."""

import argparse
import pathlib
import re
import shutil
import sys

# Cells with no logic that a placed netlist may hold
PHYSICAL_CELLS = re.compile(r"^\s*\\?(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

# Findings of the reference after which an x of the RTL may take any value
X_KINDS = ("x", "undriven", "full_case", "parallel_case")


def strip_ports(text, ports):
    """Turn the named output ports into internal wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration for {port}")
    return text


def x_findings(path):
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        kind = line.split(" ", 1)[0]
        if kind in X_KINDS:
            found.append(line)
        if kind == "stop":
            sys.exit(f"equiv: the reference was refused: {line}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="real folder of the job, no symbolic link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written into WORK/in")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--top", default="thrymr_mxd")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if work.resolve() != work.absolute():
        sys.exit(f"equiv: {work} passes through a symbolic link; give the real folder")
    inputs = work / "in"
    reference = pathlib.Path(args.reference)
    if reference.parent.resolve() != inputs.resolve():
        sys.exit(f"equiv: the reference must lie in {inputs}")

    # Copy the netlist with the scan outputs as wires and no physical cells
    text = pathlib.Path(args.netlist).read_text()
    text, dropped = PHYSICAL_CELLS.subn("", text)
    text = strip_ports(text, args.remove_port)
    (inputs / "net.v").write_text(text)
    print(f"equiv: {args.netlist} copied to {inputs / 'net.v'}, "
          f"{dropped} physical cells dropped, ports {' '.join(args.remove_port) or 'none'} made wires")

    # Give the hints a copy below the job
    hints = []
    if args.hints:
        target = inputs / "hints"
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(args.hints, target)
        hints = ["'in/hints'"]

    findings = x_findings(args.findings)
    golden_x = "dont_care" if findings else "free"
    for line in findings:
        print(f"equiv: reference finding '{line}', so golden_x is dont_care")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    boxes = f"'in/{reference.name}.boxes'"
    lines = [
        "input_paths:",
        f"  - ['in/{reference.name}', {boxes}]",
        f"  - ['in/net.v', {boxes}]",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    # Two asynchronous clocks: pulses and crossings are left to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: [{', '.join(hints)}]")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
