#!/usr/bin/env python3
# Reset X-propagation check on a flop without reset

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_XPROP = ROOT / "tests" / "xprop" / "run_xprop.py"
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Q", "X", "Y")
PORT = "apb_pslverr"


def cut_reset(text, port):
    """Ties high the reset of the flop behind an output, through buffers, inverters and delay cells."""
    drivers = {}
    for match in CELL.finditer(text):
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            start = match.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))
        for name in OUTPUT_PINS:
            if name in pins:
                drivers[pins[name][0]] = (match.group(1), match.group(2), pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            return None, f"nothing drives {net}"
        cell, name, pins = drivers[net]
        if "RESET_B" in pins:
            span = pins["RESET_B"]
            return text[:span[1]] + "1'b1" + text[span[2]:], f"{name} ({cell}) reset tied high"
        if not re.match(r"sg13g2_(buf|inv|dlygate\w+)_", cell):
            return None, f"{net} comes from {name} ({cell}), not a flop"
        net = pins["A"][0]
    return None, f"no flop found behind {port}"


def main():
    parser = argparse.ArgumentParser(
        description="Cuts the reset of an output flop in a copy of the top netlist and expects "
                    "the X-propagation check to fail.")
    parser.add_argument("netlist", type=Path, help="netlist of mancos_tse")
    parser.add_argument("lane_netlist", type=Path, help="netlist of tse_lane")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mancos_tse" / "xprop_test")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"xprop_test: no netlist {arguments.netlist}")
        print("xprop_test: FAIL")
        return 1

    # Break the netlist
    broken, change = cut_reset(arguments.netlist.read_text(), PORT)
    if broken is None:
        print(f"xprop_test: {change}")
        print("xprop_test: FAIL")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.work / arguments.netlist.name
    netlist.write_text(broken)
    print(f"xprop_test: {PORT}: {change}", flush=True)

    # Expect the check to name the output
    command = [sys.executable, str(RUN_XPROP), str(netlist), str(arguments.lane_netlist),
               "--work", str(arguments.work)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    named = [line.strip() for line in lines if line.strip().startswith(f"xprop: {PORT} is")]
    others = [line.strip() for line in lines
              if re.match(r"xprop: \w+ is ", line.strip()) and line.strip() not in named]
    for line in named + others:
        print(f"  {line}")
    caught = (result.returncode != 0 and lines and "FAIL" in lines[-1] and named
              and not others)
    if not caught:
        print(f"xprop_test: the check did not fail on {PORT} alone, see {arguments.work}")
    print(f"xprop_test: {'PASS' if caught else 'FAIL'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
