#!/usr/bin/env python3
# Density margins

import re
import sys

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
LINE = re.compile(r"^(\w+)\s+Density % =\s*([0-9.]+)%\s+\[(?:Min =\s*([0-9.]+)%)?(?:,\s*)?(?:Max =\s*([0-9.]+)%)?\]$")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: density_margin.py LEVEL DECK_LOG MARGIN [SKIPPED_LAYER...]")
    level, log, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    skipped = set(sys.argv[4:])
    print(f"density: {level}, margin {margin:.1f} points, from {log}", flush=True)

    # Read the deck's table
    table = {}
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"FAIL density {level}: {error}")
        return 1
    for line in lines:
        if "Density % =" not in line:
            continue
        text = line.split(" : ", 1)[-1].strip()
        match = LINE.match(text)
        if not match:
            print(f"FAIL density {level}: unparsed line: {line}")
            return 1
        name, value, low, high = match.groups()
        if low is None and high is None:
            print(f"FAIL density {level}: no window in line: {line}")
            return 1
        table[name] = (float(value), float(low) if low else None, float(high) if high else None)

    # Judge each layer against its window
    status = 0
    for name in LAYERS:
        if name not in table:
            print(f"FAIL density {level}: {name} missing from the deck's table")
            status = 1
            continue
        value, low, high = table[name]
        window = " ".join(part for part in (f"min {low:.2f}" if low is not None else "", f"max {high:.2f}" if high is not None else "") if part)
        if name in skipped:
            print(f"  {name:10s} {value:6.2f}%  window {window}  not judged at this level")
            continue
        short = (low is not None and value < low + margin) or (high is not None and value > high - margin)
        print(f"  {name:10s} {value:6.2f}%  window {window}  {'SHORT' if short else 'ok'}")
        if short:
            status = 1
    print(f"{'FAIL' if status else 'PASS'} density {level}: every judged layer {'not ' if status else ''}within its window by {margin:.1f} points")
    return status


if __name__ == "__main__":
    sys.exit(main())
