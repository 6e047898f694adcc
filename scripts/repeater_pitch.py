#!/usr/bin/env python3
"""Repeater pitch of the planned row and select trees"""

import argparse
import gzip
import math
import os
import re
import sys

# The wire's far-end slew is taken as the driver's slew into the whole load,
# joined in quadrature with ln 9 times the wire's own Elmore delay to its far
# end (distributed R and C, the loads lumped at the end). Resistive shielding
# is left out, which counts the whole wire against the driver.
LN9 = math.log(9.0)


def say(message):
    print(f"repeater_pitch: {message}", flush=True)


def fail(message):
    raise SystemExit(f"repeater_pitch: FAIL {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_layer_rc(path):
    """Resistance (kohm/um) and capacitance (fF/um) by layer from the platform's setRC.tcl"""
    layers = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        fail(f"no set_layer_rc -layer lines in {path}")
    return layers


def parse_list(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",")]


def read_cell(liberty, cell):
    """Input capacitance, area and the worst output transition table of a one-input buffer"""
    start = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", liberty)
    if not start:
        fail(f"no cell {cell} in the Liberty file")
    following = re.compile(r"\n\s*cell\s*\(").search(liberty, start.end())
    body = liberty[start.end():following.start() if following else len(liberty)]
    area = float(re.search(r"area\s*:\s*([0-9.]+)", body).group(1))
    pin_a = re.search(r"pin\s*\(\s*A\s*\)\s*\{(.*?)\n\s*\}", body, re.S)
    if not pin_a:
        fail(f"{cell} has no pin A")
    capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pin_a.group(1)).group(1))
    tables = []
    for kind in ("rise_transition", "fall_transition"):
        for match in re.finditer(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);"
                                 r"\s*values\s*\((.*?)\);", body, re.S):
            slews, loads = parse_list(match.group(1)), parse_list(match.group(2))
            rows = [parse_list(row) for row in re.findall(r'"([^"]*)"', match.group(3))]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                fail(f"{cell}: a {kind} table does not match its indices")
            tables.append((slews, loads, rows))
    if len(tables) < 2:
        fail(f"{cell}: no rise and fall transition tables")
    return capacitance, area, tables


def interpolate(axis, value):
    """Index below value on an axis and the share towards the next, extrapolating at the ends"""
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    share = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, share


def lookup(table, slew, load):
    slews, loads, rows = table
    i, a = interpolate(slews, slew)
    j, b = interpolate(loads, load)
    low = rows[i][j] + b * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + b * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + a * (high - low)


def far_slew(tables, input_slew, resistance, capacitance, length, load):
    wire_c = capacitance * length
    driver = max(lookup(table, input_slew, wire_c + load) for table in tables)
    elmore = resistance * length * (wire_c / 2 + load)
    return math.hypot(driver, LN9 * elmore)


def longest(tables, input_slew, resistance, capacitance, load, target):
    """Longest wire whose far end stays at or under the target slew, to 0.5 um"""
    length = 0.0
    while far_slew(tables, input_slew, resistance, capacitance, length + 0.5, load) <= target:
        length += 0.5
        if length > 2000:
            break
    return length


def main():
    parser = argparse.ArgumentParser(description="Derive the repeater pitch of the planned trees.")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty with the buffers")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--cells", required=True, help="candidate buffers, comma separated")
    parser.add_argument("--layers", default="M4,M5,M6", help="layers that the rows use")
    parser.add_argument("--limit", type=float, default=90.0, help="transition limit in ps")
    parser.add_argument("--under", type=float, default=8.0, help="percent under the limit to aim at")
    parser.add_argument("--loads", type=float, default=4.0, help="fF of pins at a segment's end")
    parser.add_argument("--detour", type=float, default=1.2, help="routed length over the planned length")
    args = parser.parse_args()

    target = args.limit * (1 - args.under / 100)
    layers = read_layer_rc(args.set_rc)
    chosen = [layer for layer in args.layers.split(",")]
    for layer in chosen:
        if layer not in layers:
            fail(f"no resistance and capacitance for {layer} in {args.set_rc}")
    liberty = read_text(args.liberty)
    say(f"target {target:.1f} ps ({args.under:g}% under {args.limit:g} ps), input slew at the target, "
        f"{args.loads:g} fF of pins at the end, routes {args.detour:g} times the planned length")
    for layer in chosen:
        resistance, capacitance = layers[layer]
        say(f"{layer}: {resistance * 1000:.1f} ohm/um, {capacitance:.3f} fF/um")

    # A layer-mixed route takes the worst layer's resistance and capacitance
    resistance = max(layers[layer][0] for layer in chosen)
    capacitance = max(layers[layer][1] for layer in chosen)
    rows = []
    print(f"{'cell':24s} {'area_um2':>9s} {'input_fF':>9s} {'wire_um':>8s} {'pitch_um':>9s} "
          f"{'cells_per_mm':>13s} {'area_per_mm':>12s}")
    for cell in args.cells.split(","):
        pin, area, tables = read_cell(liberty, cell)
        wire = longest(tables, target, resistance, capacitance, args.loads, target)
        pitch = math.floor(wire / args.detour)
        per_mm = 1000.0 / pitch if pitch > 0 else float("inf")
        print(f"{cell:24s} {area:9.4f} {pin:9.3f} {wire:8.1f} {pitch:9d} {per_mm:13.1f} {per_mm * area:12.3f}")
        if pitch > 0:
            rows.append((cell, per_mm * area, per_mm, pitch, pin))
    if not rows:
        fail("no candidate reaches the target")

    # The least area per mm, and within 5% of it the fewest cells per mm
    least = min(row[1] for row in rows)
    cell, area_per_mm, per_mm, pitch, pin = min((row for row in rows if row[1] <= 1.05 * least),
                                                key=lambda row: row[2])
    say(f"chosen {cell}: pitch {pitch} um, {per_mm:.1f} cells and {area_per_mm:.3f} um2 per mm, "
        f"input {pin:.3f} fF")

    # Most load on a segment: wire at the pitch and pins, with the far end
    # at the target, the pins lumped at the end
    _, _, tables = read_cell(liberty, cell)
    wire = pitch * args.detour
    load = 0.0
    while far_slew(tables, target, resistance, capacitance, wire, load + 0.5) <= target:
        load += 0.5
    short = 0.0
    while far_slew(tables, target, resistance, capacitance, 5.0, short + 0.5) <= target:
        short += 0.5
    say(f"segment load: {capacitance * wire + load:.1f} fF with {wire:.0f} um of wire "
        f"({load:.1f} fF of pins), {capacitance * 5 + short:.1f} fF with 5 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
