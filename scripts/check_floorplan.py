#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
NORTH_PORTS = ("ahb_", "scan_", "test_mode", "clk", "hclk", "rst_n", "hresetn")
SETTINGS = ("DESIGN TECH_LEF CELL_LEFS MACRO_LEFS FROZEN_DIE_WIDTH UTILIZATION_MAX ASPECT CORE_MARGIN BANK_MACRO "
            "QUEUE_MACRO SPINE_HEIGHT CHANNEL_MIN CHANNEL_MAX HALO_X HALO_Y MIN_STRIP SPINE_LAYERS "
            "BAND_LAYER NORTH_LAYER PIN_TRACKS SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_CLOCKS "
            "SCAN_TARGET SCAN_EXCLUDE SCAN_SYNC").split()


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}", flush=True)


def read_settings(config):
    # Let Tcl itself read the flow's settings
    script = f"source {{{config}}}\nforeach name {{{' '.join(SETTINGS)}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"check_floorplan: settings missing from {config}: {missing}")
    return settings


def read_lef(paths):
    macros = {}
    pitches = {}
    for path in paths:
        macro = layer = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "PITCH" and layer and macro is None and re.fullmatch(r"[\d.]+", words[-2]):
                    pitches.setdefault(layer, float(words[-2]))
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro and words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros, pitches


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "blockages": [], "units": 1000}
    section = None
    text = re.sub(r"^\s*(END \w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups()) if die else None
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = words[0]
            words = words[3:]
        if words[:1] == ["END"]:
            section = None
            continue
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else None
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            design["pins"][name] = {"net": net, "layer": layer, "place": place, "direction": direction}
        elif section == "NETS":
            name = words[1]
            for match in re.finditer(r"\( (\S+) (\S+) \)", statement):
                design["nets"][name].append((match.group(1), match.group(2)))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return design


def bank_slot(name):
    bank = re.search(r"bank[^0-9.]{0,3}([0-9]+)", name)
    if re.search(r"(low|lo)([^a-z]|$)", name):
        half = "low"
    elif re.search(r"(high|hi)([^a-z]|$)", name):
        half = "high"
    else:
        index = re.search(r"sram[^0-9.]{0,3}([01])", name)
        half = ("high" if index.group(1) == "1" else "low") if index else None
    return (int(bank.group(1)) if bank else None), half


def box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def compare_macros(report, masters, design, reference_file):
    print(f"check_floorplan: reading {reference_file}", flush=True)
    reference = read_def(reference_file)
    blocks = {name for name, info in masters.items() if info["class"].startswith("BLOCK")}
    ours = {name: place for name, (master, place) in design["components"].items() if master in blocks}
    theirs = {name: place for name, (master, place) in reference["components"].items() if master in blocks}
    report.check("macro set", ours.keys() == theirs.keys() and len(ours) > 0,
                 f"{len(ours)} macros, {len(theirs)} in the reference"
                 + (f", differing names {sorted(ours.keys() ^ theirs.keys())[:4]}" if ours.keys() != theirs.keys() else ""))
    moved = [f"{name} at {ours[name]}, was {theirs[name]}" for name in sorted(ours.keys() & theirs.keys())
             if ours[name] != theirs[name]]
    report.check("macro places", not moved,
                 "every macro in the reference's place and orientation" if not moved else "; ".join(moved[:4]))
    return finish(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--reference", help="compare the macros with this layout's, and check nothing else")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.config}", flush=True)
    settings = read_settings(args.config)
    lefs = [settings["TECH_LEF"]] + settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    print(f"check_floorplan: reading {len(lefs)} LEF files", flush=True)
    macros, pitches = read_lef(lefs)
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    report = Report()
    number = lambda key: float(settings[key])
    if args.reference:
        return compare_macros(report, macros, design, args.reference)

    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in macros})
    report.check("masters", not unknown, f"{len(components)} components" + (f", unknown masters {unknown[:5]}" if unknown else ""))
    unplaced = [name for name, (_, place) in components.items() if place is None]
    report.check("placed", not unplaced, f"{len(unplaced)} components unplaced")

    # Outline and utilization
    die = design["die"]
    if die is None:
        report.check("outline", False, "no DIEAREA")
        return finish(report)
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("aspect", abs(height / width - number("ASPECT")) < 0.005,
                 f"die {width:.3f} x {height:.3f} um, height over width {height / width:.4f}, target {number('ASPECT')}")
    margin = number("CORE_MARGIN")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(macros[m]["size"][0] * macros[m]["size"][1] for m, _ in components.values() if m in macros)
    utilization = area / core_area
    frozen = number("FROZEN_DIE_WIDTH")
    if frozen > 0:
        frozen_height = frozen * number("ASPECT")
        report.check("outline", abs(width - frozen) < 0.001 and abs(height - frozen_height) < 0.001,
                     f"die {width:.3f} x {height:.3f} um, frozen at {frozen:.3f} x {frozen_height:.3f} um")
    ceiling = number("UTILIZATION_MAX")
    report.check("utilization", utilization <= ceiling,
                 f"{100 * utilization:.2f}% of {core_area:.1f} um2 (cells, taps and macros), at most {100 * ceiling:.0f}%")

    # Macro columns, orientations and bank slots
    banks = {name: place for name, (master, place) in components.items() if master == settings["BANK_MACRO"] and place}
    queues = {name: place for name, (master, place) in components.items() if master == settings["QUEUE_MACRO"] and place}
    report.check("macro count", len(banks) == 16 and len(queues) == 2, f"{len(banks)} bank macros, {len(queues)} queue macros")
    if len(banks) != 16:
        return finish(report)
    bank_size = macros[settings["BANK_MACRO"]]["size"]
    columns = sorted({round(place[0], 3) for place in banks.values()})
    rows = sorted({round(place[1], 3) for place in banks.values()})
    report.check("macro grid", len(columns) == 4 and len(rows) == 4, f"columns at {columns}, rows at {rows}")
    if len(columns) != 4 or len(rows) != 4:
        return finish(report)
    wrong = []
    misplaced = []
    for name, place in sorted(banks.items()):
        column = columns.index(round(place[0], 3))
        row = rows.index(round(place[1], 3))
        want = "MY" if column in (0, 2) else "R0"
        if ORIENT.get(place[2]) != want:
            wrong.append(f"{name} in C{column} is {ORIENT.get(place[2], place[2])}, not {want}")
        bank, half = bank_slot(name)
        if bank is None or half is None:
            misplaced.append(f"{name} has no bank or half")
            continue
        slot = (2 * (bank // 4) + (half == "high"), bank % 4)
        if slot != (column, row):
            misplaced.append(f"bank {bank} {half} at C{column} row {row}, wanted C{slot[0]} row {slot[1]}")
    report.check("macro orientation", not wrong, "C0 and C2 MY, C1 and C3 R0" if not wrong else "; ".join(wrong[:4]))
    report.check("bank slots", not misplaced, "bank k in row k mod 4 of ch1 or ch2, low half west" if not misplaced else "; ".join(misplaced[:4]))
    channel_1 = columns[1] - columns[0] - bank_size[0]
    channel_2 = columns[3] - columns[2] - bank_size[0]
    gap = columns[2] - columns[1] - bank_size[0]
    report.check("channels", all(number("CHANNEL_MIN") <= c <= number("CHANNEL_MAX") for c in (channel_1, channel_2)),
                 f"ch1 {channel_1:.3f} um, ch2 {channel_2:.3f} um, limits {number('CHANNEL_MIN')} to {number('CHANNEL_MAX')}")
    report.check("south rows", rows[0] - core[1] < 2.2 and rows[1] - rows[0] < bank_size[1] + 2.2,
                 f"rows 0 and 1 at {rows[0]:.3f} and {rows[1]:.3f} um, core from {core[1]:.3f} um")
    spine = (rows[1] + bank_size[1], rows[2])
    band = (rows[3] + bank_size[1], core[3])
    report.check("spine", spine[1] - spine[0] >= 0.95 * number("SPINE_HEIGHT"),
                 f"{spine[0]:.2f} to {spine[1]:.2f} um ({spine[1] - spine[0]:.2f} um), planned {number('SPINE_HEIGHT')}")
    queue_ok = all(place[1] >= band[0] and place[0] < core[0] + width / 4 for place in queues.values())
    report.check("queue macros", queue_ok, "in the control band, west quarter" if queue_ok else f"at {sorted(queues.values())}")

    # Keep-outs: the blocked C1 to C2 gap, halos and narrow strips
    gap_box = (columns[1] + bank_size[0], rows[0], columns[2], rows[1] + bank_size[1])
    covered = gap <= 0 or any(b[0] <= gap_box[0] + 1e-3 and b[2] >= gap_box[2] - 1e-3 and b[1] <= gap_box[1] + 1e-3
                              and b[3] >= gap_box[3] - 1e-3 for b in design["blockages"])
    report.check("pair gap blocked", covered, f"C1 to C2 gap {gap:.3f} um, {len(design['blockages'])} placement blockages")
    halo_x, halo_y = number("HALO_X"), number("HALO_Y")
    keepouts = []
    for name, (master, place) in components.items():
        if master in (settings["BANK_MACRO"], settings["QUEUE_MACRO"]) and place:
            b = box(place, macros[master]["size"])
            keepouts.append((b[0] - halo_x + 0.01, b[1] - halo_y + 0.01, b[2] + halo_x - 0.01, b[3] + halo_y - 0.01))
    intruders = []
    for name, (master, place) in components.items():
        info = macros.get(master)
        if not info or info["class"].startswith("BLOCK") or place is None:
            continue
        b = box(place, info["size"])
        if any(overlaps(b, k) for k in keepouts):
            intruders.append(name)
    report.check("halos", not intruders, f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[:3]}" if intruders else ""))
    narrow = [r for r in design["rows"] if r[2] < number("MIN_STRIP") - 1e-6]
    report.check("row strips", design["rows"] and not narrow,
                 f"{len(design['rows'])} row pieces, {len(narrow)} under {number('MIN_STRIP')} um")

    # Pins: sides, stretches, layers and spacing
    pins = design["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    misplaced = []
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = "west" if x <= die[0] + 1.0 else "east" if x >= die[2] - 1.0 else "north" if y >= die[3] - 1.0 else "south"
        if name.startswith("l2_"):
            want, stretch, layers = "west", spine, settings["SPINE_LAYERS"].split()
        elif name.startswith("arr_cmd_"):
            want, stretch, layers = "east", band, [settings["BAND_LAYER"]]
        elif name.startswith("arr_"):
            want, stretch, layers = "east", spine, settings["SPINE_LAYERS"].split()
        elif name.startswith(("disp_", "snot_")):
            want, stretch, layers = "west", band, [settings["BAND_LAYER"]]
        elif name.split("[")[0].startswith(NORTH_PORTS):
            want, stretch, layers = "north", None, [settings["NORTH_LAYER"]]
        else:
            misplaced.append(f"{name} has no planned side")
            continue
        if side != want:
            misplaced.append(f"{name} on {side}, not {want}")
        elif stretch and not stretch[0] <= y <= stretch[1]:
            misplaced.append(f"{name} at y {y:.2f}, outside {stretch[0]:.2f} to {stretch[1]:.2f}")
        elif pin["layer"] not in layers:
            misplaced.append(f"{name} on {pin['layer']}, not {layers}")
    report.check("pin sides", signal_pins and not misplaced, f"{len(signal_pins)} signal pins" + (f"; {'; '.join(misplaced[:4])}" if misplaced else ""))
    close = []
    tracks = int(settings["PIN_TRACKS"])
    by_edge = defaultdict(list)
    for name, pin in signal_pins.items():
        if pin["place"]:
            x, y = pin["place"]
            vertical_edge = x <= die[0] + 1.0 or x >= die[2] - 1.0
            by_edge[(round(x), pin["layer"])].append((y if vertical_edge else x, name))
    for (_, layer), placed in by_edge.items():
        placed.sort()
        least = tracks * pitches.get(layer, 0.0) - 1e-4
        close += [f"{a[1]} and {b[1]} on {layer}" for a, b in zip(placed, placed[1:]) if b[0] - a[0] < least]
    report.check("pin spacing", signal_pins and not close, f"at least {tracks} tracks between pins of a layer" + (f"; {close[:3]}" if close else ""))
    supply = [name for name in ("VDD", "VSS") if pins.get(name, {}).get("layer") != "M9"]
    report.check("supply pins", not supply, "VDD and VSS on M9" if not supply else f"{supply} not on M9")

    # Routing layers
    def top(layers):
        return int(layers.split("-")[1].lstrip("M"))
    high = [name for name, pin in signal_pins.items() if pin["layer"] and int(pin["layer"].lstrip("M")) > 7]
    report.check("routing layers", top(settings["SIGNAL_LAYERS"]) <= 7 and top(settings["CLOCK_LAYERS"]) <= 7 and not high,
                 f"signal {settings['SIGNAL_LAYERS']}, clock {settings['CLOCK_LAYERS']}, {len(high)} signal pins above M7")

    check_scan(report, settings, design, macros)
    return finish(report)


def check_scan(report, settings, design, macros):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for term in terms:
            pin_net[term] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out") and pin in port_net and pin_direction_is_input(design, pin):
                    return ("PIN", pin)
                continue
            master = components.get(inst, (None,))[0]
            if master and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def trace(inst, pin, through):
        for _ in range(64):
            net = pin_net.get((inst, pin))
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            step = next((p for prefix, p in through if master.startswith(prefix)), None)
            if step is None:
                return None
            inst, pin = source[0], step
        return None

    # Follow a net forward through buffers and inverters to scan inputs and scan outputs
    def chain_sinks(net):
        outputs, loads, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        outputs.append(pin)
                elif pin == "SI" and inst in flops:
                    loads.append(inst)
                elif pin == "A" and components[inst][0].startswith(("BUF", "INV", "CKINV", "HB")):
                    following = pin_net.get((inst, "Y"))
                    if following:
                        queue.append(following)
        return outputs, loads

    target = settings["SCAN_TARGET"]
    excluded = settings["SCAN_EXCLUDE"].split()
    flops = {name for name, (master, _) in components.items()
             if master.startswith(target) and not any(fnmatch.fnmatchcase(name, p) for p in excluded)}
    clocks = settings["SCAN_CLOCKS"].split()
    wanted = dict(zip(clocks[0::2], (int(c) for c in clocks[1::2])))
    chains = []
    problems = []
    for index in range(int(settings["SCAN_CHAINS"])):
        net = port_net.get(f"scan_in[{index}]")
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            outputs, loads = chain_sinks(net)
            if outputs:
                end = outputs[0]
                break
            if len(loads) != 1:
                problems.append(f"chain {index} branches or stops after {len(members)} flops")
                break
            members.append(loads[0])
            net = pin_net.get((loads[0], "QN"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        chains.append(members)
    stitched = [name for chain in chains for name in chain]
    report.check("scan chains", not problems and len(chains) == int(settings["SCAN_CHAINS"]),
                 f"{len(chains)} chains from scan_in[i] to scan_out[i]" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    loose = len(flops) - len(set(stitched))
    report.check("scan coverage", flops and loose == 0 and len(stitched) == len(set(stitched)),
                 f"{len(set(stitched))} of {len(flops)} scan flops on chains, {len(stitched) - len(set(stitched))} twice")

    # Domains and balance
    through = [("BUF", "A"), ("INV", "A"), ("CKINV", "A"), ("HB", "A"), ("ICG", "CLK")]
    domains = defaultdict(list)
    mixed = []
    for index, chain in enumerate(chains):
        roots = {trace(name, "CLK", through) for name in chain}
        if len(roots) != 1:
            mixed.append(f"chain {index} on {sorted(map(str, roots))}")
            continue
        domains[roots.pop()].append(len(chain))
    counts = {clock: len(lengths) for clock, lengths in domains.items()}
    report.check("scan domains", not mixed and counts == wanted,
                 f"chains per clock {counts}, wanted {wanted}" + (f"; {'; '.join(mixed[:3])}" if mixed else ""))
    unbalanced = {clock: (min(l), max(l)) for clock, l in domains.items() if max(l) - min(l) > 1}
    report.check("scan balance", domains and not unbalanced,
                 "; ".join(f"{clock} {min(l)} to {max(l)} flops" for clock, l in domains.items()))

    # Enables and chain ends
    wrong_se = [name for name in flops if trace(name, "SE", through[:4]) != "scan_en"]
    gates = [name for name, (master, _) in components.items() if master.startswith("ICG")]
    wrong_gate = [name for name in gates if trace(name, "SE", through[:4]) != "scan_en"]
    report.check("scan enable", flops and not wrong_se and not wrong_gate,
                 f"{len(flops) - len(wrong_se)} flop SE and {len(gates) - len(wrong_gate)} of {len(gates)} clock gate SE pins on scan_en")
    sync_ends = [chain[-1] for chain in chains if chain and any(fnmatch.fnmatchcase(chain[-1], p) for p in settings["SCAN_SYNC"].split())]
    report.check("chain ends", stitched and not sync_ends, "no chain ends on a synchronizer's first stage" if not sync_ends else f"{sync_ends}")


def pin_direction_is_input(design, name):
    return design["pins"][name].get("direction", "INPUT") == "INPUT"


def finish(report):
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
