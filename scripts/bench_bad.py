#!/usr/bin/env python3
"""Bench checks on bad inputs"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True


def say(message):
    print(f"bench-bad: {message}", flush=True)


class Trouble(Exception):
    """A failure of the check itself, not of a bench run"""


def copy_sources(root, folder, patches):
    """Copy rtl/ and tb/ into folder and apply each patch there"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(root, part), os.path.join(folder, part))
    for patch in patches:
        path = os.path.join(root, patch)
        if not os.path.isfile(path):
            raise Trouble(f"missing bad input {patch}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", folder, "-i", path],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise Trouble(f"{patch} does not apply:\n{result.stdout.rstrip()}")


def write_filelist(root, design, folder, models):
    """Write a file list that takes rtl/ and tb/ from the copy"""
    def placed(path):
        if path.split("/", 1)[0] in ("rtl", "tb"):
            return os.path.abspath(os.path.join(folder, path))
        return os.path.abspath(os.path.join(root, path))

    bench = design["bench"]
    lines = []
    for include in design.get("inc", []) + bench.get("inc", []):
        lines.append(f"-I {placed(include)}")
    lines += [placed(path) for path in design["files"]]
    lines += [os.path.abspath(os.path.join(root, path)) for path in models]
    lines += [placed(path) for path in bench["files"]]
    for path in lines:
        if not path.startswith("-I ") and not os.path.isfile(path):
            raise Trouble(f"missing source {path}")
    filelist = os.path.join(folder, "files.f")
    with open(filelist, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    return filelist


def log_name(plusargs):
    return "run." + ",".join(arg.lstrip("+") for arg in plusargs.split()) + ".log"


def run_bench(simulator, filelist, top, plusargs, period_ns, log_path, timeout):
    """Run one bench run and return its verdict, log lines and time"""
    command = simulator + [filelist, top] + plusargs.split() + [f"+period_ns={period_ns}"]
    started = time.time()
    try:
        with open(log_path, "w") as log:
            log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Trouble(f"simulator timed out after {timeout} s, log {log_path}")
    except OSError as error:
        raise Trouble(f"cannot run the simulator {simulator[0]}: {error}")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if not failures and not passed:
        tail = "\n".join(lines[-15:])
        raise Trouble(f"the simulator gave no bench verdict (exit {status}), log {log_path}:\n{tail}")
    if failures:
        verdict = failures[0]
    elif status != 0:
        verdict = f"simulator exit {status} after BENCH PASS"
    else:
        verdict = "BENCH PASS"
    return verdict, lines, time.time() - started


def reference_runs(args, design, root, runs, simulator, period_ns):
    folder = os.path.join(args.work, "reference")
    copy_sources(root, folder, [])
    filelist = write_filelist(root, design, folder, args.model)
    for plusargs in runs:
        say(f"reference {plusargs} on the unchanged RTL and bench ...")
        log_path = os.path.join(folder, log_name(plusargs))
        verdict, _, seconds = run_bench(simulator, filelist, design["bench"]["top"], plusargs, period_ns, log_path,
                                        args.timeout)
        if verdict != "BENCH PASS":
            raise Trouble(f"the unchanged bench fails {plusargs}: {verdict} (log {log_path})")
        say(f"reference {plusargs} passes ({seconds:.1f} s)")


def bad_case(args, design, root, case, simulator, period_ns, index, total, listed=False):
    name = case["name"]
    folder = os.path.join(args.work, name)
    say(f"[{index}/{total}] {name}: {case['check']}")
    say(f"[{index}/{total}] {name}: applying {', '.join(case['patches'])}")
    copy_sources(root, folder, case["patches"])
    filelist = write_filelist(root, design, folder, args.model)
    say(f"[{index}/{total}] {name}: running {case['run']} ...")
    log_path = os.path.join(folder, log_name(case["run"]))
    verdict, lines, seconds = run_bench(simulator, filelist, design["bench"]["top"], case["run"], period_ns,
                                        log_path, args.timeout)
    if verdict == "BENCH PASS":
        if listed:
            say(f"[{index}/{total}] {name}: NO LONGER FAILS, {case['run']} passed ({seconds:.1f} s), log {log_path}; "
                "move the section into the bench and take the miss off the list")
        else:
            say(f"[{index}/{total}] {name}: NOT CAUGHT, {case['run']} passed ({seconds:.1f} s), log {log_path}")
        return False, verdict
    if not re.search(case["expect"], verdict):
        say(f"[{index}/{total}] {name}: WRONG FAILURE, expected /{case['expect']}/, got: {verdict}")
        return False, verdict
    section = case.get("section")
    if section:
        stop = lines.index(verdict)
        if not any(section in line for line in lines[:stop]):
            say(f"[{index}/{total}] {name}: failed outside its section '{section}': {verdict}")
            return False, verdict
    say(f"[{index}/{total}] {name}: {'still fails' if listed else 'caught'} ({seconds:.1f} s): {verdict}")
    return True, verdict


def survivor_case(args, design, root, case, simulator, period_ns, index, total):
    name = case["name"]
    folder = os.path.join(args.work, name)
    runs = design["bench"]["plusargs"] if case["runs"] == "all" else case["runs"]
    say(f"[{index}/{total}] {name}: {case['what']}")
    say(f"[{index}/{total}] {name}: applying {', '.join(case['patches'])}")
    copy_sources(root, folder, case["patches"])
    filelist = write_filelist(root, design, folder, args.model)
    good = True
    for plusargs in runs:
        log_path = os.path.join(folder, log_name(plusargs))
        verdict, lines, seconds = run_bench(simulator, filelist, design["bench"]["top"], plusargs, period_ns,
                                            log_path, args.timeout)
        notes = [line.strip() for line in lines if case.get("report") and re.search(case["report"], line)]
        forbidden = [line for line in lines if case.get("forbid") and re.search(case["forbid"], line)]
        state = "passes" if verdict == "BENCH PASS" else f"FAILS: {verdict}"
        say(f"[{index}/{total}] {name}: {plusargs} {state} ({seconds:.1f} s)" +
            ("".join(f", {note}" for note in notes)))
        if verdict != "BENCH PASS" or forbidden:
            good = False
            for line in forbidden[:3]:
                say(f"[{index}/{total}] {name}: {line.strip()}")
    return good, "every run passes" if good else "a run failed or diverged"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True, help="command run as COMMAND FILELIST TOP PLUSARG...")
    parser.add_argument("--cases", default="tests/cases/bench_bad.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[],
                        help="a model file the RTL needs beside its own files (cell or macro)")
    parser.add_argument("--work", default="build/bench_bad")
    parser.add_argument("--only", action="append", default=[], help="run only the cases named")
    parser.add_argument("--survivors", action="store_true", help="run the survivor cases instead")
    parser.add_argument("--misses", action="store_true",
                        help="run the listed misses instead: bench sections that fail on the present RTL")
    parser.add_argument("--no-reference", action="store_true", help="skip the runs on the unchanged copy")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    root = os.getcwd()
    started = time.time()
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.cases) as handle:
        manifest = json.load(handle)
    simulator = shlex.split(args.simulator)
    period_ns = design["clocks"][0]["period_ns"]
    kind = "survivors" if args.survivors else "misses" if args.misses else "bad"
    cases = [case for case in manifest.get(kind, []) if not args.only or case["name"] in args.only]
    if not cases:
        say(f"FAIL no {kind} case to run")
        return 1
    os.makedirs(args.work, exist_ok=True)

    results = []
    try:
        if args.no_reference:
            say("reference runs skipped (--no-reference)")
        else:
            runs = []
            for case in cases:
                for plusargs in ([case["run"]] if kind != "survivors" else
                                 design["bench"]["plusargs"] if case["runs"] == "all" else case["runs"]):
                    if plusargs not in runs:
                        runs.append(plusargs)
            reference_runs(args, design, root, runs, simulator, period_ns)
        for index, case in enumerate(cases, 1):
            if kind == "survivors":
                good, verdict = survivor_case(args, design, root, case, simulator, period_ns, index, len(cases))
            else:
                good, verdict = bad_case(args, design, root, case, simulator, period_ns, index, len(cases),
                                         listed=kind == "misses")
            results.append((case["name"], good, verdict))
    except Trouble as trouble:
        say(f"FAIL {trouble}")
        return 2

    summary = os.path.join(args.work, f"summary_{kind}.txt")
    with open(summary, "w") as handle:
        for name, good, verdict in results:
            handle.write(f"{'PASS' if good else 'FAIL'} {name}: {verdict}\n")
    caught = sum(1 for _, good, _ in results if good)
    word = {"bad": "caught", "misses": "still failing as listed", "survivors": "survived as expected"}[kind]
    status = "PASS" if caught == len(results) else "FAIL"
    say(f"{status} {caught} of {len(results)} {kind} cases {word} in {time.time() - started:.0f} s, summary {summary}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
