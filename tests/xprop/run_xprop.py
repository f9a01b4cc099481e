#!/usr/bin/env python3
# Reset X-propagation run on the top netlist

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"
GATESIM = ROOT / "tools" / "gatesim.tcl"


def module_name(netlist):
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    return None


def run_simulation(arguments, log):
    """Runs the bench, printing and logging its output, and returns the status and lines."""
    command = ["tclsh", str(GATESIM)] + arguments
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"xprop: cannot start the simulator: {error}")
            return 2, lines
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("xprop:", "XPROP", "ERROR", "error")):
                print(f"  {line}", flush=True)
        status = process.wait()
    if status != 0:
        for line in lines[-10:]:
            print(f"  | {line}")
    return status, lines


def main():
    parser = argparse.ArgumentParser(
        description="Checks that no control output of the top is unknown after reset, from X.")
    parser.add_argument("netlist", type=Path, help="netlist of mancos_tse")
    parser.add_argument("lane_netlist", type=Path, help="netlist of tse_lane")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mancos_tse" / "xprop",
                        help="folder for the log")
    arguments = parser.parse_args()
    start = time.time()

    # Check the inputs
    for netlist, module in [(arguments.netlist, "mancos_tse"),
                            (arguments.lane_netlist, "tse_lane")]:
        if not netlist.is_file():
            print(f"xprop: no netlist {netlist}")
            print("xprop: FAIL")
            return 1
        if module_name(netlist) != module:
            print(f"xprop: {netlist} holds no {module} module")
            print("xprop: FAIL")
            return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    print(f"xprop: mancos_tse from {arguments.netlist}, lanes from {arguments.lane_netlist}",
          flush=True)

    # Reset from X
    log = arguments.work / "xprop.log"
    print(f"xprop: simulating, log in {log}", flush=True)
    status, lines = run_simulation(
        ["xprop_tb", str(BENCH), str(arguments.netlist.resolve()),
         str(arguments.lane_netlist.resolve())], log)
    passed = status == 0 and "XPROP PASS" in lines
    if not passed:
        print(f"xprop: simulation failed (exit {status}), see {log}")

    seconds = time.time() - start
    print(f"xprop: mancos_tse {'PASS' if passed else 'FAIL'} in {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
