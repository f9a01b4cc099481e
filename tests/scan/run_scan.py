#!/usr/bin/env python3
# Scan shift run on placed or routed netlists

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
GATESIM = ROOT / "tools" / "gatesim.tcl"
LANES = 4
LANE_CHAINS = [0, 1, 2, 3]
TOP_CHAINS = [16, 17, 18, 19]
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
CHAIN = re.compile(r"^chain\s+(\d+)\s+root\s+\S+\s+length\s+(\d+)\b", re.M)


def module_name(netlist):
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    return None


def read_chains(report):
    return {int(number): int(length) for number, length in CHAIN.findall(report.read_text())}


def count_storage(netlist):
    scan = 0
    plain = 0
    for cell, _ in INSTANCE.findall(netlist.read_text()):
        if cell.startswith("sg13g2_sdf"):
            scan += 1
        elif re.match(r"sg13g2_(df|dlh|dll)", cell):
            plain += 1
    return scan, plain


def check_level(name, netlist, report, expected_chains, problems):
    """Reads a level's chain report and compares it with the netlist's flops."""
    if not report.is_file():
        problems.append(f"{name}: no chain report {report}")
        return {}
    lengths = read_chains(report)
    if sorted(lengths) != expected_chains:
        problems.append(f"{name}: report lists chains {sorted(lengths)}, expected {expected_chains}")
    scan, plain = count_storage(netlist)
    total = sum(lengths.values())
    print(f"scan: {name}: {scan} scan flops, {plain} other flops and latches, "
          f"{total} on chains {', '.join(f'{c}:{lengths[c]}' for c in sorted(lengths))}",
          flush=True)
    if scan != total:
        problems.append(f"{name}: {scan} scan flops in the netlist, {total} on chains")
    if plain:
        problems.append(f"{name}: {plain} flops or latches are not scan flops")
    return lengths


def run_simulation(arguments, log):
    """Runs the bench, printing and logging its output, and returns the status and lines."""
    command = ["tclsh", str(GATESIM)] + arguments
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"scan: cannot start the simulator: {error}")
            return 2, lines
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("scan:", "SCAN", "ERROR", "error")):
                print(f"  {line}", flush=True)
        status = process.wait()
    if status != 0:
        for line in lines[-10:]:
            print(f"  | {line}")
    return status, lines


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a pattern through every scan chain of a netlist in mode scan_shift.")
    parser.add_argument("netlist", type=Path, help="netlist of tse_lane or mancos_tse")
    parser.add_argument("lane_netlist", type=Path, nargs="?",
                        help="netlist of tse_lane, for the top's lane instances")
    parser.add_argument("--chains", type=Path,
                        help="chain report of the netlist (default: 6_scan_chains.rpt beside it)")
    parser.add_argument("--lane-chains", type=Path,
                        help="chain report of the lane netlist (default: beside it)")
    parser.add_argument("--work", type=Path, help="folder for the log")
    parser.add_argument("--extra", type=int, default=100,
                        help="shifts past the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    arguments = parser.parse_args()
    start = time.time()
    problems = []

    # Identify the level
    for netlist in [arguments.netlist, arguments.lane_netlist]:
        if netlist is not None and not netlist.is_file():
            print(f"scan: no netlist {netlist}")
            print("scan: FAIL")
            return 1
    level = module_name(arguments.netlist)
    if level not in ("tse_lane", "mancos_tse"):
        print(f"scan: {arguments.netlist} holds no tse_lane or mancos_tse module")
        print("scan: FAIL")
        return 1
    if level == "mancos_tse" and arguments.lane_netlist is None:
        print("scan: the top needs the lane netlist for its lane instances")
        print("scan: FAIL")
        return 1
    work = arguments.work or ROOT / "build" / level / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan: {level} from {arguments.netlist}", flush=True)

    # Chain lengths from the stitching reports
    report = arguments.chains or arguments.netlist.parent / "6_scan_chains.rpt"
    plusargs = []
    sources = [str(arguments.netlist.resolve())]
    defines = []
    if level == "tse_lane":
        lengths = check_level("tse_lane", arguments.netlist, report, LANE_CHAINS, problems)
        plusargs += [f"+length{c}={length}" for c, length in lengths.items()]
    else:
        lane_report = arguments.lane_chains or arguments.lane_netlist.parent / "6_scan_chains.rpt"
        if module_name(arguments.lane_netlist) != "tse_lane":
            problems.append(f"{arguments.lane_netlist} holds no tse_lane module")
        lane_lengths = check_level("tse_lane", arguments.lane_netlist, lane_report, LANE_CHAINS,
                                   problems)
        top_lengths = check_level("mancos_tse", arguments.netlist, report, TOP_CHAINS, problems)
        for lane in range(LANES):
            plusargs += [f"+length{4 * lane + c}={length}" for c, length in lane_lengths.items()]
        plusargs += [f"+length{c}={length}" for c, length in top_lengths.items()]
        sources.append(str(arguments.lane_netlist.resolve()))
        defines = ["-D", "SCAN_TOP"]
    plusargs += [f"+extra={arguments.extra}", f"+seed={arguments.seed}"]

    # Shift
    log = work / "scan_shift.log"
    print(f"scan: simulating, log in {log}", flush=True)
    status, lines = run_simulation(["scan_shift_tb"] + defines + [str(BENCH)] + sources + plusargs,
                                   log)
    if status != 0 or "SCAN PASS" not in lines:
        problems.append(f"shift simulation failed (exit {status}), see {log}")

    seconds = time.time() - start
    for problem in problems:
        print(f"scan: {problem}")
    print(f"scan: {level} {'FAIL' if problems else 'PASS'} in {seconds:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
