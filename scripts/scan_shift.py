#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CHAINS = 16
DRIVER_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    """Drop Verilog and Tcl escapes so names from both sides compare"""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            name = plain(name)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in DRIVER_PINS:
                    self.drivers[net] = (name, pin)
        for target, source in ASSIGN.findall(text):
            self.aliases[plain(target)] = plain(source)

    def reaches_port(self, net, port, limit=64):
        """Whether a net follows a port through buffers and inverter pairs"""
        inversions = 0
        for _ in range(limit):
            if net is None:
                return False
            net = self.aliases.get(net, net)
            if net == port:
                return inversions % 2 == 0
            if net not in self.drivers:
                return False
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            if re.match(r"(INV|CKINV)", cell):
                inversions += 1
            elif not re.match(r"(BUF|HB)", cell):
                return False
            net = pins.get("A")
        return False

    def trace(self, index, limit=100000):
        """Walk from scan_out back to scan_in; return flops (in order) and inversions"""
        start = f"scan_in[{index}]"
        net = self.aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
        flops = []
        inversions = 0
        for _ in range(limit):
            if net == start:
                flops.reverse()
                return flops, inversions, None
            if net not in self.drivers:
                return flops, inversions, f"net {net} has no driver"
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
                if net is None:
                    return flops, inversions, f"{name} has no SI connection"
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pins.get("A")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A")
            else:
                return flops, inversions, f"net reaches {cell} {name}"
            if net is None:
                return flops, inversions, f"{name} has no input connection"
        return flops, inversions, "path does not end"


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith(" "):
                if current is None:
                    raise SystemExit(f"scan shift: {path}:{number}: member before any chain")
                chains[current]["members"].append(plain(line))
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise SystemExit(f"scan shift: {path}:{number}: cannot parse '{line.strip()}'")
            current = int(fields[0])
            chains[current] = {"clock": fields[1], "length": int(fields[2]), "members": []}
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan shift: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            raise SystemExit(f"scan shift: chain {index} lists {len(chain['members'])} members "
                             f"for length {chain['length']}")
    return chains


def cut_chain(text, chain):
    """Disconnect SI of the middle flop of a chain, in a copy of the text"""
    flop = chain["members"][len(chain["members"]) // 2]
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) == flop:
            body = match.group(0)
            cut, count = re.subn(r"\.SI\s*\([^()]*?\)", ".SI()", body)
            if count != 1:
                raise SystemExit(f"scan shift: {flop} has {count} SI connections")
            return text[:match.start()] + cut + text[match.end():], flop
    raise SystemExit(f"scan shift: {flop} is not in the netlist")


def skip_flop(text, chain):
    """Bypass the flop before the middle of a chain, in a copy of the text"""
    middle = len(chain["members"]) // 2
    bypassed, flop = chain["members"][middle - 1], chain["members"][middle]
    spans = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in (bypassed, flop):
            spans[name] = match
    if len(spans) != 2:
        raise SystemExit(f"scan shift: {bypassed} or {flop} is not in the netlist")
    feed = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", spans[bypassed].group(0))
    if feed is None:
        raise SystemExit(f"scan shift: {bypassed} has no SI connection")
    match = spans[flop]
    body, count = re.subn(r"\.SI\s*\([^()]*?\)", lambda _: f".SI({feed.group(1).strip()} )",
                          match.group(0))
    if count != 1:
        raise SystemExit(f"scan shift: {flop} has {count} SI connections")
    return text[:match.start()] + body + text[match.end():], bypassed


def make_patterns(cycles, margin):
    """Per chain: alternating bits, a marker placed by chain number, then pseudo-random bits"""
    if margin < 40:
        raise SystemExit("scan shift: the margin must cover the 40 fixed pattern bits")
    patterns = []
    for index in range(CHAINS):
        generator = random.Random(1000 + index)
        marker = index % 8
        bits = [k % 2 for k in range(16)]
        bits += [1 if k == 8 + marker else 0 for k in range(24)]
        bits += [generator.randint(0, 1) for _ in range(max(0, cycles + 1 - len(bits)))]
        patterns.append(bits[:cycles + 1])
    return patterns


def check_chain(length, parity, pattern, observed):
    """Compare one chain's output with its input, delayed by length and inverted by parity"""
    unknown_late = []
    known_early = []
    wrong = []
    for k, value in enumerate(observed):
        if k < length:
            if value in "01":
                known_early.append(k)
            continue
        if value not in "01":
            unknown_late.append(k)
        elif int(value) != pattern[k - length] ^ parity:
            wrong.append(k)
    problems = []
    if known_early:
        problems.append(f"known after {known_early[0]} shifts, before the chain could fill")
    if unknown_late:
        problems.append(f"{len(unknown_late)} unknown bits from shift {unknown_late[0]}")
    if wrong:
        problems.append(f"{len(wrong)} wrong bits from shift {wrong[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the stitch step")
    parser.add_argument("--simulator", required=True, help="command run as SIMULATOR FILELIST TOP PLUSARGS")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--cut-chain", type=int, help="leave one SI open on this chain, in a copy of the netlist")
    faults.add_argument("--skip-chain", type=int, help="bypass one flop of this chain, in a copy of the netlist")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    for path in (args.netlist, args.chains, args.testbench):
        if not os.path.isfile(path):
            print(f"scan shift: FAIL missing {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # Read the chain listing and the netlist
    chains = read_chains(args.chains)
    print(f"scan shift: {sum(c['length'] for c in chains.values())} flops in {len(chains)} chains "
          f"listed in {args.chains}")
    with open(args.netlist) as handle:
        text = handle.read()
    netlist_path = args.netlist
    faulty = args.cut_chain if args.cut_chain is not None else args.skip_chain
    if faulty is not None:
        if faulty not in chains:
            raise SystemExit(f"scan shift: no chain {faulty}")
        netlist_path = os.path.join(args.work, "faulty_" + os.path.basename(args.netlist))
        if args.cut_chain is not None:
            text, flop = cut_chain(text, chains[faulty])
            print(f"scan shift: chain {faulty} cut at SI of {flop} in {netlist_path}")
        else:
            text, flop = skip_flop(text, chains[faulty])
            print(f"scan shift: chain {faulty} bypasses {flop} in {netlist_path}")
        with open(netlist_path, "w") as handle:
            handle.write(text)
    netlist = Netlist(text)
    del text
    print(f"scan shift: read {len(netlist.instances)} instances from {netlist_path} "
          f"in {time.time() - started:.1f} s")

    # Trace each chain through the netlist
    failures = {}
    parities = {}
    for index, chain in chains.items():
        flops, inversions, error = netlist.trace(index)
        problems = []
        if error:
            problems.append(f"trace stops: {error}")
            chain["inverters"] = None
        else:
            chain["inverters"] = inversions - len(flops)
            if flops != chain["members"]:
                position = next((k for k, (traced, listed) in enumerate(zip(flops, chain["members"]))
                                 if traced != listed), min(len(flops), chain["length"]))
                problems.append(f"traced {len(flops)} flops, {chain['length']} listed, "
                                f"first difference at position {position}")
        parities[index] = (chain["length"] + (chain["inverters"] or 0)) % 2
        failures[index] = problems

    # Check scan enables, coverage and the reset synchronizer
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDFH")}
    on_chains = {member for chain in chains.values() for member in chain["members"]}
    loose_enables = sorted(name for name in scan_flops if not netlist.reaches_port(
        netlist.instances[name][1].get("SE"), "scan_en"))
    off_chains = sorted(scan_flops - on_chains)
    synchronizers = sorted(name for name in on_chains if re.match(r"(.*\.)?u_reset_sync\.", name))
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if cell.startswith("DFF") and not re.match(r"(.*\.)?u_reset_sync\.", name))
    structure = []
    if plain_flops:
        structure.append(f"{len(plain_flops)} flops left without scan, such as {plain_flops[0]}")
    if loose_enables:
        structure.append(f"{len(loose_enables)} scan flops with SE off scan_en, such as {loose_enables[0]}")
    if off_chains:
        structure.append(f"{len(off_chains)} scan flops on no chain, such as {off_chains[0]}")
    if synchronizers:
        structure.append(f"reset synchronizer flops on a chain: {', '.join(synchronizers)}")
    print(f"scan shift: {len(scan_flops)} scan flops, {len(scan_flops) - len(loose_enables)} with SE "
          f"on scan_en, {len(scan_flops & on_chains)} on chains")
    for problem in structure:
        print(f"scan shift: FAIL {problem}")

    # Write the cell models, patterns and file list
    cycles = max(c["length"] for c in chains.values()) + args.margin
    models = os.path.join(args.work, "asap7_cells.v")
    cell_models.write_models(models)
    patterns = make_patterns(cycles, args.margin)
    pattern_path = os.path.join(args.work, "patterns.mem")
    with open(pattern_path, "w") as handle:
        for k in range(cycles + 1):
            handle.write("".join(str(patterns[i][k]) for i in reversed(range(CHAINS))) + "\n")
    filelist = os.path.join(args.work, "scan_shift.f")
    sources = [models, netlist_path] + sorted(
        os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".v"))
    sources.append(args.testbench)
    with open(filelist, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))

    # Shift every chain for its length and the margin
    trace_path = os.path.abspath(os.path.join(args.work, "scan_out.trace"))
    if os.path.exists(trace_path):
        os.remove(trace_path)
    log_path = os.path.join(args.work, "simulation.log")
    command = args.simulator.split() + [filelist, "scan_shift_tb", f"+cycles={cycles}",
                                        f"+patterns={os.path.abspath(pattern_path)}",
                                        f"+trace={trace_path}"]
    print(f"scan shift: simulating {cycles} shift cycles, log in {log_path}")
    simulated = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift: FAIL simulation timed out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"scan shift: FAIL cannot run the simulator: {error}")
        return 1
    print(f"scan shift: simulation took {time.time() - simulated:.0f} s, exit {status}")
    if status != 0 or not os.path.isfile(trace_path):
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        print("scan shift: FAIL simulation did not complete")
        return 1

    # Read the trace, one line per shift edge
    observed = [[] for _ in range(CHAINS)]
    with open(trace_path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 2 or fields[0] != str(number) or len(fields[1]) != CHAINS:
                print(f"scan shift: FAIL cannot parse trace line {number + 1}: {line.strip()}")
                return 1
            for index in range(CHAINS):
                observed[index].append(fields[1][CHAINS - 1 - index].lower())
    if len(observed[0]) != cycles + 1:
        print(f"scan shift: FAIL trace has {len(observed[0])} lines, {cycles + 1} expected")
        return 1

    # Compare and report each chain
    print("chain clock length inverters parity result")
    for index, chain in chains.items():
        problems = failures[index] + check_chain(chain["length"], parities[index],
                                                 patterns[index], observed[index])
        failures[index] = problems
        inverters = "-" if chain["inverters"] is None else str(chain["inverters"])
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:5d} {chain['clock']:5s} {chain['length']:6d} {inverters:>9s} "
              f"{'inverted' if parities[index] else 'true':>8s} {result}")

    failed = [index for index, problems in failures.items() if problems]
    elapsed = time.time() - started
    if structure:
        print(f"scan shift: FAIL {'; '.join(structure)} ({elapsed:.0f} s)")
        return 1
    if failed:
        print(f"scan shift: FAIL chains {', '.join(map(str, failed))} ({elapsed:.0f} s)")
        return 1
    print(f"scan shift: pass, {len(chains)} chains shifted through {netlist_path} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
