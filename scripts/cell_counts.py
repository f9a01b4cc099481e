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
                macros[name] = {"area": None, "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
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


# Read the components with their masters, and the connections of each net
def read_def(path):
    components = {}
    nets = []
    section = None
    statement = []
    text = read_text(path)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "components"
            continue
        if words[0] == "NETS":
            section = "nets"
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            if statement:
                raise InputError(f"{path}: a statement of {words[1]} has no closing semicolon")
            section = None
            continue
        if section not in ("components", "nets"):
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-":
            raise InputError(f"{path}: statement not understood: {' '.join(statement[:6])}")
        name = statement[1].replace("\\", "")
        if section == "components":
            components[name] = statement[2]
        else:
            pins = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                if index + 3 >= len(statement) or statement[index + 3] != ")":
                    raise InputError(f"{path}: connection of net {name} not understood")
                pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                index += 4
            nets.append(pins)
        statement = []
    if "END COMPONENTS" not in text or "END NETS" not in text:
        raise InputError(f"{path}: the COMPONENTS or NETS section does not end")
    if not components or not nets:
        raise InputError(f"{path}: no components or no nets")
    say(f"read {path}: {len(components)} components, {len(nets)} nets")
    return components, nets


FANOUT_NAMES = re.compile(r"^(rebuffer|fanout|max_cap|max_length|max_slew|load_slew|split|wire|scan_en_tree)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|\w+_align_\d+$|\w+_delay_\d+$)")
PORT_NAMES = re.compile(r"^(input\d+|output\d+|\w+_buffer\d*)$")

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
]


def layout(args):
    macros = read_lef(args.lef)
    modules = read_netlist(args.synth)
    if len(modules) != 1:
        raise InputError(f"{args.synth}: expected one flat module, found {len(modules)}")
    synthesized = {name for master, name in next(iter(modules.values()))}
    components, nets = read_def(args.def_file)
    for name, master in components.items():
        if master not in macros:
            raise InputError(f"{args.def_file}: component {name} of unknown master {master}")

    # Driver of each component's input net
    driver_of_net = {}
    input_nets = defaultdict(list)
    for number, pins in enumerate(nets):
        for instance, pin in pins:
            if instance == "PIN":
                if pin == args.scan_enable:
                    driver_of_net[number] = ("PIN", pin)
                continue
            if instance not in components:
                raise InputError(f"{args.def_file}: net connects unknown component {instance}")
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

    counts = Counter()
    fill = Counter()
    macro_count = 0
    for done, (name, master) in enumerate(components.items(), 1):
        if done % 50000 == 0:
            say(f"classified {done} of {len(components)} components")
        if macros[master]["block"]:
            macro_count += 1
        elif master.startswith("sg13g2_fill"):
            fill["fill cells"] += 1
        elif master.startswith("sg13g2_decap"):
            fill["decap cells"] += 1
        elif name in synthesized:
            counts["synthesis cells kept"] += 1
        elif master.startswith("sg13g2_antenna"):
            counts["antenna cells"] += 1
        elif master.startswith("sg13g2_tie"):
            counts["tie cells"] += 1
        elif CLOCK_NAMES.match(name):
            counts["clock buffers"] += 1
        elif master.startswith("sg13g2_dlygate"):
            counts["hold buffers, delay cells"] += 1
        elif name.startswith("hold"):
            counts["hold buffers, other"] += 1
        elif FANOUT_NAMES.match(name):
            origin = source(name, {name})
            if origin == "scan_en":
                counts["scan-enable tree"] += 1
            elif origin == "tie":
                counts["buffers behind tie cells"] += 1
            else:
                counts["fanout and slew buffers"] += 1
        elif PORT_NAMES.match(name):
            counts["port buffers"] += 1
        elif name.startswith("remap"):
            counts["gates remapped by repair"] += 1
        else:
            raise InputError(f"{args.def_file}: component {name} ({master}) is of no known kind")

    # Cells of synthesis that layout took out
    removed = len(synthesized) - counts["synthesis cells kept"]
    synth_macros = sum(1 for master, name in next(iter(modules.values())) if macros.get(master, {}).get("block"))
    removed -= synth_macros
    placed = sum(counts.values())
    lines = [f"{'Kind':32} {'Cells':>8}"]
    lines.append(f"{'synthesized netlist':32} {len(synthesized) - synth_macros:8d}")
    lines.append(f"{'synthesis cells removed':32} {-removed:8d}")
    for kind in KINDS:
        lines.append(f"{kind:32} {counts[kind]:8d}")
    lines.append(f"{'placed standard cells':32} {placed:8d}")
    lines.append(f"{'added by layout':32} {placed - counts['synthesis cells kept']:8d}")
    lines.append(f"{'macros':32} {macro_count:8d}")
    for kind in ("fill cells", "decap cells"):
        lines.append(f"{kind + ' (not logic)':32} {fill[kind]:8d}")
    return lines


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
    by_kind.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines = units(args) if args.command == "units" else layout(args)
    except InputError as error:
        print(f"FAIL cell_counts: {error}", flush=True)
        return 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
