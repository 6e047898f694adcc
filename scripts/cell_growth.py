#!/usr/bin/env python3
"""Cell growth from synthesis to the routed layout"""

import argparse
import csv
import math
import re
import subprocess
import time
from collections import Counter, defaultdict

SETTINGS = "DESIGN PLATFORM CELL_LEFS MACRO_LEFS TAP_MASTER FILL_CELLS BANK_MACRO SCAN_TARGET SCAN_LOCKUP_LATCH SCAN_HOLD_BUFFER".split()

# Names given by the flow scripts and by the repair tools
PORT_BUFFER_NAMES = re.compile(r"^(input|output)\d+$|_port\d*$")
CLOCK_TREE_NAMES = re.compile(r"^clkbuf_(?!macro_)")
SRAM_CLOCK_NAMES = re.compile(r"^clkbuf_macro_\d+(_delay_\d+)?$")
HOLD_NAMES = re.compile(r"^hold\d+$")
SETUP_REPAIR_NAMES = re.compile(r"^(rebuffer|split)\d+$")
DESIGN_REPAIR_NAMES = re.compile(r"^(load_slew|wire|fanout|max_cap|max_length)\d+$")
REBUILT_NAMES = re.compile(r"^(remap|clone)\d+$")
PLANNED_ROW_NAMES = re.compile(r"^row_rep_\d+$")
PLANNED_SELECT_NAMES = re.compile(r"^sel_rep_\d+$")
TAP_NAMES = re.compile(r"^TAP_TAPCELL_ROW_")
ENDCAP_NAMES = re.compile(r"^PHY_EDGE_ROW_")

# Registers, macro pins and ports of the 512-bit rows and of the bank selects
ROW_REGISTERS = re.compile(r"(row_data|rsp_data|store_data|result_data_n|result_data|opa_data|opb_data|load_data_n|load_data|res_data"
                           r"|ch[12]_[abs])\[\d+\]")
SELECT_REGISTERS = re.compile(r"^u_bank_arbiter\.bank_|^u_crossbar\.ch[12]_[abs]_(read|valid)\$")
ROW_PORTS = re.compile(r"^(l2_req_data|l2_rsp_data|arr_opa_data|arr_opb_data|arr_res_data)\[")
ROW_OUTPUT_PORTS = re.compile(r"^(l2_req_data|arr_opa_data|arr_opb_data)\[")
BANK_ROW_PINS = re.compile(r"^(wd_in|rd_out)\[")
BANK_SELECT_PINS = re.compile(r"^(ce_in|we_in|addr_in)(\[|$)")
SCAN_PORTS = re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
SCAN_PINS = {"SE", "SI"}
BIT_INDEX = re.compile(r"\\?\[\d+\\?\]")

BUFFER_LIKE = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER_LIKE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
DRIVE = re.compile(r"^(.*?)(x[p\d]+f?)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SAME_FUNCTION = {"CKINVDC": "INV"}

ROWS = "512-bit rows"
SELECTS = "bank selects and row enables"
SCAN = "scan"
REST = "rest"

ORDER = [
    "Tap cells", "End caps", "Port buffers", "Scan flops swapped in (not new)", "Scan enable and scan-in buffering",
    "Clock tree buffers", "SRAM clock feed buffers and delay cells", "Hold buffers, listed",
    "Hold buffers inside setup repair, not listed", f"Planned repeaters, {ROWS}", f"Planned repeaters, {SELECTS}",
    f"Repair buffering, {ROWS}", f"Repair buffering, {SELECTS}",
    f"Repair buffering, {REST}", "Logic rebuilt by repair", "Synthesis buffers and inverters removed by repair",
    "Tie cells split by repair", "Sizing and threshold-voltage changes (not new)", "Other"]


def say(message):
    print(f"cell_growth: {message}", flush=True)


def fail(message):
    raise SystemExit(f"cell_growth: FAIL {message}")


def read_settings(config):
    script = f"source {{{config}}}\nforeach name {{{' '.join(SETTINGS)}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {config}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        fail(f"settings missing from {config}: {missing}")
    return settings


def read_lef(paths):
    """Size and output pins of each cell"""
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif macro and words[:2] == ["END", macro]:
                    macro = pin = None
    if not sizes:
        fail(f"no cell sizes in {paths}")
    return sizes, outputs


def read_netlist(path):
    """Cell instances of a flat structural netlist, by name"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist is expected")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for number, item in enumerate(body.split(";")):
        item = item.strip()
        if not item or item.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = statement.match(item)
        if not match:
            fail(f"{path}: cannot read statement {number}: {item[:120]}")
        name = match.group(2).lstrip("\\")
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = match.group(1)
    return modules[0], cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Placed components and ports, and the pins of every net"""
    components, ports, nets, declared = {}, {}, {}, {}
    units = section = current = None
    header = []
    collecting = False
    component = re.compile(r"^\s*- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \))?")
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def close_net():
        if current is not None:
            nets[current] = [(unescape(inst), unescape(pin)) for inst, pin in connection.findall(" ".join(header))]

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    say(f"reading {section.lower()} of {path}")
                continue
            if line.startswith("END " + section):
                if section == "NETS":
                    close_net()
                section = current = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if not stripped.startswith("- "):
                    if stripped.startswith("+") or not stripped:
                        continue
                    fail(f"{path}:{number}: cannot read component line '{stripped[:100]}'")
                match = component.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read component '{stripped[:100]}'")
                name, master, x, y = match.groups()
                if x is None:
                    fail(f"{path}:{number}: component {name} is not placed")
                components[unescape(name)] = (master, int(x), int(y))
            elif section == "PINS":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    ports[current] = None
                match = place.search(line)
                if match and current is not None:
                    ports[current] = (int(match.group(1)), int(match.group(2)))
            elif stripped.startswith("- "):
                close_net()
                words = stripped.split(None, 2)
                current = unescape(words[1])
                rest = words[2] if len(words) > 2 else ""
                header = [rest.split("+", 1)[0].split(";", 1)[0]]
                collecting = "+" not in rest and ";" not in rest
            elif collecting:
                header.append(line.split("+", 1)[0].split(";", 1)[0])
                collecting = "+" not in line and ";" not in line
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for section, count in (("COMPONENTS", len(components)), ("PINS", len(ports)), ("NETS", len(nets))):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if declared[section] != count:
            fail(f"{path}: {section} declares {declared[section]}, {count} read")
    unplaced = [name for name, where in ports.items() if where is None]
    if unplaced:
        fail(f"{path}: {len(unplaced)} ports are not placed, such as {unplaced[:3]}")
    return units, components, ports, nets


def read_hold_cells(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if len(names) != len(set(names)):
        fail(f"{path} lists a cell twice")
    return set(names)


def family(master):
    """Cell function without threshold voltage and drive"""
    base = VT_SUFFIX.sub("", master)
    match = DRIVE.match(base)
    base = match.group(1) if match else base
    return SAME_FUNCTION.get(base, base)


class Floorplan:
    """Spine, channels and band from the placed bank macros"""

    def __init__(self, components, bank_master, sizes, units):
        banks = [(x, y) for master, x, y in components.values() if master == bank_master]
        if len(banks) != 16:
            fail(f"{len(banks)} {bank_master} macros placed, 16 expected")
        width, height = (round(size * units) for size in sizes[bank_master])
        rows = sorted({y for x, y in banks})
        columns = sorted({x for x, y in banks})
        if len(rows) != 4 or len(columns) != 4:
            fail(f"bank macros in {len(rows)} rows and {len(columns)} columns, 4 and 4 expected")
        self.field = (rows[0], rows[3] + height)
        self.spine = (rows[1] + height, rows[2])
        self.channels = [(columns[0] + width, columns[1]), (columns[2] + width, columns[3])]
        self.band = rows[3] + height

    def region(self, x, y):
        if self.spine[0] <= y < self.spine[1]:
            return "spine"
        if y >= self.band:
            return "control band"
        if self.field[0] <= y < self.field[1] and any(low <= x < high for low, high in self.channels):
            return "channels"
        return "rest of the macro field"


class Groups:
    """Nets joined through the buffers that layout inserted, so that each group is one net of the
    synthesized netlist, labelled by the registers, macro pins and ports at its ends"""

    def __init__(self, nets, synthesized, inserted, masters, outputs, bank_master):
        self.parent = {}
        self.nets_of = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.nets_of[inst].append(net)
        for inst in inserted:
            joined = self.nets_of.get(inst, [])
            for net in joined[1:]:
                first, other = self.find(joined[0]), self.find(net)
                if first != other:
                    self.parent[first] = other

        # Sort each group's ends
        self.ends = defaultdict(list)
        kinds = defaultdict(set)
        self.inputs_of = defaultdict(set)
        self.output_of = {}
        for net, pins in nets.items():
            group = self.find(net)
            for inst, pin in pins:
                if inst in inserted:
                    continue
                self.ends[group].append((inst, pin))
                if inst == "PIN":
                    kinds[group].add("row" if ROW_PORTS.match(pin) else SCAN if SCAN_PORTS.match(pin) else "port")
                    continue
                master = masters.get(inst)
                if master is None:
                    fail(f"net {net} names {inst}, which is not a component")
                if inst not in synthesized:
                    kinds[group].add("logic")
                elif master == bank_master:
                    kinds[group].add("row" if BANK_ROW_PINS.match(pin) else
                                     "select" if BANK_SELECT_PINS.match(pin) else "macro")
                elif pin in SCAN_PINS:
                    kinds[group].add(SCAN)
                elif ROW_REGISTERS.search(inst) and pin != "CLK":
                    kinds[group].add("row")
                elif SELECT_REGISTERS.search(inst) and pin != "CLK":
                    kinds[group].add("select")
                else:
                    kinds[group].add("logic")
                    if not REGISTER_LIKE.match(master) and master in outputs:
                        if pin in outputs[master]:
                            self.output_of[inst] = group
                        else:
                            self.inputs_of[inst].add(group)

        self.label = {}
        for group, found in kinds.items():
            if "row" in found:
                self.label[group] = ROWS
            elif "select" in found:
                self.label[group] = SELECTS
            elif found <= {SCAN}:
                self.label[group] = SCAN

        # Follow the rows through logic: a net driven from a row is a row, and a net that
        # mostly feeds rows selects or enables them
        for step in range(1, 6):
            changes = {}
            for group, ends in self.ends.items():
                if group in self.label:
                    continue
                drivers = [inst for inst, pin in ends if self.output_of.get(inst) == group]
                if any(self.label.get(source) == ROWS for inst in drivers for source in self.inputs_of[inst]):
                    changes[group] = ROWS
                    continue
                loads = [inst for inst, pin in ends if group in self.inputs_of.get(inst, ())]
                if loads and 2 * sum(self.label.get(self.output_of.get(inst)) == ROWS for inst in loads) >= len(loads):
                    changes[group] = SELECTS
            self.label.update(changes)
            say(f"labelling round {step}: {len(changes)} nets more")
            if not changes:
                break

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def group_of(self, inst):
        nets = self.nets_of.get(inst)
        if not nets:
            fail(f"inserted cell {inst} is on no net")
        return self.find(nets[0])


def main():
    parser = argparse.ArgumentParser(description="Account for the cells that layout adds to the synthesized netlist.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--hold-cells", required=True, help="hold buffers listed by the flow")
    parser.add_argument("--config", default="flow/config_finish.tcl")
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--repeater-pitch", type=float, action="append", default=[],
                        help="estimate fixed repeaters at this pitch (um) on the row nets; may be repeated")
    parser.add_argument("--allow-other", action="store_true", help="print the table even with unclassified cells")
    parser.add_argument("--tree-hold-cells", help="hold buffers listed by the clock-tree stage alone, to split the list by stage")
    parser.add_argument("--hold-ends", type=int, default=0, metavar="N",
                        help="print the N register buses, SRAM pins and ports that the most listed hold buffers end at")
    parser.add_argument("--row-buses", type=int, default=0, metavar="N",
                        help="print the N sets of buses at the ends of the row nets that carry the most repair buffers, "
                             "and the drivers of the banks' write-data nets")
    args = parser.parse_args()
    start = time.time()

    say(f"reading {args.config}")
    settings = read_settings(args.config)
    lefs = settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    say(f"reading cell sizes from {len(lefs)} LEF files in {settings['PLATFORM']}/lef")
    sizes, outputs = read_lef(lefs)
    macro_masters = set(read_lef(settings["MACRO_LEFS"].split())[0])

    def area(master):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        return width * height

    say(f"reading {args.netlist}")
    top, synthesized = read_netlist(args.netlist)
    if top != settings["DESIGN"]:
        fail(f"{args.netlist} holds module {top}, not {settings['DESIGN']}")
    units, components, ports, nets = read_def(args.def_path)
    say(f"reading {args.hold_cells}")
    hold_listed = read_hold_cells(args.hold_cells)
    say(f"{len(synthesized)} synthesized instances, {len(components)} components, {len(nets)} nets, "
        f"{len(hold_listed)} listed hold buffers")

    masters = {name: master for name, (master, x, y) in components.items()}
    macros = {name for name, master in masters.items() if master in macro_masters}
    synth_macros = {name for name, master in synthesized.items() if master in macro_masters}
    if macros != synth_macros:
        fail(f"macros differ between the netlist ({len(synth_macros)}) and the layout ({len(macros)})")
    fills = set(settings["FILL_CELLS"].split())
    tap = settings["TAP_MASTER"]
    floorplan = Floorplan(components, settings["BANK_MACRO"], sizes, units)
    listed_in_netlist = hold_listed & set(synthesized)
    if listed_in_netlist:
        fail(f"{len(listed_in_netlist)} listed hold buffers are in the synthesized netlist, such as "
             f"{sorted(listed_in_netlist)[:3]}")
    hold_missing = hold_listed - set(components)

    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "examples": []})

    def add(cause, name, master, count=1, delta=None):
        row = rows[cause]
        row["cells"] += count
        row["area"] += area(master) * count if delta is None else delta
        if name and len(row["examples"]) < 3:
            row["examples"].append(f"{name} ({master})")

    # Sort the components that the netlist does not have by cause
    say("sorting the new cells by name and master")
    inserted = set()
    repair = {}
    fill_count = 0
    for name, (master, x, y) in components.items():
        if master.startswith("FILLER") or master in fills:
            if master not in fills:
                fail(f"{name} is a {master}, which FILL_CELLS does not name")
            fill_count += 1
            continue
        if name in synthesized:
            continue
        if master == tap:
            if TAP_NAMES.match(name):
                add("Tap cells", name, master)
            elif ENDCAP_NAMES.match(name):
                add("End caps", name, master)
            else:
                fail(f"tap cell {name} has neither a tap nor an end-cap name")
            continue
        buffer = BUFFER_LIKE.match(master)
        if buffer:
            inserted.add(name)
        if name in hold_listed:
            if not buffer:
                fail(f"listed hold buffer {name} is a {master}")
            add("Hold buffers, listed", name, master)
        elif HOLD_NAMES.match(name) and buffer:
            add("Hold buffers inside setup repair, not listed", name, master)
        elif PORT_BUFFER_NAMES.search(name) and buffer:
            add("Port buffers", name, master)
        elif SRAM_CLOCK_NAMES.match(name) and buffer:
            add("SRAM clock feed buffers and delay cells", name, master)
        elif CLOCK_TREE_NAMES.match(name) and buffer:
            add("Clock tree buffers", name, master)
        elif PLANNED_ROW_NAMES.match(name) and buffer:
            add(f"Planned repeaters, {ROWS}", name, master)
        elif PLANNED_SELECT_NAMES.match(name) and buffer:
            add(f"Planned repeaters, {SELECTS}", name, master)
        elif (SETUP_REPAIR_NAMES.match(name) or DESIGN_REPAIR_NAMES.match(name)) and buffer:
            repair[name] = "setup" if SETUP_REPAIR_NAMES.match(name) else "slew and load"
        elif REBUILT_NAMES.match(name):
            add("Logic rebuilt by repair", name, master)
        elif master.startswith("TIE"):
            add("Tie cells split by repair", name, master)
        else:
            add("Other", name, master)

    # Cells of the netlist that layout removed or changed
    say("comparing the netlist's cells with the layout's")
    changed = Counter()
    for name, master in synthesized.items():
        if name in components:
            routed = components[name][0]
            if routed == master:
                continue
            delta = area(routed) - area(master)
            if family(master).startswith("DFFHQN") and family(routed) == family(master).replace(
                    "DFFHQN", settings["SCAN_TARGET"]):
                add("Scan flops swapped in (not new)", None, routed, count=0, delta=delta)
                changed["scan"] += 1
            elif family(routed) == family(master):
                add("Sizing and threshold-voltage changes (not new)", None, routed, count=0, delta=delta)
                changed["sizing"] += 1
            else:
                add("Other", name, f"{master} to {routed}", count=0, delta=delta)
            continue
        if BUFFER_LIKE.match(master):
            add("Synthesis buffers and inverters removed by repair", name, master, count=-1, delta=-area(master))
        elif master.startswith("TIE"):
            add("Tie cells split by repair", name, master, count=-1, delta=-area(master))
        else:
            add("Logic rebuilt by repair", name, master, count=-1, delta=-area(master))

    # Split repair buffering by the nets it sits on
    say(f"joining nets through {len(inserted)} inserted buffers and inverters")
    groups = Groups(nets, set(synthesized), inserted, masters, outputs, settings["BANK_MACRO"])
    regions = defaultdict(Counter)
    kinds = defaultdict(Counter)
    buffers_on = Counter()
    buffer_area_on = Counter()
    kinds_on = defaultdict(Counter)
    for name, kind in repair.items():
        master, x, y = components[name]
        group = groups.group_of(name)
        label = groups.label.get(group, REST)
        if label == SCAN:
            add("Scan enable and scan-in buffering", name, master)
            continue
        add(f"Repair buffering, {label}", name, master)
        regions[label][floorplan.region(x, y)] += 1
        kinds[label][kind] += 1
        buffers_on[group] += 1
        buffer_area_on[group] += area(master)
        kinds_on[group][kind] += 1

    # Follow each listed hold buffer to the pins it delays
    say("following the hold buffers to their loads")
    ends = Counter()
    end_buses = {}
    for name in sorted(hold_listed - hold_missing):
        reached, queue, seen = set(), [name], {name}
        buses = set()
        while queue:
            inst = queue.pop()
            for net in groups.nets_of[inst]:
                if (inst, "Y") not in nets[net]:
                    continue
                for load, pin in nets[net]:
                    if load in seen:
                        continue
                    master = masters.get(load)
                    if load == "PIN":
                        reached.add("output ports")
                        buses.add("port " + BIT_INDEX.sub("", pin))
                    elif load in inserted:
                        seen.add(load)
                        queue.append(load)
                    elif master in macro_masters:
                        reached.add("SRAM inputs")
                        buses.add("SRAM " + BIT_INDEX.sub("", pin))
                    elif pin in SCAN_PINS:
                        reached.add("scan inputs")
                        buses.add("scan input of " + BIT_INDEX.sub("", load.split("$")[0]))
                    elif REGISTER_LIKE.match(master):
                        reached.add("register inputs")
                        buses.add(BIT_INDEX.sub("", load.split("$")[0]))
                    else:
                        reached.add("logic")
                        buses.add("logic")
        ends[" and ".join(sorted(reached)) or "nothing"] += 1
        end_buses[name] = buses

    # Scan links: the hold buffers in front of each SI pin, by whether the
    # flop before it on the chain hangs on the same clock leaf net
    say("following the scan links")
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    hold_names = hold_listed | {name for name in components if HOLD_NAMES.match(name)}
    links = {"same": Counter(), "other": Counter()}
    scan_target = settings["SCAN_TARGET"]
    for name, (master, x, y) in components.items():
        if not master.startswith(scan_target) or (name, "SI") not in pin_net:
            continue
        net, buffers, source = pin_net[(name, "SI")], 0, None
        for _ in range(64):
            driver = next(((inst, pin) for inst, pin in nets[net] if inst != "PIN"
                           and pin in outputs.get(masters[inst], ())), None)
            if driver is None:
                break
            inst = driver[0]
            if masters[inst].startswith(scan_target):
                source = inst
                break
            if inst not in inserted or (inst, "A") not in pin_net:
                break
            buffers += inst in hold_names
            net = pin_net[(inst, "A")]
        if source is None:
            continue
        same = pin_net.get((source, "CLK")) == pin_net.get((name, "CLK"))
        links["same" if same else "other"][buffers] += 1
    latch_area = area(settings["SCAN_LOCKUP_LATCH"])
    hold_area = area(settings["SCAN_HOLD_BUFFER"])
    over_latch = sum(count for buffers, count in links["other"].items() if buffers * hold_area > latch_area)

    # Check that the causes add up
    synth_cells = len(synthesized) - len(synth_macros)
    routed_cells = len(components) - fill_count - len(macros)
    taps = rows["Tap cells"]["cells"] + rows["End caps"]["cells"]
    tap_area = rows["Tap cells"]["area"] + rows["End caps"]["area"]
    growth = routed_cells - synth_cells
    accounted = sum(row["cells"] for row in rows.values())
    if accounted != growth:
        fail(f"the causes add up to {accounted} cells, and the growth is {growth}")
    synth_area = sum(area(master) for name, master in synthesized.items() if name not in synth_macros)
    routed_area = sum(area(master) for name, (master, x, y) in components.items()
                      if master not in fills and name not in macros)
    area_growth = routed_area - synth_area
    if abs(sum(row["area"] for row in rows.values()) - area_growth) > 0.01:
        fail(f"the causes add up to {sum(row['area'] for row in rows.values()):.2f} um2, "
             f"and the growth is {area_growth:.2f} um2")
    unplaced = [cause for cause in rows if cause not in ORDER]
    if unplaced:
        fail(f"causes without a place in the table: {unplaced}")

    # Report
    say(f"synthesized standard cells {synth_cells}, {synth_area:.1f} um2 ({len(synth_macros)} macros left out)")
    say(f"routed standard cells {routed_cells}, {routed_area:.1f} um2 "
        f"({fill_count} fillers and {len(macros)} macros left out)")
    say(f"routed standard cells without taps and end caps {routed_cells - taps}, {routed_area - tap_area:.1f} um2")
    print()
    print(f"{'cause':52s} {'cells':>8s} {'share':>7s} {'area_um2':>9s}")
    table = []
    for cause in ORDER:
        row = rows.get(cause, {"cells": 0, "area": 0.0, "examples": []})
        share = 100.0 * row["cells"] / growth
        table.append((cause, row["cells"], share, row["area"]))
        print(f"{cause:52s} {row['cells']:8d} {share:6.1f}% {row['area']:9.1f}")
    print(f"{'Growth':52s} {growth:8d} {100.0:6.1f}% {area_growth:9.1f}")
    print()
    print(f"{'fillers (not counted)':52s} {fill_count:8d}")
    print(f"{'netlist cells resized or given another Vt':52s} {changed['sizing']:8d}")
    print(f"{'flops swapped to scan flops':52s} {changed['scan']:8d}")
    print(f"{'listed hold buffers missing from the layout':52s} {len(hold_missing):8d}")
    print()
    for reached, count in ends.most_common():
        print(f"{'hold buffers before ' + reached:60s} {count:8d}")
    print()
    for kind, text in (("same", "on the same clock leaf"), ("other", "across clock leaves")):
        counts = links[kind]
        print(f"{'scan links ' + text:52s} {sum(counts.values()):8d}   hold buffers {sum(b * c for b, c in counts.items()):6d}   "
              + "  ".join(f"{b} buffers: {counts[b]}" for b in sorted(counts)))
    print(f"{'crossings whose hold buffers exceed a lockup latch':52s} {over_latch:8d}   "
          f"({settings['SCAN_LOCKUP_LATCH']} {latch_area:.4f} um2, {latch_area / hold_area:.1f} x {settings['SCAN_HOLD_BUFFER']})")
    print()
    labels = [ROWS, SELECTS, REST]
    print(f"{'repair buffering':34s} " + " ".join(f"{label:>30s}" for label in labels))
    for kind in ("setup", "slew and load"):
        print(f"{'  ' + kind:34s} " + " ".join(f"{kinds[label][kind]:30d}" for label in labels))
    for place in ("spine", "channels", "rest of the macro field", "control band"):
        print(f"{'  in the ' + place:34s} " + " ".join(f"{regions[label][place]:30d}" for label in labels))
    print()

    # Fixed repeaters on the row nets, against what repair put on them
    for pitch in args.repeater_pitch:
        nets_over, repaired, repaired_area, repeaters = 0, 0, 0.0, 0
        for group, count in buffers_on.items():
            if groups.label.get(group) != ROWS:
                continue
            points = [ports[pin] if inst == "PIN" else components[inst][1:] for inst, pin in groups.ends[group]]
            xs, ys = [x for x, y in points], [y for x, y in points]
            span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / units
            if span > pitch:
                nets_over += 1
                repaired += count
                repaired_area += buffer_area_on[group]
                repeaters += math.ceil(span / pitch) - 1
        say(f"row nets longer than {pitch:g} um: {nets_over}, carrying {repaired} repair buffers "
            f"({repaired_area:.1f} um2); fixed repeaters every {pitch:g} um would take {repeaters}")

    # Listed hold buffers by the buses they end at, for each stage that listed them
    if args.hold_ends:
        stages = [("all stages", hold_listed)]
        if args.tree_hold_cells:
            tree = read_hold_cells(args.tree_hold_cells)
            if not tree <= hold_listed:
                fail(f"{len(tree - hold_listed)} hold buffers of {args.tree_hold_cells} are not in {args.hold_cells}")
            stages = [("clock-tree stage", tree), ("routing stage", hold_listed - tree)]
        for stage, listed in stages:
            counts = Counter()
            for name in listed - hold_missing:
                for bus in end_buses[name]:
                    counts[bus] += 1
            print(f"{'listed hold buffers of the ' + stage + ' by the buses they end at':72s} "
                  f"{len(listed - hold_missing):8d}")
            for bus, count in counts.most_common(args.hold_ends):
                print(f"{'  ' + bus:72s} {count:8d}")
            print()

    # Repair buffers on the row nets by the buses at their ends: each end that
    # is a register is named by its register with the bit indices left out,
    # a bank by its pin, a port by its name, and any other cell as logic
    if args.row_buses:
        def bus_of(inst, pin):
            if inst == "PIN":
                return "port " + BIT_INDEX.sub("", pin)
            if inst in macros:
                return "bank " + BIT_INDEX.sub("", pin)
            if REGISTER_LIKE.match(masters[inst]) and inst in synthesized:
                return BIT_INDEX.sub("", inst.split("$")[0])
            return "logic"

        bus_buffers, bus_nets, bus_area = Counter(), Counter(), Counter()
        for group, count in buffers_on.items():
            if groups.label.get(group) != ROWS:
                continue
            drivers, loads = set(), set()
            for inst, pin in groups.ends[group]:
                if pin in SCAN_PINS or pin == "CLK" or inst == "PIN" and SCAN_PORTS.match(pin):
                    continue
                driving = inst == "PIN" and not ROW_OUTPUT_PORTS.match(pin) or \
                    inst != "PIN" and pin in outputs.get(masters[inst], ())
                (drivers if driving else loads).add(bus_of(inst, pin))
            bus = f"{' '.join(sorted(drivers)) or 'none'} -> {' '.join(sorted(loads)) or 'none'}"
            bus_buffers[bus] += count
            bus_nets[bus] += 1
            bus_area[bus] += buffer_area_on[group]
        top = bus_buffers.most_common(args.row_buses)
        print(f"{'row repair buffers by the buses at their ends':100s} {'nets':>6s} {'buffers':>8s} {'area_um2':>9s}")
        for bus, count in top:
            print(f"{'  ' + bus:100s} {bus_nets[bus]:6d} {count:8d} {bus_area[bus]:9.1f}")
        rest = set(bus_buffers) - {bus for bus, count in top}
        print(f"{'  ' + str(len(rest)) + ' other end sets':100s} {sum(bus_nets[b] for b in rest):6d} "
              f"{sum(bus_buffers[b] for b in rest):8d} {sum(bus_area[b] for b in rest):9.1f}")
        print()

        # The cells that drive the banks' write-data pins, as synthesized and
        # as routed, with the repair buffers between them and the bank
        drivers_synth, drivers_routed, buffers_by_driver = Counter(), Counter(), Counter()
        write_kinds = Counter()
        spans = []
        for group, ends in groups.ends.items():
            if not any(inst in macros and BANK_ROW_PINS.match(pin) and pin.startswith("wd_in")
                       for inst, pin in ends):
                continue
            points = [ports[pin] if inst == "PIN" else components[inst][1:] for inst, pin in ends]
            xs, ys = [x for x, y in points], [y for x, y in points]
            spans.append(((max(xs) - min(xs)) + (max(ys) - min(ys))) / units)
            drivers = [inst for inst, pin in ends if inst != "PIN" and pin in outputs.get(masters[inst], ())]
            if len(drivers) != 1:
                fail(f"bank write-data net {group} has {len(drivers)} drivers")
            family_name = VT_SUFFIX.sub("", synthesized.get(drivers[0], "not in the netlist"))
            drivers_synth[family_name] += 1
            drivers_routed[VT_SUFFIX.sub("", masters[drivers[0]])] += 1
            buffers_by_driver[family_name] += buffers_on.get(group, 0)
            write_kinds.update(kinds_on.get(group, Counter()))
        print(f"{'bank write-data nets by synthesized driver':60s} {'nets':>6s} {'repair buffers':>15s}")
        for master, count in drivers_synth.most_common():
            print(f"{'  ' + master:60s} {count:6d} {buffers_by_driver[master]:15d}")
        print(f"{'bank write-data nets by routed driver':60s} {'nets':>6s}")
        for master, count in drivers_routed.most_common():
            print(f"{'  ' + master:60s} {count:6d}")
        print(f"{'bank write-data nets, repair buffers by kind':60s} "
              + ", ".join(f"{kind} {write_kinds[kind]}" for kind in ("setup", "slew and load")))
        if spans:
            spans.sort()
            print(f"{'bank write-data nets, half-perimeter of their cells (um)':60s} "
                  f"median {spans[len(spans) // 2]:.0f}, longest {spans[-1]:.0f}")
        print()

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["cause", "cells", "share_pct", "area_um2"])
            for cause, cells, share, cause_area in table:
                writer.writerow([cause, cells, f"{share:.2f}", f"{cause_area:.2f}"])
            writer.writerow(["Growth", growth, "100.00", f"{area_growth:.2f}"])
        say(f"table written to {args.csv}")

    other = rows.get("Other")
    if other and other["examples"]:
        message = f"{other['cells']} cells of no known cause, such as {', '.join(other['examples'])}"
        if not args.allow_other:
            fail(message)
        say(f"WARNING {message}")
    say(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
