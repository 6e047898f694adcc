#!/usr/bin/env python3
"""Reset X check"""

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

# The planted fault leaves the array command valid without a reset value
FAULT_FILE = "mxd_array_seq.sv"
FAULT_FROM = ("      command_wait  <= 1'b0;\n"
              "      arr_cmd_valid <= 1'b0;\n"
              "    end else begin\n")
FAULT_TO = ("      command_wait  <= 1'b0;\n"
            "    end else begin\n")


def plant_fault(rtl_files, work):
    """Copy the RTL under work and drop one reset assignment from the copy"""
    copy = os.path.join(work, "rtl")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    planted = []
    for path in rtl_files:
        target = os.path.join(copy, os.path.basename(path))
        shutil.copyfile(path, target)
        planted.append(target)
        if os.path.basename(path) == FAULT_FILE:
            with open(target) as handle:
                text = handle.read()
            if text.count(FAULT_FROM) != 1:
                raise SystemExit(f"xcheck: the reset of arr_cmd_valid is not found once in {path}")
            with open(target, "w") as handle:
                handle.write(text.replace(FAULT_FROM, FAULT_TO))
            print(f"xcheck: arr_cmd_valid left unreset in {target}")
    if len(planted) != len(rtl_files) or not any(p.endswith(FAULT_FILE) for p in planted):
        raise SystemExit(f"xcheck: {FAULT_FILE} is not among the RTL files")
    return planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command run as SIMULATOR FILELIST TOP")
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--clock-gate-model", default="tests/models/icg_model.v")
    parser.add_argument("--testbench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--work", default="build/xcheck/rtl")
    parser.add_argument("--plant-fault", action="store_true",
                        help="leave arr_cmd_valid unreset in a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Collect the design sources
    macros = sorted(glob.glob(os.path.join(args.macros, "*.v")))
    if args.netlist:
        if args.plant_fault:
            raise SystemExit("xcheck: the fault is planted in the RTL only")
        if not os.path.isfile(args.netlist):
            print(f"xcheck: FAIL missing {args.netlist}")
            return 1
        models = os.path.join(args.work, "asap7_cells.v")
        cell_models.write_models(models)
        design = [models, args.netlist]
    else:
        rtl_files = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        if not rtl_files:
            print(f"xcheck: FAIL no RTL in {args.rtl}")
            return 1
        if args.plant_fault:
            rtl_files = plant_fault(rtl_files, args.work)
        design = rtl_files + [args.clock_gate_model]
    sources = design + macros + [args.testbench]
    for path in sources:
        if not os.path.isfile(path):
            print(f"xcheck: FAIL missing {path}")
            return 1
    filelist = os.path.join(args.work, "xcheck.f")
    with open(filelist, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))

    # Run the testbench and keep its log
    log_path = os.path.join(args.work, "simulation.log")
    subject = args.netlist or (args.rtl + (" with the planted fault" if args.plant_fault else ""))
    print(f"xcheck: simulating {subject}, log in {log_path}")
    command = args.simulator.split() + [filelist, "xcheck_tb"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL simulation timed out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"xcheck: FAIL cannot run the simulator: {error}")
        return 1

    # Pass only on a clean exit with the testbench's own pass line
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if "xcheck:" in line:
            print(line.strip())
    elapsed = time.time() - started
    if status != 0 or "xcheck: pass" not in (line.strip() for line in lines):
        if not any("xcheck:" in line for line in lines):
            print("\n".join(lines[-20:]))
        print(f"xcheck: FAIL {subject}, simulator exit {status} ({elapsed:.0f} s)")
        return 1
    print(f"xcheck: pass, {subject} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
