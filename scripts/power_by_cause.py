#!/usr/bin/env python3
"""Standard-cell power by cause"""

# Sums the per-instance power that sign-off's power check writes
# (power/instances.tsv of its run) over the causes of the cell-growth table:
# netlist cells, hold, clock-tree and port buffers, and repair buffers by the
# nets they sit on (512-bit rows, bank selects and row enables, scan, rest).

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_growth  # noqa: E402

FILL_OR_TAP = re.compile(r"^(FILLER|TAPCELL)")


def fail(message):
    raise SystemExit(f"power_by_cause: FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's per-instance power by cause.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the signed-off layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--hold-cells", required=True, help="hold buffers listed by the flow")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--config", default="flow/config_finish.tcl")
    args = parser.parse_args()

    settings = cell_growth.read_settings(args.config)
    lefs = settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    _, outputs = cell_growth.read_lef(lefs)
    macro_masters = set(cell_growth.read_lef(settings["MACRO_LEFS"].split())[0])
    _, synthesized = cell_growth.read_netlist(args.netlist)
    _, components, _, nets = cell_growth.read_def(args.def_path)
    hold = cell_growth.read_hold_cells(args.hold_cells)

    power = {}
    with open(args.power) as report:
        header = report.readline().rstrip("\n").split("\t")
        parts = ["internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:2] != ["instance", "cell"] or any(part not in header for part in parts):
            fail(f"{args.power} does not start with instance and cell, or lacks one of {' '.join(parts)}")
        columns = [header.index(part) for part in parts]
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{args.power} line {number} has {len(fields)} fields, not {len(header)}")
            power[fields[0].replace("\\", "")] = [float(fields[column]) for column in columns]

    masters = {name: master for name, (master, x, y) in components.items()}
    inserted = {name for name, master in masters.items()
                if name not in synthesized and cell_growth.BUFFER_LIKE.match(master)}
    groups = cell_growth.Groups(nets, set(synthesized), inserted, masters, outputs, settings["BANK_MACRO"])

    sums = {}
    missing = 0
    for name, (master, x, y) in components.items():
        key = name.replace("\\", "")
        if key not in power:
            if not FILL_OR_TAP.match(master):
                missing += 1
            continue
        watts = power[key]
        if master in macro_masters:
            cause = "macros"
        elif FILL_OR_TAP.match(master):
            cause = "fillers and taps"
        elif name in synthesized:
            cause = "netlist cells (flops, logic, clock gates)"
        elif name in hold or cell_growth.HOLD_NAMES.match(name):
            cause = "hold buffers"
        elif cell_growth.CLOCK_TREE_NAMES.match(name) or cell_growth.SRAM_CLOCK_NAMES.match(name):
            cause = "clock tree buffers"
        elif cell_growth.PORT_BUFFER_NAMES.search(name):
            cause = "port buffers"
        elif name in inserted:
            cause = f"repair buffers, {groups.label.get(groups.group_of(name), cell_growth.REST)}"
        else:
            cause = "new cells of no other cause"
        sums[cause] = [total + part for total, part in zip(sums.get(cause, [0.0] * 4), watts)]
    if missing:
        fail(f"{missing} cells of the layout have no power in {args.power}")

    # Print internal, switching, leakage and total power of each cause
    print(f"{'cells':52s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)")
    cells = [0.0] * 4
    for cause, watts in sorted(sums.items(), key=lambda item: -item[1][3]):
        print(f"{cause:52s} " + " ".join(f"{1e3 * part:9.3f}" for part in watts))
        if cause != "macros":
            cells = [total + part for total, part in zip(cells, watts)]
    print(f"{'standard cells (total less macros)':52s} " + " ".join(f"{1e3 * part:9.3f}" for part in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
