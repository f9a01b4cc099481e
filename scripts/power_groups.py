#!/usr/bin/env python3
# Power by group and by unit

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import InputError, read_layout, read_lef, read_text  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_NAMES = re.compile(r"^(\w+_)?clkbuf_|_align_\d+$|_delay_\d+$")
CLOCK_MUX = re.compile(r"^u_clkrst\.u_mux_")
FILL = re.compile(r"^sg13g2_(fill|decap)")
SYNTHESIS_GATE = re.compile(r"^_\d+_$")
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|hold|input|output|scan_en_tree)"
                          r"|_buffer\d*$")
OTHER_LAYOUT_NAMES = re.compile(r"^(ANTENNA_|block_antenna_|tie_|spare_|FILLER_|TAP_|PHY_)")
ECO_NAMES = re.compile(r"^(eco_[a-z]+)_")

CLOCK_TREE = "layout cells: clock tree"
REPAIR = "layout cells: repair and hold"
OTHER_LAYOUT = "layout cells: ties, antennas, spares"
FILL_ROW = "fill and decap cells"
SHARED = "gates reaching several units"
LAYOUT_ROWS = [CLOCK_TREE, REPAIR, OTHER_LAYOUT, FILL_ROW]


def say(message):
    print(f"power_groups: {message}", flush=True)


# Read the power of each instance
def read_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        found = lines[0].split("\t") if lines else []
        missing = [column for column in COLUMNS if column not in found]
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)} (missing: {' '.join(missing) or 'none'})")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields where {len(COLUMNS)} are expected")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: power not understood: {line}") from None
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise InputError(f"{path}:{number}: power is not a finite number: {line}")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise InputError(f"{path}:{number}: {name} total is not the sum of its parts")
        if name in table:
            raise InputError(f"{path}:{number}: instance {name} is listed twice")
        table[name] = (cell, total)
    if not table:
        raise InputError(f"{path}: no instance")
    say(f"read {path}: {len(table)} instances, {sum(power for cell, power in table.values()) * 1e3:.3f} mW")
    return table


# Read the power figures of a sign-off report
def read_figures(path):
    try:
        report = json.loads(read_text(path))
        figures = {name: report["figures"][name] for name in ("power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: power figures not found ({error})") from None
    for name, value in figures.items():
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: {name} is not a number")
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if name in report["figures"]:
            figures[name] = report["figures"][name]
    say(f"read {path}: level {report.get('name')}, power_mw {figures['power_mw']:.3f}")
    return figures


# Sort an instance into a power group
def group_of(name, cell, macros, blocks):
    if cell in blocks:
        return blocks[cell][0]
    if macros[cell]["block"]:
        return "SRAMs"
    if FILL.match(cell):
        return FILL_ROW
    if CLOCK_NAMES.search(name) or CLOCK_GATE.match(cell) or CLOCK_MUX.match(name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


# Name the unit that an instance belongs to, or None for a gate of no unit
def unit_of(name, cell, macros, level):
    if FILL.match(cell):
        return FILL_ROW
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if macros[cell]["block"]:
        return re.sub(r"\d+$", "", name)
    if CLOCK_NAMES.search(name):
        return CLOCK_TREE
    if REPAIR_NAMES.search(name):
        return REPAIR
    if OTHER_LAYOUT_NAMES.match(name):
        return OTHER_LAYOUT
    eco = ECO_NAMES.match(name)
    if eco:
        return f"{eco.group(1)} cells"
    if SYNTHESIS_GATE.match(name):
        return None
    return f"{level} own logic"


# Find the units that each synthesis gate feeds, through other gates and buffers
# The walk passes repair and hold buffers, whose own power stays in the
# layout rows. A gate whose loads are only ports falls back to the units
# that drive it.
def trace_units(design, macros, units):
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for number, pins in enumerate(design.nets):
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in design.components:
                raise InputError(f"net {design.net_names[number]} connects unknown component {instance}")
            if pin in macros[design.components[instance]]["outputs"]:
                driver[number] = instance
                outputs[instance].append(number)
            else:
                loads[number].append(instance)
                inputs[instance].append(number)
    passable = {name for name, unit in units.items() if unit is None or unit == REPAIR}

    def walk(start, neighbours):
        found = {}
        for root in start:
            if root in found:
                continue
            stack = [(root, iter(neighbours(root)))]
            found[root] = set()
            while stack:
                instance, pending = stack[-1]
                step = next(pending, None)
                if step is None:
                    stack.pop()
                    if stack:
                        found[stack[-1][0]] |= found[instance]
                    continue
                if step not in passable:
                    unit = units[step]
                    if unit not in (CLOCK_TREE, OTHER_LAYOUT, FILL_ROW):
                        found[instance].add(unit)
                elif step in found:
                    found[instance] |= found[step]
                else:
                    found[step] = set()
                    stack.append((step, iter(neighbours(step))))
        return found

    def forward(instance):
        return [load for number in outputs[instance] for load in loads[number]]

    def backward(instance):
        return [driver[number] for number in inputs[instance] if number in driver]

    gates = [name for name, unit in units.items() if unit is None]
    ahead = walk(gates, forward)
    behind = None
    traced = {}
    for gate in gates:
        reached = ahead[gate]
        if not reached:
            if behind is None:
                behind = walk([name for name in gates if not ahead[name]], backward)
            reached = behind[gate]
        traced[gate] = next(iter(reached)) if len(reached) == 1 else SHARED
    return traced


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def compare(lines, failures, label, measured, reported):
    difference = share(measured - reported, reported) if reported else (0.0 if measured == 0 else 100.0)
    lines.append(f"{label}: {measured:.3f} mW from the instances, {reported:.3f} mW in the report, "
                 f"{difference:+.2f}%")
    if abs(difference) > 100.0 * TOLERANCE:
        failures.append(f"{label} differs from the report by {difference:+.2f}%, more than {100.0 * TOLERANCE:.0f}%")


def power_groups(args):
    table = read_table(args.instances)
    figures = read_figures(args.figures)
    blocks = {}
    for row, cell, path in args.block:
        block_figures = read_figures(path)
        blocks[cell] = (row, block_figures["power_mw"] * 1e-3)
    macros = read_lef(args.lef)
    design = read_layout(args.def_file)

    # Hold the table to the layout
    for name, (cell, power) in table.items():
        if name not in design.components:
            raise InputError(f"{args.def_file}: instance {name} of the power table is not in the layout")
        if design.components[name] != cell:
            raise InputError(f"instance {name} is {cell} in the power table and {design.components[name]} in the layout")
        if cell not in macros:
            raise InputError(f"instance {name} of unknown master {cell}")
    absent = [name for name in design.components if name not in table]
    if absent:
        raise InputError(f"{len(absent)} components of the layout have no power in the table, such as {absent[0]}")
    say(f"every one of the {len(table)} instances is in the layout with the same cell")

    # Give each block instance the power of its own level
    power = {}
    for name, (cell, value) in table.items():
        if cell in blocks:
            if value != 0.0:
                raise InputError(f"block {name} has {value * 1e3:.3f} mW in the table and would count twice")
            power[name] = blocks[cell][1]
        elif macros[cell]["block"] and value == 0.0:
            raise InputError(f"block {name} ({cell}) has no power in the table: give its level's report with --block")
        else:
            power[name] = value
    total = sum(power.values())

    # Add up the groups
    group_power = Counter()
    group_cells = Counter()
    for name, (cell, value) in table.items():
        group = group_of(name, cell, macros, blocks)
        group_power[group] += power[name]
        group_cells[group] += 1
    macro_rows = sorted({row for row, cell, path in args.block} | ({"SRAMs"} & set(group_cells)))
    say(f"sorted {len(table)} instances into {len(group_cells)} groups")

    # Add up the units, with synthesis gates traced to the units they feed
    units = {name: unit_of(name, cell, macros, args.level) for name, (cell, value) in table.items()}
    traced = trace_units(design, macros, units)
    say(f"traced {len(traced)} synthesis gates: {sum(unit != SHARED for unit in traced.values())} reach one unit")
    unit_power = Counter()
    unit_cells = Counter()
    traced_power = Counter()
    traced_cells = Counter()
    for name, unit in units.items():
        if unit is None:
            unit = traced[name]
            traced_power[unit] += power[name]
            traced_cells[unit] += 1
        unit_power[unit] += power[name]
        unit_cells[unit] += 1

    lines = [f"Power of {args.level} by group: {args.instances}",
             f"{'Group':40} {'Cells':>7} {'mW':>9} {'Share':>6}"]
    for group in macro_rows + ["clock network", "registers", "logic", FILL_ROW]:
        lines.append(f"{group:40} {group_cells[group]:7d} {group_power[group] * 1e3:9.3f} "
                     f"{share(group_power[group], total):5.1f}%")
    lines.append(f"{'Total':40} {len(table):7d} {total * 1e3:9.3f} {100.0:5.1f}%")
    failures = []
    compare(lines, failures, "Total", total * 1e3, figures["power_mw"])
    macro_total = sum(group_power[row] for row in macro_rows) * 1e3
    compare(lines, failures, "Macros", macro_total, figures["macro_power_mw"])

    # Set the groups beside the report's own
    # These only inform, because the report sorts by cell function and not by name.
    for label, rows, name in (("Clock network", ["clock network"], "clock_power_mw"),
                              ("Registers", ["registers"], "sequential_power_mw"),
                              ("Logic with fill", ["logic", FILL_ROW], "combinational_power_mw")):
        if name in figures:
            measured = sum(group_power[row] for row in rows) * 1e3
            lines.append(f"{label}: {measured:.3f} mW from the instances, {figures[name]:.3f} mW as {name} (not checked)")

    lines += ["", f"Power of {args.level} by unit: {args.def_file}",
              f"{'Unit':40} {'Cells':>7} {'mW':>9} {'Share':>6} {'Traced gates':>13} {'Their mW':>9}"]
    named = sorted((unit for unit in unit_power if unit not in LAYOUT_ROWS and unit != SHARED),
                   key=lambda unit: -unit_power[unit])
    for unit in named + [SHARED] + LAYOUT_ROWS:
        if unit not in unit_cells:
            continue
        lines.append(f"{unit:40} {unit_cells[unit]:7d} {unit_power[unit] * 1e3:9.3f} {share(unit_power[unit], total):5.1f}% "
                     f"{traced_cells[unit]:13d} {traced_power[unit] * 1e3:9.3f}")
    lines.append(f"{'Total':40} {sum(unit_cells.values()):7d} {sum(unit_power.values()) * 1e3:9.3f} {100.0:5.1f}%")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Power by group and by unit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--figures", required=True, help="report.json of the same run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("ROW", "CELL", "REPORT"),
                        help="a hardened block: its group row, its cell and its own report.json")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = power_groups(args)
    except InputError as error:
        print(f"FAIL power_groups: {error}", flush=True)
        return 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {args.report}")
    for failure in failures:
        print(f"FAIL power_groups: {failure}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
