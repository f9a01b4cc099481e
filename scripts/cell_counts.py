#!/usr/bin/env python3
# Cell counts by unit and by layout kind

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire|reg|assign|supply0|supply1)\b")


class InputError(Exception):
    pass


def say(message):
    print(f"cell_counts: {message}", flush=True)


def read_text(path):
    file = Path(path)
    if not file.is_file():
        raise InputError(f"{path} is missing")
    return file.read_text()


# Read the area and output pins of each macro
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"area": None, "size": None, "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if macros[name]["area"] is None:
                    raise InputError(f"{path}: macro {name} has no size")
                name = None
        say(f"read {path}")
    if not macros:
        raise InputError("no macro was read from the LEF files")
    return macros


# Read the instances of each module, as (master, name) pairs
def read_netlist(path):
    modules = {}
    module = None
    in_header = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("module "):
            match = re.match(r"module\s+(\S+?)\s*\(", line)
            if not match:
                raise InputError(f"{path}:{number}: module header not understood")
            module = match.group(1)
            modules[module] = []
            in_header = not line.rstrip().endswith(");")
            continue
        if module is None:
            continue
        if in_header:
            in_header = not line.rstrip().endswith(");")
            continue
        if line.startswith("endmodule"):
            module = None
            continue
        match = INSTANCE.match(line)
        if match and not DECLARATION.match(line):
            modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    say(f"read {path}: {len(modules)} modules, {sum(len(cells) for cells in modules.values())} instances")
    return modules


# Name the RTL module that a variant of the netlist was built from
def unit_name(module):
    return re.sub(r"(\$\d+|__\w+)$", "", module)


# Add up the cells, registers, area and macros of a module and all below it
def count_module(module, modules, macros, tally):
    for master, name in modules[module]:
        if master in modules:
            count_module(master, modules, macros, tally)
        elif master in macros:
            if macros[master]["block"]:
                tally["macros"] += 1
                tally["macro_area"] += macros[master]["area"]
            else:
                tally["cells"] += 1
                tally["area"] += macros[master]["area"]
                tally["registers"] += bool(REGISTER.match(master))
        else:
            raise InputError(f"module {module}: instance {name} of unknown master {master}")


def units(args):
    macros = read_lef(args.lef)
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise InputError(f"{args.netlist}: no module {args.level}")
    glue = dict(item.split("=", 1) for item in args.glue)

    # Count each unit instance and the level's own cells
    rows = defaultdict(Counter)
    instances = Counter()
    for master, name in modules[args.level]:
        if master in modules:
            row = unit_name(master)
            instances[row] += 1
            count_module(master, modules, macros, rows[row])
            continue
        if master not in macros:
            raise InputError(f"{args.level}: instance {name} of unknown master {master}")
        if macros[master]["block"]:
            rows[master]["macros"] += 1
            instances[master] += 1
            continue
        prefix = name.split(".")[0]
        row = glue.get(prefix, f"{args.level} (own logic)")
        rows[row]["cells"] += 1
        rows[row]["area"] += macros[master]["area"]
        rows[row]["registers"] += bool(REGISTER.match(master))
    say(f"{args.level}: {len(rows)} rows")

    # Compare with the flat netlist of the same level
    flat = read_netlist(args.flat)
    if args.level not in flat:
        raise InputError(f"{args.flat}: no module {args.level}")
    flat_cells = 0
    flat_area = 0.0
    flat_registers = 0
    for master, name in flat[args.level]:
        if master not in macros:
            raise InputError(f"{args.flat}: instance {name} of unknown master {master}")
        if not macros[master]["block"]:
            flat_cells += 1
            flat_area += macros[master]["area"]
            flat_registers += bool(REGISTER.match(master))

    total = Counter()
    for tally in rows.values():
        total.update(tally)
    lines = [f"{'Unit':32} {'Inst':>5} {'Cells':>8} {'Regs':>7} {'Area um2':>11} {'Share':>6}"]
    for row, tally in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        share = 100.0 * tally["cells"] / total["cells"] if total["cells"] else 0.0
        macro_note = f"  and {tally['macros']} macros" if tally["macros"] else ""
        count = str(instances[row]) if instances[row] else ""
        lines.append(f"{row:32} {count:>5} {tally['cells']:8d} {tally['registers']:7d} "
                     f"{tally['area']:11.0f} {share:5.1f}%{macro_note}")
    lines.append(f"{'Total with units kept':32} {'':5} {total['cells']:8d} {total['registers']:7d} {total['area']:11.0f}")
    lines.append(f"{'Flat netlist':32} {'':5} {flat_cells:8d} {flat_registers:7d} {flat_area:11.0f}")
    lines.append(f"{'Cost of the kept borders':32} {'':5} {total['cells'] - flat_cells:8d} "
                 f"{total['registers'] - flat_registers:7d} {total['area'] - flat_area:11.0f}")
    return lines


# Read the components, ports and nets of a routed layout
# Locations are in um. Each net is a list of (component, pin) pairs, with
# PIN as the component of a port.
class Layout:
    def __init__(self):
        self.components = {}
        self.places = {}
        self.ports = {}
        self.net_names = []
        self.nets = []


def placement(statement):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            index = statement.index(status)
            return float(statement[index + 2]), float(statement[index + 3]), statement[index + 5]
    return None


def read_layout(path):
    layout = Layout()
    section = None
    statement = []
    units = 1000.0
    text = read_text(path)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None and words[0] == "UNITS" and len(words) > 3:
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            if statement:
                raise InputError(f"{path}: a statement of {words[1]} has no closing semicolon")
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-":
            raise InputError(f"{path}: statement not understood: {' '.join(statement[:6])}")
        name = statement[1].replace("\\", "")
        if section == "COMPONENTS":
            layout.components[name] = statement[2]
            place = placement(statement)
            if place:
                layout.places[name] = (place[0] / units, place[1] / units, place[2])
        elif section == "PINS":
            direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INOUT"
            place = placement(statement)
            location = (place[0] / units, place[1] / units) if place else None
            layout.ports[name] = (direction, location)
        else:
            pins = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                if index + 3 >= len(statement) or statement[index + 3] != ")":
                    raise InputError(f"{path}: connection of net {name} not understood")
                pins.append((statement[index + 1].replace("\\", ""), statement[index + 2].replace("\\", "")))
                index += 4
            layout.net_names.append(name)
            layout.nets.append(pins)
        statement = []
    if "END COMPONENTS" not in text or "END NETS" not in text:
        raise InputError(f"{path}: the COMPONENTS or NETS section does not end")
    if not layout.components or not layout.nets:
        raise InputError(f"{path}: no components or no nets")
    say(f"read {path}: {len(layout.components)} components, {len(layout.ports)} ports, {len(layout.nets)} nets")
    return layout


def read_def(path):
    layout = read_layout(path)
    return layout.components, layout.nets


FANOUT_NAMES = re.compile(r"^(rebuffer|fanout|max_cap|max_length|max_slew|load_slew|split|wire|scan_en_tree)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|\w+_align_\d+$|\w+_delay_\d+$)")
PORT_NAMES = re.compile(r"^(input\d+|output\d+|\w+_buffer\d*)$")

SPARE_NAMES = re.compile(r"^spare_g\d+_")

KINDS = [
    "synthesis cells kept",
    "fanout and slew buffers",
    "scan-enable tree",
    "buffers behind tie cells",
    "hold buffers, delay cells",
    "hold buffers, other",
    "clock buffers",
    "port buffers",
    "tie cells",
    "antenna cells",
    "gates remapped by repair",
    "spare cells",
]


# Sort every component of a layout into a kind of cell
def component_kinds(macros, synthesized, design, scan_enable, path):
    components = design.components
    for name, master in components.items():
        if master not in macros:
            raise InputError(f"{path}: component {name} of unknown master {master}")

    # Driver of each component's input net
    driver_of_net = {}
    input_nets = defaultdict(list)
    for number, pins in enumerate(design.nets):
        for instance, pin in pins:
            if instance == "PIN":
                if pin == scan_enable:
                    driver_of_net[number] = ("PIN", pin)
                continue
            if instance not in components:
                raise InputError(f"{path}: net connects unknown component {instance}")
            if pin in macros[components[instance]]["outputs"]:
                driver_of_net[number] = (instance, pin)
            else:
                input_nets[instance].append(number)

    # Trace a repair buffer back through other repair buffers
    def source(instance, seen):
        for number in input_nets[instance]:
            driver = driver_of_net.get(number)
            if driver is None:
                continue
            name = driver[0]
            if name == "PIN":
                return "scan_en"
            if components[name].startswith("sg13g2_tie"):
                return "tie"
            if FANOUT_NAMES.match(name) and name not in seen:
                seen.add(name)
                return source(name, seen)
        return None

    kinds = {}
    for done, (name, master) in enumerate(components.items(), 1):
        if done % 50000 == 0:
            say(f"classified {done} of {len(components)} components")
        if macros[master]["block"]:
            kind = "macros"
        elif master.startswith("sg13g2_fill"):
            kind = "fill cells"
        elif master.startswith("sg13g2_decap"):
            kind = "decap cells"
        elif name in synthesized:
            kind = "synthesis cells kept"
        elif SPARE_NAMES.match(name):
            kind = "spare cells"
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna cells"
        elif master.startswith("sg13g2_tie"):
            kind = "tie cells"
        elif CLOCK_NAMES.match(name):
            kind = "clock buffers"
        elif master.startswith("sg13g2_dlygate"):
            kind = "hold buffers, delay cells"
        elif name.startswith("hold"):
            kind = "hold buffers, other"
        elif FANOUT_NAMES.match(name):
            origin = source(name, {name})
            if origin == "scan_en":
                kind = "scan-enable tree"
            elif origin == "tie":
                kind = "buffers behind tie cells"
            else:
                kind = "fanout and slew buffers"
        elif PORT_NAMES.match(name):
            kind = "port buffers"
        elif name.startswith("remap"):
            kind = "gates remapped by repair"
        else:
            raise InputError(f"{path}: component {name} ({master}) is of no known kind")
        kinds[name] = kind
    return kinds


def layout(args):
    macros = read_lef(args.lef)
    modules = read_netlist(args.synth)
    if len(modules) != 1:
        raise InputError(f"{args.synth}: expected one flat module, found {len(modules)}")
    synth_cells = next(iter(modules.values()))
    synthesized = {name for master, name in synth_cells}
    design = read_layout(args.def_file)
    kinds = component_kinds(macros, synthesized, design, args.scan_enable, args.def_file)

    counts = Counter()
    areas = Counter()
    for name, kind in kinds.items():
        counts[kind] += 1
        areas[kind] += macros[design.components[name]]["area"]

    # Cells of synthesis that layout took out
    # The removed cells count at their synthesized size, and the kept ones
    # as placed, with their scan twins and resized drivers.
    synth_count = 0
    synth_area = 0.0
    removed_area = 0.0
    for master, name in synth_cells:
        if master not in macros:
            raise InputError(f"{args.synth}: instance {name} of unknown master {master}")
        if not macros[master]["block"]:
            synth_count += 1
            synth_area += macros[master]["area"]
            if name not in kinds:
                removed_area += macros[master]["area"]
    placed = sum(counts[kind] for kind in KINDS)
    placed_area = sum(areas[kind] for kind in KINDS)

    # Report each kind with its count and cell area
    def row(kind, count, area):
        return f"{kind:32} {count:8d} {area:11.1f}"

    lines = [f"{'Kind':32} {'Cells':>8} {'Area um2':>11}"]
    lines.append(row("synthesized netlist", synth_count, synth_area))
    lines.append(row("synthesis cells removed", counts["synthesis cells kept"] - synth_count, -removed_area))
    for kind in KINDS:
        lines.append(row(kind, counts[kind], areas[kind]))
    lines.append(row("placed standard cells", placed, placed_area))
    lines.append(row("added by layout", placed - counts["synthesis cells kept"],
                     placed_area - areas["synthesis cells kept"]))
    lines.append(row("macros", counts["macros"], areas["macros"]))
    for kind in ("fill cells", "decap cells"):
        lines.append(row(kind + " (not logic)", counts[kind], areas[kind]))

    # Hold the layout to no buffer behind a tie cell
    failures = []
    if args.no_tie_buffers:
        tied = counts["buffers behind tie cells"]
        if tied:
            failures.append(f"{tied} buffers ({areas['buffers behind tie cells']:.1f} um2) sit behind tie cells")
        else:
            say("no buffer sits behind a tie cell")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit and by layout kind")
    commands = parser.add_subparsers(dest="command", required=True)
    by_unit = commands.add_parser("units")
    by_unit.add_argument("--lef", nargs="+", required=True)
    by_unit.add_argument("--netlist", required=True)
    by_unit.add_argument("--flat", required=True)
    by_unit.add_argument("--level", required=True)
    by_unit.add_argument("--glue", nargs="*", default=[])
    by_unit.add_argument("--report", required=True)
    by_kind = commands.add_parser("layout")
    by_kind.add_argument("--lef", nargs="+", required=True)
    by_kind.add_argument("--synth", required=True)
    by_kind.add_argument("--def", dest="def_file", required=True)
    by_kind.add_argument("--scan-enable", default="scan_en")
    by_kind.add_argument("--no-tie-buffers", action="store_true",
                         help="fail when any buffer sits behind a tie cell")
    by_kind.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.command == "units":
            lines, failures = units(args), []
        else:
            lines, failures = layout(args)
    except InputError as error:
        print(f"FAIL cell_counts: {error}", flush=True)
        return 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {args.report}")
    for failure in failures:
        print(f"FAIL cell_counts: {failure}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
