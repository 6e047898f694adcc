#!/usr/bin/env python3
"""Threshold-voltage, hold-buffer and clock targets of the final layout."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ("DESIGN TECH_LEF CELL_LEFS MACRO_LEFS TAP_MASTER FILL_CELLS CORNERS SLVT_MAX_PCT HOLD_AREA_MAX_PCT "
            "CLOCK_SLEW_MAX CLOCK_SPREAD_PCT CLOCK_SPREAD_MIN CLOCK_INSERTION_MAX SRAM_CLOCK_OFFSET_MAX").split()
SLVT_SUFFIX = "_ASAP7_75t_SL"
# Repair names its hold buffers hold<N>, also those that setup repair inserts
# for hold, which the stages' hold lists leave out
HOLD_NAMES = re.compile(r"^hold\d+$")
BUFFER_LIKE = re.compile(r"^(BUF|INV|CKINV|HB)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def read_settings(config):
    script = f"source {{{config}}}\nforeach name {{{' '.join(SETTINGS)}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"check_targets: cannot read {config}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"check_targets: settings missing from {config}: {missing}")
    return settings


def read_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["CLASS"] and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_targets: no COMPONENTS section in {path}")
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"check_targets: {path} declares {section.group(1)} components, {len(components)} read")
    return components


def read_clock_report(path):
    figures = defaultdict(dict)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"check_targets: {path}:{number}: cannot read '{line.strip()}'")
            clock, corner, key, value = words
            try:
                figures[(clock, corner)][key] = float(value)
            except ValueError:
                figures[(clock, corner)][key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config_finish.tcl")
    parser.add_argument("--hold-cells", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--slvt-max-pct", type=float, help="override the SLVT share limit")
    parser.add_argument("--hold-area-max-pct", type=float, help="override the hold-buffer area limit")
    args = parser.parse_args()
    report = Report()

    print(f"check_targets: reading {args.config}", flush=True)
    settings = read_settings(args.config)
    lefs = [settings["TECH_LEF"]] + settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    sizes, classes = read_sizes(lefs)
    print(f"check_targets: reading {args.def_file}", flush=True)
    components = read_components(args.def_file)

    # Cells less macros, taps and fill
    physical = set(settings["FILL_CELLS"].split()) | {settings["TAP_MASTER"]}
    unknown = sorted({master for master in components.values() if master not in sizes})
    report.check("masters", not unknown, f"{len(components)} components" + (f", unknown {unknown[:5]}" if unknown else ""))
    cells = {name: master for name, master in components.items()
             if master in sizes and classes.get(master) != "BLOCK" and master not in physical}
    if not cells:
        report.check("cells", False, "no standard cells in the layout")
        return finish(report)
    area = sum(sizes[master] for master in cells.values())

    # Threshold-voltage mix
    slvt = sum(1 for master in cells.values() if master.endswith(SLVT_SUFFIX))
    limit = args.slvt_max_pct if args.slvt_max_pct is not None else float(settings["SLVT_MAX_PCT"])
    share = 100.0 * slvt / len(cells)
    report.check("slvt share", share <= limit, f"{slvt} of {len(cells)} cells ({share:.2f}%), limit {limit}%")

    # Hold buffers in the layout: the listed ones and the unlisted hold buffers
    print(f"check_targets: reading {args.hold_cells}", flush=True)
    names = [line.strip() for line in open(args.hold_cells) if line.strip()]
    listed = set(names)
    present = [name for name in names if name in cells]
    unlisted = sorted(name for name, master in cells.items()
                      if name not in listed and HOLD_NAMES.match(name) and BUFFER_LIKE.match(master))
    hold_area = sum(sizes[cells[name]] for name in present + unlisted)
    limit = args.hold_area_max_pct if args.hold_area_max_pct is not None else float(settings["HOLD_AREA_MAX_PCT"])
    share = 100.0 * hold_area / area
    report.check("hold buffers", share <= limit,
                 f"{len(present)} of {len(names)} listed remain and {len(unlisted)} unlisted, "
                 f"{hold_area:.1f} of {area:.1f} um2 ({share:.2f}%), limit {limit}%")

    # Clocks at each corner
    print(f"check_targets: reading {args.clock_report}", flush=True)
    figures = read_clock_report(args.clock_report)
    insertion = dict(zip(settings["CLOCK_INSERTION_MAX"].split()[0::2], map(float, settings["CLOCK_INSERTION_MAX"].split()[1::2])))
    for clock, most in insertion.items():
        period = figures.get((clock, "all"), {}).get("period_ps")
        if period is None:
            report.check(f"{clock} clock", False, "no period in the clock report")
            continue
        allowed = max(float(settings["CLOCK_SPREAD_PCT"]) / 100 * period, float(settings["CLOCK_SPREAD_MIN"]))
        for corner in settings["CORNERS"].split():
            values = figures.get((clock, corner), {})
            wanted = ("latency_mean_ps", "latency_max_ps", "skew_ps", "spread_ps", "macro_offset_ps", "clock_slew_ps")
            missing = [key for key in wanted if key not in values]
            if missing or not values.get("timed_registers"):
                report.check(f"{clock} {corner}", False, f"figures missing: {missing or ['timed_registers']}")
                continue
            if "untimed_macro_pin" in values:
                report.check(f"{clock} {corner} macros", False, f"untimed macro clock pin {values['untimed_macro_pin']}")
            report.check(f"{clock} {corner} skew", values["spread_ps"] <= allowed,
                         f"skew {values['skew_ps']:.1f} ps, registers within {values['spread_ps']:.1f} ps of the mean, "
                         f"limit {allowed:.1f}")
            report.check(f"{clock} {corner} insertion", values["latency_max_ps"] <= most,
                         f"mean {values['latency_mean_ps']:.1f} ps, largest {values['latency_max_ps']:.1f} ps, limit {most:.0f}")
            report.check(f"{clock} {corner} macros", values["macro_offset_ps"] <= float(settings["SRAM_CLOCK_OFFSET_MAX"]),
                         f"macro clock pins within {values['macro_offset_ps']:.1f} ps of the register mean, "
                         f"limit {settings['SRAM_CLOCK_OFFSET_MAX']}")
            report.check(f"{clock} {corner} slew", values["clock_slew_ps"] <= float(settings["CLOCK_SLEW_MAX"]),
                         f"largest clock pin slew {values['clock_slew_ps']:.1f} ps, limit {settings['CLOCK_SLEW_MAX']}")
    for corner in settings["CORNERS"].split():
        values = figures.get(("design", corner), {})
        if not values.get("clock_net_pins") or "clock_net_slew_ps" not in values:
            report.check(f"clock nets {corner} slew", False, "no clock net slew in the clock report")
            continue
        report.check(f"clock nets {corner} slew", values["clock_net_slew_ps"] <= float(settings["CLOCK_SLEW_MAX"]),
                     f"largest slew {values['clock_net_slew_ps']:.1f} ps on {int(values['clock_net_pins'])} clock net pins, "
                     f"limit {settings['CLOCK_SLEW_MAX']}")
    return finish(report)


def finish(report):
    print(f"check_targets: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
