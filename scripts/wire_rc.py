#!/usr/bin/env python3
"""Signal wire values from a routed layout"""

import argparse
import re
import sys


def say(message):
    print(f"wire_rc: {message}", flush=True)


def fail(message):
    raise SystemExit(f"wire_rc: FAIL {message}")


def read_layer_rc(path):
    """Resistance (kohm/um) and capacitance (fF/um) by layer from the platform's setRC.tcl"""
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        fail(f"no set_layer_rc -layer lines in {path}")
    return layers


def routed_lengths(path):
    """Wire length in um by layer of each net's regular wiring in the NETS section"""
    lengths = []
    units = None
    in_nets = False
    statement = []
    nets = 0
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ ROUTED" not in text:
                continue
            nets += 1
            net = {}
            wiring = text.split("+ ROUTED", 1)[1]
            for segment in re.split(r"\bNEW\b", wiring):
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                segment = re.sub(r"(RECT|VIRTUAL)\s*\([^)]*\)", "", segment)
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        step = abs(x - previous[0]) + abs(y - previous[1])
                        net[layer] = net.get(layer, 0) + step
                    previous = (x, y)
            lengths.append({layer: length / units for layer, length in net.items() if length > 0})
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if nets == 0:
        fail(f"no routed net in {path}")
    say(f"{nets} routed nets in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--set-rc", required=True, help="platform's setRC.tcl")
    args = parser.parse_args()

    layers = read_layer_rc(args.set_rc)
    nets = routed_lengths(args.def_file)
    lengths = {}
    for net in nets:
        for layer, length in net.items():
            lengths[layer] = lengths.get(layer, 0) + length
    missing = sorted(set(lengths) - set(layers))
    if missing:
        fail(f"routed layers without values in {args.set_rc}: {' '.join(missing)}")

    # Weight each layer's values by the wire routed on it
    total = sum(lengths.values())
    resistance = sum(layers[layer][0] * length for layer, length in lengths.items()) / total
    capacitance = sum(layers[layer][1] * length for layer, length in lengths.items()) / total
    for layer in sorted(lengths):
        say(f"{layer} {lengths[layer]:12.1f} um  {100 * lengths[layer] / total:5.1f}%  "
            f"{1000 * layers[layer][0]:5.1f} ohm/um  {layers[layer][1]:.4f} fF/um")
    say(f"total {total:.1f} um")

    # Show the same weighting over nets of each length
    for low, high in ((0, 20), (20, 50), (50, 100), (100, None)):
        group = [net for net in nets if sum(net.values()) >= low and (high is None or sum(net.values()) < high)]
        wire = sum(sum(net.values()) for net in group)
        if wire == 0:
            continue
        ohms = sum(layers[layer][0] * length for net in group for layer, length in net.items()) / wire
        span = f"{low} to {high} um" if high else f"{low} um and more"
        say(f"nets of {span}: {len(group)}, {wire:.1f} um, {1000 * ohms:.1f} ohm/um")
    say(f"SIGNAL_WIRE_RC {resistance:.4f} {capacitance:.4f} (kohm/um, fF/um)")


if __name__ == "__main__":
    sys.exit(main())
