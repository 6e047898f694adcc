#!/usr/bin/env python3
"""Worst paths of sign-off's timing reports, shortened for a run record."""

import argparse
import re
import sys
from pathlib import Path

CASES = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))


def read_paths(path):
    text = path.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (.*)$", block, re.M)
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise SystemExit(f"path_excerpts: {path}: cannot read a path starting '{block[:80]}'")
        stages = []
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            match = re.match(r"^.*?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$", line)
            if match:
                stages.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
        # Keep the data part: from the startpoint's output, or the input port, on
        name = start.group(1).split(" (")[0]
        for index, stage in enumerate(stages):
            if stage[2].startswith(name + "/") or stage[2] == name:
                stages = stages[index:]
                break
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1)), "stages": stages})
    if not paths:
        raise SystemExit(f"path_excerpts: {path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, holding MODE/CORNER/*.rpt")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--stages", type=int, default=4, help="largest stage delays to list")
    args = parser.parse_args()

    for mode in args.modes.split(","):
        for check, corner, name in CASES:
            path = Path(args.timing) / mode / corner / name
            print(f"path_excerpts: reading {path}", file=sys.stderr, flush=True)
            if not path.exists():
                raise SystemExit(f"path_excerpts: {path} is missing")
            worst = min(read_paths(path), key=lambda item: item["slack"])
            print(f"{check} {mode} {corner}: slack {1000 * worst['slack']:.1f} ps ({worst['group']})")
            print(f"  from {worst['start']}")
            print(f"  to   {worst['end']}")
            stages = worst["stages"]
            if stages:
                print(f"  {len(stages)} stages from {1000 * (stages[0][1] - stages[0][0]):.1f} to "
                      f"{1000 * stages[-1][1]:.1f} ps; largest:")
                for delay, time, pin, cell in sorted(stages, key=lambda item: -item[0])[:args.stages]:
                    print(f"    {1000 * delay:6.1f} ps  {pin} ({cell})")


if __name__ == "__main__":
    main()
