#!/usr/bin/env python3
# Density margin self-test

import os
import subprocess
import sys

HEADER = "2026-01-01 00:00:00 +0000: Memory Usage (1K) : "
GOOD = {
    "Activ": "38.00%  [Min = 35.00%,  Max = 55.00%]",
    "GatPoly": "23.00%  [Min = 15.00%]",
    "Metal1": "39.00%  [Min = 35.00%,  Max = 60.00%]",
    "Metal2": "40.00%  [Min = 35.00%,  Max = 60.00%]",
    "Metal3": "38.00%  [Min = 35.00%,  Max = 60.00%]",
    "Metal4": "41.00%  [Min = 35.00%,  Max = 60.00%]",
    "Metal5": "42.00%  [Min = 35.00%,  Max = 60.00%]",
    "TopMetal1": "44.00%  [Min = 25.00%,  Max = 70.00%]",
    "TopMetal2": "40.00%  [Min = 25.00%,  Max = 70.00%]",
    "LBE": " 0.00%  [Max = 20.00%]",
}


def write_log(path, table):
    with open(path, "w") as log:
        for name, text in table.items():
            log.write(f"{HEADER}{name:10s} Density % = {text}\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "density_margin.py")
    cases = [
        ("good table", dict(GOOD), [], 0, "PASS density"),
        ("Metal3 1.5 points over its minimum", dict(GOOD, Metal3="36.50%  [Min = 35.00%,  Max = 60.00%]"), [], 1, "Metal3      36.50%"),
        ("Metal2 1 point under its maximum", dict(GOOD, Metal2="59.00%  [Min = 35.00%,  Max = 60.00%]"), [], 1, "SHORT"),
        ("TopMetal2 empty but not judged", dict(GOOD, TopMetal2=" 0.00%  [Min = 25.00%,  Max = 70.00%]"), ["TopMetal2"], 0, "not judged"),
        ("Activ missing", {k: v for k, v in GOOD.items() if k != "Activ"}, [], 1, "Activ missing"),
        ("unparsed line", dict(GOOD, Metal4="forty percent"), [], 1, "unparsed line"),
    ]
    failures = 0
    for index, (name, table, skipped, expected, text) in enumerate(cases):
        log = os.path.join(folder, f"case{index}_density.log")
        write_log(log, table)
        run = subprocess.run([sys.executable, script, "test", log, "2.0"] + skipped, capture_output=True, text=True)
        ok = run.returncode == expected and text in run.stdout
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {run.returncode}, expected {expected}", flush=True)
        if not ok:
            print(run.stdout + run.stderr)
    missing = subprocess.run([sys.executable, script, "test", os.path.join(folder, "none.log"), "2.0"], capture_output=True, text=True)
    ok = missing.returncode == 1 and "FAIL density" in missing.stdout
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} missing log: exit {missing.returncode}, expected 1", flush=True)
    print(f"density_margin_test: {len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
