#!/usr/bin/env python3
# Scan shift check on broken chains

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_SCAN = ROOT / "tests" / "scan" / "run_scan.py"
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_flops(text):
    """Returns each scan flop's name, its pins and their text spans."""
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {}
        for pin in PIN.finditer(match.group(2)):
            start = match.start(2) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))
        flops.append((match.group(1), pins))
    return flops


def replace(text, span, value):
    return text[:span[1]] + value + text[span[2]:]


def cut_link(text):
    """Ties the scan input of the middle flop of the netlist to 0."""
    flops = scan_flops(text)
    name, pins = flops[len(flops) // 2]
    return replace(text, pins["SCD"], "1'b0"), f"{name} scan input tied to 0"


def skip_flop(text):
    """Takes one flop out of its chain by feeding the next flop from its scan input."""
    flops = scan_flops(text)
    outputs = {pins["Q"][0]: (name, pins) for name, pins in flops}
    for name, pins in flops[len(flops) // 2:]:
        source = outputs.get(pins["SCD"][0])
        if source is not None and source[0] != name:
            skipped = source[0]
            # Escaped names end at a space
            return replace(text, pins["SCD"], source[1]["SCD"][0] + " "), f"{skipped} bypassed"
    return None, "no flop fed straight from another"


def run_case(label, netlist, report, work, expect):
    command = [sys.executable, str(RUN_SCAN), str(netlist), "--chains", str(report),
               "--work", str(work)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = [line.strip() for line in lines if re.match(r"\s+scan: chain \d+ .*FAILED", line)]
    for line in failed:
        print(f"  {line}")
    last = lines[-1] if lines else ""
    if result.returncode == 0 or "FAIL" not in last:
        print(f"scan_test: {label}: the check passed a broken netlist")
        return False
    if len(failed) != 1 or not expect(failed[0], lines):
        print(f"scan_test: {label}: the check failed for another reason, see {work}")
        return False
    print(f"scan_test: {label}: caught")
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Breaks a chain in copies of a lane netlist and expects the shift check to fail.")
    parser.add_argument("netlist", type=Path, help="netlist of tse_lane")
    parser.add_argument("--chains", type=Path,
                        help="chain report of the netlist (default: 6_scan_chains.rpt beside it)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tse_lane" / "scan_shift_test")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"scan_test: no netlist {arguments.netlist}")
        print("scan_test: FAIL")
        return 1
    report = arguments.chains or arguments.netlist.parent / "6_scan_chains.rpt"
    if not report.is_file():
        print(f"scan_test: no chain report {report}")
        print("scan_test: FAIL")
        return 1
    lengths = {int(number): int(length) for number, length in
               re.findall(r"^chain\s+(\d+)\s+root\s+\S+\s+length\s+(\d+)", report.read_text(), re.M)}
    text = arguments.netlist.read_text()
    arguments.work.mkdir(parents=True, exist_ok=True)

    def arrives_after(line, shifts):
        match = re.search(r"chain (\d+) length \d+ FAILED.*arrives after (\d+) shifts", line)
        return bool(match) and int(match.group(2)) == shifts(int(match.group(1)))

    def no_length_fits(line, lines):
        return "no length fits" in line

    def one_shorter(line, lines):
        return arrives_after(line, lambda chain: lengths.get(chain, 0) - 1)

    def count_and_length(line, lines):
        counted = any(re.search(r"scan flops in the netlist, \d+ on chains", other)
                      for other in lines)
        return counted and arrives_after(line, lambda chain: lengths.get(chain, 0))

    results = []

    # Broken netlists
    for label, mutate, expect in [("cut link", cut_link, no_length_fits),
                                  ("skipped flop", skip_flop, one_shorter)]:
        broken, change = mutate(text)
        if broken is None:
            print(f"scan_test: {label}: {change}")
            results.append(False)
            continue
        case = arguments.work / label.replace(" ", "_")
        case.mkdir(exist_ok=True)
        netlist = case / arguments.netlist.name
        netlist.write_text(broken)
        print(f"scan_test: {label}: {change}", flush=True)
        results.append(run_case(label, netlist, report, case, expect))

    # Report with one chain too long
    label = "long report"
    chain = max(lengths)
    case = arguments.work / "long_report"
    case.mkdir(exist_ok=True)
    wrong = case / report.name
    wrong.write_text(re.sub(rf"^(chain\s+{chain}\s+root\s+\S+\s+length\s+)(\d+)",
                            lambda match: f"{match.group(1)}{int(match.group(2)) + 1}",
                            report.read_text(), flags=re.M))
    print(f"scan_test: {label}: chain {chain} listed with {lengths[chain] + 1} flops", flush=True)
    results.append(run_case(label, arguments.netlist, wrong, case, count_and_length))

    passed = results.count(True)
    print(f"scan_test: {passed} passed, {len(results) - passed} failed")
    print(f"scan_test: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
