#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import time

SETTINGS = "DESIGN LIBS RC_RULES".split()


def say(message):
    print(f"handoff: {message}", flush=True)


def fail(message):
    raise SystemExit(f"handoff: FAIL {message}")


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


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def nominal(text, path):
    found = dict(re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", text, re.M))
    if len(found) != 2:
        fail(f"{path} gives no nominal voltage and temperature")
    return float(found["nom_voltage"]), float(found["nom_temperature"])


def check_lef(path, design):
    """Pins on the outline's edges, and the obstructions"""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [design]:
        fail(f"{path} holds {macros}, not {design} alone")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S)
    edges = {}
    layers = {}
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]+;)+)", body)
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        for layer, rects in shapes:
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                x0, y0, x1, y1 = (float(value) for value in rect.split())
                touched = [edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                                  ("south", y0 <= 0), ("north", y1 >= height)) if hit]
                if not touched:
                    fail(f"{path}: pin {name} on {layer} lies off the outline's edges")
                edges.setdefault(name, set()).update(touched)
                layers.setdefault((touched[0], layer), set()).add(name)
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    if not obstruction:
        fail(f"{path} has no obstructions")
    blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    summary = ", ".join(f"{len(names)} {edge} on {layer}" for (edge, layer), names in sorted(layers.items()))
    return f"{width:g} x {height:g} um, {len(edges)} signal pins ({summary}), obstructions on {' '.join(blocked)}"


def check_model_sdc(path, flat):
    """No driving cell on a clock port"""
    text = open(path).read()
    clocks = re.findall(r"^create_clock .*\[get_ports \{([^}]*)\}\]", text, re.M)
    if not clocks:
        fail(f"{path} creates no clock on a port")
    driven = [name for names in re.findall(r"^set_driving_cell .*\[get_ports \{([^}]*)\}\]", text, re.M)
              for name in names.split() if name in clocks]
    if driven:
        fail(f"{path} gives clock ports {driven} a driving cell, which a timing-model writer may count into every arc")
    dropped = [name for names in re.findall(r"^set_driving_cell .*\[get_ports \{([^}]*)\}\]", open(flat).read(), re.M)
               for name in names.split() if name in clocks]
    return clocks, dropped


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder and write its manifest.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--level", required=True, help="stepping, a0 or b0")
    parser.add_argument("--source", required=True, help="flow folder that holds the final layout")
    parser.add_argument("--mode", action="append", required=True, help="mode SDC name, the first one models")
    parser.add_argument("--corner", action="append", required=True, help="NAME:TAG, such as slow:SS")
    parser.add_argument("--config", default="flow/config_finish.tcl")
    args = parser.parse_args()

    settings = read_settings(args.config)
    design = settings["DESIGN"]
    corners = [corner.split(":", 1) for corner in args.corner]
    model_sdc = f"{args.mode[0]}_model.sdc"
    manifest = os.path.join(args.dir, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)
    say(f"checking {args.dir}")

    files = [(f"{design}.gds", "layout, streamed with the cells' layouts"),
             (f"{design}.lef", "abstract"),
             (f"{design}.v", "final netlist, fillers and taps left out"),
             (f"{design}.spef", "parasitics for every corner")]
    files += [(f"{design}_{name}.lib", f"timing model at {tag}") for name, tag in corners]
    files += [(f"{mode}.sdc", f"mode constraints, flat, from constraints/{mode}.sdc") for mode in args.mode]
    files.append((model_sdc, "constraints the timing models were written with"))
    for name, content in files:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # Check what each file holds
    with open(os.path.join(args.dir, f"{design}.gds"), "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            fail(f"{design}.gds does not begin with a GDS header")
    abstract = check_lef(os.path.join(args.dir, f"{design}.lef"), design)
    say(f"abstract: {abstract}")
    with open(os.path.join(args.dir, f"{design}.v")) as stream:
        if not re.search(rf"^module {design}\b", stream.read(1 << 16), re.M):
            fail(f"{design}.v does not define module {design}")
    with open(os.path.join(args.dir, f"{design}.spef")) as stream:
        head = stream.read(4096)
    if not head.startswith("*SPEF") or f'*DESIGN "{design}"' not in head:
        fail(f"{design}.spef is not a SPEF of {design}")
    kit = settings["LIBS"].split()[0]
    for name, tag in corners:
        path = os.path.join(args.dir, f"{design}_{name}.lib")
        text = open(path).read(1 << 16)
        if not re.search(rf"^library \({design}_{name}\)", text, re.M):
            fail(f"{path} is not library {design}_{name}")
        kit_path = kit.replace("_SS_", f"_{tag}_")
        opener = gzip.open if kit_path.endswith(".gz") else open
        with opener(kit_path, "rt") as stream:
            expected = nominal(stream.read(1 << 16), kit_path)
        if nominal(text, path) != expected:
            fail(f"{path} is at {nominal(text, path)} V and C, and the kit's {tag} Liberty at {expected}")
        say(f"{design}_{name}.lib at {expected[0]} V and {expected[1]:g} C, as the kit's {tag} cells")
    clocks, dropped = check_model_sdc(os.path.join(args.dir, model_sdc), os.path.join(args.dir, f"{args.mode[0]}.sdc"))
    say(f"{model_sdc}: no driving cell on {' '.join(clocks)}; {args.mode[0]}.sdc drives {' '.join(dropped) or 'none'}")

    # Record
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"not clean, {len(changes)} files changed or untracked"
    rc_rules = os.path.basename(settings["RC_RULES"])
    lines = [f"# {design} hand-off, stepping {args.level.upper()}",
             f"level {args.level}",
             f"layout {args.source}",
             f"commit {commit}",
             f"tree {tree}",
             f"written {time.strftime('%Y-%m-%dT%H:%M:%SZ', time.gmtime())}",
             "",
             f"# {'file':34s} {'bytes':>12s}  sha256{' ' * 58}  content"]
    for name, content in files:
        path = os.path.join(args.dir, name)
        say(f"hashing {name}")
        lines.append(f"{name:36s} {os.path.getsize(path):12d}  {sha256(path)}  {content}")
    names = ", ".join(name for name, tag in corners)
    lines += ["",
              "# notes",
              f"abstract: {abstract}",
              f"parasitics: the kit has one set of RC rules ({rc_rules}), so one extraction serves {names};"
              f" {design}.spef is that extraction",
              f"timing models: one session a corner with only that corner's cell Liberty; the SRAM Liberty is"
              f" typical only and serves every corner, derated by the constraints, so SRAM arcs are estimates",
              f"timing models: written from {model_sdc}, which is {args.mode[0]}.sdc without the driving cells"
              f" of {' '.join(dropped) or 'no clock port'}",
              "constraints: written flat by the timer on the final layout; port budgets count from reference"
              " pins inside the block"]
    with open(manifest, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"manifest {manifest}, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
