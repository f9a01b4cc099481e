#!/usr/bin/env python3
# Causes of the cells that layout adds

import argparse
import itertools
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import InputError, component_kinds, read_layout, read_lef, read_netlist, read_text  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPAIR_KINDS = {"fanout and slew buffers", "scan-enable tree", "buffers behind tie cells"}
HOLD_KINDS = {"hold buffers, delay cells", "hold buffers, other"}
BESIDE_UM = 20.0
CLOCK_GATE_AREA = 30.84
DISTANCE_BINS = [10, 20, 50, 100, 200, 500, 1000]


def say(message):
    print(f"layout_causes: {message}", flush=True)


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def histogram(values, bins):
    counts = Counter()
    for value in values:
        for limit in bins:
            if value < limit:
                counts[f"< {limit}"] += 1
                break
        else:
            counts[f">= {bins[-1]}"] += 1
    return [(label, counts[label]) for label in [f"< {limit}" for limit in bins] + [f">= {bins[-1]}"]]


# Read the pin centres of the block macros, in um from the macro origin
def read_block_pins(paths, macros):
    pins = defaultdict(dict)
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if macros.get(words[1], {}).get("block") else None
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in pins[name]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[name][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


# Connectivity of a routed layout
class Graph:
    def __init__(self, design, macros, kinds, block_pins):
        self.design = design
        self.macros = macros
        self.kinds = kinds
        self.block_pins = block_pins
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for number, pins in enumerate(design.nets):
            for instance, pin in pins:
                if instance == "PIN":
                    direction = design.ports.get(pin, ("INOUT", None))[0]
                    if direction == "INPUT":
                        self.driver[number] = ("PIN", pin)
                    else:
                        self.loads[number].append(("PIN", pin))
                    continue
                self.pin_net[(instance, pin)] = number
                if pin in macros[design.components[instance]]["outputs"]:
                    self.driver[number] = (instance, pin)
                    self.outputs[instance].append(number)
                else:
                    self.loads[number].append((instance, pin))
                    self.inputs[instance].append((pin, number))

    def master(self, instance):
        return self.design.components[instance]

    def name(self, number):
        return self.design.net_names[number]

    def area(self, instance):
        return self.macros[self.master(instance)]["area"]

    def is_block(self, instance):
        return instance != "PIN" and self.macros[self.master(instance)]["block"]

    def location(self, instance, pin=None):
        if instance == "PIN":
            return self.design.ports[pin][1]
        x, y, orient = self.design.places[instance]
        width, height = self.macros[self.master(instance)]["size"]
        if pin is None or pin not in self.block_pins.get(self.master(instance), {}):
            return (x + width / 2, y + height / 2)
        px, py = self.block_pins[self.master(instance)][pin]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return (x + px, y + py)

    def distance(self, first, second):
        a = self.location(*first)
        b = self.location(*second)
        if a is None or b is None:
            return None
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def input_of(self, instance):
        for pin, number in self.inputs[instance]:
            return number
        return None

    # Walk forward through cells of the given kinds to the pins beyond them
    def forward(self, number, kinds):
        cells = []
        ends = []
        stack = [number]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if self.kinds.get(instance) == "antenna cells":
                    continue
                if instance != "PIN" and self.kinds.get(instance) in kinds:
                    cells.append(instance)
                    stack.extend(self.outputs[instance])
                else:
                    ends.append((instance, pin, net))
        return cells, ends

    # Walk back through cells of the given kinds to the first other driver
    def back(self, number, kinds):
        seen = set()
        while number is not None and number not in seen:
            seen.add(number)
            driver = self.driver.get(number)
            if driver is None:
                return None, number
            instance = driver[0]
            if instance != "PIN" and self.kinds.get(instance) in kinds:
                number = self.input_of(instance)
                continue
            return driver, number
        return None, number

    # Clock nets from a flop's clock pin up to the root
    def clock_path(self, instance):
        path = []
        number = self.pin_net.get((instance, "CLK"))
        while number is not None and len(path) < 40:
            path.append(number)
            driver = self.driver.get(number)
            if driver is None or driver[0] == "PIN":
                break
            cell = driver[0]
            if self.is_block(cell):
                break
            clock_input = None
            for pin, net in self.inputs[cell]:
                if pin in ("A", "CLK"):
                    clock_input = net
            number = clock_input
        return path

    # Unit that most named cells a few gates beyond the given ones belong to
    def nearest_unit(self, instances):
        frontier = [instance for instance in instances if instance != "PIN"]
        seen = set(frontier)
        for _ in range(6):
            units = Counter(unit_of(instance) for instance in frontier)
            units.pop(None, None)
            if units:
                return units.most_common(1)[0][0] + "*"
            following = []
            for instance in frontier:
                if self.is_block(instance):
                    continue
                for number in self.outputs[instance]:
                    for load, pin in self.loads[number]:
                        if load != "PIN" and load not in seen and len(seen) < 2000:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return "(unnamed)"

    def clock_gate_of(self, instance):
        for number in self.clock_path(instance):
            driver = self.driver.get(number)
            if driver and driver[0] != "PIN" and CLOCK_GATE.match(self.master(driver[0])):
                return driver[0]
        return None


# Name the kind of a pin that a tie net reaches
def tie_pin_kind(graph, instance, pin):
    if instance == "PIN":
        return f"port {bus_base(pin)}"
    master = graph.master(instance)
    if graph.is_block(instance):
        family = "SRAM" if master.startswith("RM_") else master
        return f"{family} {bus_base(pin)}"
    if FLOP.match(master):
        if pin == "RESET_B":
            return "flop RESET_B"
        if pin in ("SCD", "SCE"):
            return f"flop scan {pin}"
        return f"flop {pin}"
    if CLOCK_GATE.match(master):
        return f"clock gate {pin}"
    return "logic data input"


def tie_report(graph, lines):
    say("tracing tie nets")
    lines += ["", "Tie cells", "=========", "",
              f"{'Tie cell':44} {'Master':14} {'Pins':>6} {'Buffers':>8} {'Buffer um2':>11}  Pins by kind"]
    pin_kinds = Counter()
    logic_pins = Counter()
    tie_count = 0
    tie_area = 0.0
    buffer_count = 0
    buffer_area = 0.0
    buffered_ties = 0
    widest = []
    ties = sorted(name for name, master in graph.design.components.items() if master.startswith("sg13g2_tie"))
    for tie in ties:
        tie_count += 1
        tie_area += graph.area(tie)
        kinds = Counter()
        buffers = []
        ends = []
        for number in graph.outputs[tie]:
            cells, reached = graph.forward(number, REPAIR_KINDS | HOLD_KINDS)
            buffers += cells
            ends += reached
        for instance, pin, net in ends:
            kind = tie_pin_kind(graph, instance, pin)
            kinds[kind] += 1
            if kind == "logic data input":
                logic_pins[f"{graph.master(instance)} {pin}"] += 1
        pin_kinds.update(kinds)
        area = sum(graph.area(cell) for cell in buffers)
        buffer_count += len(buffers)
        buffer_area += area
        buffered_ties += bool(buffers)
        widest.append((len(ends), tie))
        summary = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
        lines.append(f"{tie:44} {graph.master(tie):14} {len(ends):6d} {len(buffers):8d} {area:11.1f}  {summary}")

    lines += ["", f"{'Tied pins by kind':36} {'Pins':>7}"]
    for kind, count in pin_kinds.most_common():
        lines.append(f"{kind:36} {count:7d}")
    lines.append(f"{'all tied pins':36} {sum(pin_kinds.values()):7d}")
    if logic_pins:
        lines += ["", f"{'Logic data inputs tied, by cell pin':36} {'Pins':>7}"]
        for kind, count in logic_pins.most_common(15):
            lines.append(f"{kind:36} {count:7d}")
    lines += ["", f"{'Tie totals':36} {'Cells':>7} {'Area um2':>10}",
              f"{'tie cells':36} {tie_count:7d} {tie_area:10.1f}",
              f"{'tie cells with buffers behind them':36} {buffered_ties:7d}",
              f"{'buffers behind tie cells':36} {buffer_count:7d} {buffer_area:10.1f}"]
    widest.sort(reverse=True)
    if widest:
        lines.append(f"{'widest tie net':36} {widest[0][0]:7d} pins ({widest[0][1]})")
    say(f"{tie_count} tie cells, {buffer_count} buffers behind them")
    return {"tie cells": (tie_count, tie_area), "buffers behind tie cells": (buffer_count, buffer_area)}


# Class of one end pin of a hold chain
def hold_end_class(graph, instance, pin, source, level_is_top):
    if instance != "PIN" and graph.is_block(instance):
        if pin.startswith("scan_in"):
            return "scan-shift chain links"
        if pin.startswith("fill_in"):
            return "fill boundary"
    if instance == "PIN" and not level_is_top and pin.startswith("fill_out"):
        return "fill boundary"
    if instance != "PIN" and pin == "SCD" and FLOP.match(graph.master(instance)):
        return "scan-shift chain links"
    if source is not None and source[0] == "PIN":
        if not level_is_top and source[1].startswith("fill_in"):
            return "fill boundary"
        return "port inputs"
    return "short functional paths"


HOLD_CLASSES = ["scan-shift chain links", "fill boundary", "port inputs", "short functional paths"]


def hold_report(graph, level_is_top, lines):
    say("tracing hold chains")
    holds = [name for name, kind in graph.kinds.items() if kind in HOLD_KINDS]
    # Class each hold cell by the end pins beyond it
    # A cell whose ends are all scan data pins serves only the chain. One
    # that also reaches other ends takes the class of those.
    cells = Counter()
    delay_cells = Counter()
    areas = Counter()
    end_pins = defaultdict(set)
    sources = defaultdict(set)
    link_cells = Counter()
    link_source = {}
    mixed = 0
    examples = defaultdict(list)
    by_end_kind = Counter()
    for cell in holds:
        source, _ = graph.back(graph.input_of(cell), HOLD_KINDS | REPAIR_KINDS | {"port buffers"})
        ends = []
        for number in graph.outputs[cell]:
            ends += graph.forward(number, HOLD_KINDS | REPAIR_KINDS)[1]
        classes = {hold_end_class(graph, instance, pin, source, level_is_top) for instance, pin, net in ends}
        mixed += len(classes) > 1
        if classes == {"scan-shift chain links"}:
            group_class = "scan-shift chain links"
        else:
            classes.discard("scan-shift chain links")
            group_class = next((name for name in HOLD_CLASSES if name in classes), "short functional paths")
        cells[group_class] += 1
        end_kinds = Counter(tie_pin_kind(graph, instance, pin) for instance, pin, net in ends)
        end_kind = end_kinds.most_common(1)[0][0] if end_kinds else "no end"
        by_end_kind[(group_class, end_kind.replace("logic data input", "logic input"))] += 1
        delay_cells[group_class] += graph.master(cell).startswith("sg13g2_dlygate")
        areas[group_class] += graph.area(cell)
        end_pins[group_class].update((instance, pin) for instance, pin, net in ends)
        sources[group_class].add(source)
        if group_class == "port inputs" and source is not None:
            by_end_kind[(group_class, f"from port {bus_base(source[1])}")] += 1
        if group_class == "scan-shift chain links":
            for instance, pin, net in ends:
                link_cells[(instance, pin)] += 1
                link_source[(instance, pin)] = source
        if len(examples[group_class]) < 6 and ends:
            examples[group_class].append(
                f"{source[0] if source else '?'} {source[1] if source else ''} -> {cell} "
                f"({graph.master(cell)}) -> {ends[0][0]} {ends[0][1]}" + (f" and {len(ends) - 1} more" if len(ends) > 1 else ""))
    links = [(link_source[end], end, count) for end, count in link_cells.items()]
    groups = Counter({name: len(sources[name]) for name in HOLD_CLASSES})
    ends_by_class = Counter({name: len(end_pins[name]) for name in HOLD_CLASSES})

    lines += ["", "Hold repair", "===========", "",
              f"{len(holds)} hold cells, each classed by the end pins beyond it through hold and repair "
              f"buffers. {mixed} cells reach ends of more than one class; they count as scan links only when "
              f"every end is a scan data pin, and otherwise take the first other class below. Drivers are "
              f"the distinct cells or ports ahead of the hold cells.", "",
              f"{'Endpoint class':28} {'Drivers':>7} {'Ends':>6} {'Cells':>7} {'Delay':>6} {'Area um2':>10}"]
    for name in HOLD_CLASSES:
        lines.append(f"{name:28} {groups[name]:7d} {ends_by_class[name]:6d} {cells[name]:7d} "
                     f"{delay_cells[name]:6d} {areas[name]:10.1f}")
    lines.append(f"{'all':28} {sum(groups.values()):7d} {sum(ends_by_class.values()):6d} "
                 f"{sum(cells.values()):7d} {sum(delay_cells.values()):6d} {sum(areas.values()):10.1f}")
    lines += ["", f"{'Hold cells by class, kind of most ends, and source port':60} {'Cells':>6}"]
    for (name, kind), count in sorted(by_end_kind.items(), key=lambda item: (HOLD_CLASSES.index(item[0][0]), -item[1])):
        lines.append(f"{name + ', ' + kind:60} {count:6d}")
    for name in HOLD_CLASSES:
        if examples[name]:
            lines += ["", f"Examples, {name}:"] + [f"  {example}" for example in examples[name]]

    # Scan links: clock branches and distance
    lines += ["", "Scan-shift links with hold cells", "--------------------------------", ""]
    relation = Counter()
    distances = []
    cells_per_link = Counter()
    for source, end, count in links:
        cells_per_link[min(count, 6)] += 1
        if source is None:
            relation["source not found"] += 1
            continue
        distance = graph.distance(source, end)
        if distance is not None:
            distances.append(distance)
        if source[0] == "PIN" or graph.is_block(source[0]) or graph.is_block(end[0]):
            relation["from a port or lane pin, or into a lane"] += 1
            continue
        if not FLOP.match(graph.master(source[0])):
            relation["source is not a flop"] += 1
            continue
        source_path = graph.clock_path(source[0])
        end_path = graph.clock_path(end[0])
        if source_path[:1] == end_path[:1]:
            relation["same clock leaf net"] += 1
        elif graph.clock_gate_of(source[0]) != graph.clock_gate_of(end[0]):
            relation["different clock gates (or one gated, one not)"] += 1
        else:
            shared = set(end_path)
            depth = next((index for index, net in enumerate(source_path) if net in shared), len(source_path))
            relation[f"different leaves, branches join {min(depth, 5)}{'+' if depth >= 5 else ''} levels up"] += 1
    lines.append(f"{'Source and end flop clocks':52} {'Links':>6}")
    for name, count in sorted(relation.items()):
        lines.append(f"{name:52} {count:6d}")
    lines += ["", f"{'Distance from source to end, um':32} {'Links':>6}"]
    for label, count in histogram(distances, DISTANCE_BINS):
        lines.append(f"{label:32} {count:6d}")
    if distances:
        distances.sort()
        lines.append(f"median {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
    lines += ["", f"{'Hold cells per link':32} {'Links':>6}"]
    for count in sorted(cells_per_link):
        lines.append(f"{str(count) + ('+' if count == 6 else ''):32} {cells_per_link[count]:6d}")
    say(f"{len(holds)} hold cells classed, {mixed} of them reach more than one class")
    return {name: (cells[name], areas[name]) for name in HOLD_CLASSES}


def fanout_report(graph, lines):
    say("grouping fanout trees")
    buffers = [name for name, kind in graph.kinds.items() if kind == "fanout and slew buffers"]
    trees = defaultdict(list)
    for buffer in buffers:
        driver, number = graph.back(graph.input_of(buffer), REPAIR_KINDS | HOLD_KINDS)
        trees[(driver, number)].append(buffer)

    rows = []
    unit_area = Counter()
    unit_buffers = Counter()
    unit_trees = Counter()
    for (driver, number), members in trees.items():
        _, ends = graph.forward(number, REPAIR_KINDS)
        area = sum(graph.area(cell) for cell in members)
        if driver is None:
            unit = "(no driver)"
            label = "(no driver)"
        elif driver[0] == "PIN":
            unit = "(port)"
            label = f"port {driver[1]}"
        else:
            unit = unit_of(driver[0]) or unit_of(graph.name(number))
            if unit is None:
                unit = graph.nearest_unit([instance for instance, pin, net in ends])
            label = f"{driver[0]} {driver[1]} ({graph.master(driver[0])})"
        unit_area[unit] += area
        unit_buffers[unit] += len(members)
        unit_trees[unit] += 1
        rows.append((area, label, graph.name(number), len(ends), len(members), unit))
    rows.sort(reverse=True)

    lines += ["", "Fanout, load and slew buffers", "=============================", "",
              f"{len(buffers)} buffers in {len(trees)} trees, each traced back through repair buffers to its "
              "first other driver.", "",
              f"{'Driver and pin':64} {'Net':40} {'Loads':>6} {'Bufs':>5} {'Area um2':>9}"]
    for area, label, net, loads, count, unit in rows[:40]:
        lines.append(f"{label[:64]:64} {net[:40]:40} {loads:6d} {count:5d} {area:9.1f}")
    lines += ["", "A unit marked * is taken from the nearest named cells beyond the tree's loads, because its "
              "driver is unnamed.", "",
              f"{'Unit':28} {'Trees':>6} {'Buffers':>8} {'Area um2':>10}"]
    for unit, area in unit_area.most_common():
        lines.append(f"{unit:28} {unit_trees[unit]:6d} {unit_buffers[unit]:8d} {area:10.1f}")
    lines.append(f"{'all':28} {len(trees):6d} {len(buffers):8d} {sum(unit_area.values()):10.1f}")

    # Wide trees by size
    lines += ["", f"{'Trees by loads':20} {'Trees':>6} {'Buffers':>8} {'Area um2':>10} {'um2 a tree':>11}"]
    for low, high in ((1, 8), (9, 16), (17, 32), (33, 64), (65, 128), (129, 10 ** 9)):
        chosen = [row for row in rows if low <= row[3] <= high]
        label = f"{low} to {high}" if high < 10 ** 9 else f"{low} and more"
        area = sum(row[0] for row in chosen)
        each = area / len(chosen) if chosen else 0.0
        lines.append(f"{label:20} {len(chosen):6d} {sum(row[4] for row in chosen):8d} {area:10.1f} {each:11.1f}")
    say(f"{len(trees)} fanout trees")
    return sum(unit_area.values())


def antenna_report(graph, level_is_top, lines):
    say("placing antenna cells in classes")
    table = Counter()
    patterns = Counter()
    for name, master in graph.design.components.items():
        if not master.startswith("sg13g2_antenna"):
            continue
        pattern = re.sub(r"_?\d+$", "", name)
        patterns[pattern] += 1
        number = graph.pin_net.get((name, "A"))
        nearest = {}
        pins = graph.design.nets[number] if number is not None else []
        for instance, pin in pins:
            if instance == name:
                continue
            if instance == "PIN":
                place = "port"
            elif graph.is_block(instance):
                place = "lane pin" if level_is_top else "macro pin"
            elif graph.kinds.get(instance) != "antenna cells":
                place = "cell pin"
            else:
                continue
            distance = graph.distance((name, None), (instance, pin))
            if distance is not None and distance < nearest.get(place, 10 ** 9):
                nearest[place] = distance
        if "lane pin" in nearest and nearest["lane pin"] <= BESIDE_UM:
            place = "beside a lane instance pin"
        elif "macro pin" in nearest and nearest["macro pin"] <= BESIDE_UM:
            place = "beside an SRAM pin"
        elif "port" in nearest and nearest["port"] <= BESIDE_UM:
            place = "beside a port"
        elif "lane pin" in nearest and nearest.get("cell pin", BESIDE_UM + 1) <= BESIDE_UM:
            place = "beside a cell input on a lane pin net"
        elif "cell pin" in nearest and len(nearest) == 1:
            place = "elsewhere"
        elif nearest:
            place = "on a pin or port net, further away"
        else:
            place = "elsewhere"
        table[(place, pattern)] += 1
    places = sorted({place for place, pattern in table})
    lines += ["", "Antenna cells", "=============", "",
              f"Beside means within {BESIDE_UM:.0f} um (Manhattan) of the pin's centre.", "",
              f"{'Location':36} " + " ".join(f"{pattern:>14}" for pattern in patterns) + f" {'all':>7}"]
    for place in places:
        counts = [table[(place, pattern)] for pattern in patterns]
        lines.append(f"{place:36} " + " ".join(f"{count:14d}" for count in counts) + f" {sum(counts):7d}")
    lines.append(f"{'all':36} " + " ".join(f"{patterns[pattern]:14d}" for pattern in patterns)
                 + f" {sum(patterns.values()):7d}")
    say(f"{sum(patterns.values())} antenna cells")


# Read the function of every combinational output pin of the Liberty file
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in read_text(path).splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"IQ|int_|CLK", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(f"({expression}) & 1", f"{cell}.{pin}", "eval")
    if not functions:
        raise InputError(f"{path}: no cell function read")
    say(f"read {path}: {len(functions)} cell functions")
    return functions


# Read the pins of every instance of a flat netlist
def read_connections(path):
    instances = {}
    statement = []
    text = read_text(path)
    body = text[text.index(");") + 2:]
    for line in body.splitlines():
        stripped = line.strip()
        if not statement and (not stripped or re.match(r"(input|output|inout|wire|endmodule|module)\b", stripped)):
            continue
        statement.append(stripped)
        if not stripped.endswith(");"):
            continue
        joined = " ".join(statement)
        statement = []
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\);$", joined)
        if not match:
            raise InputError(f"{path}: instance not understood: {joined[:80]}")
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^\s(){}]*)\s*\)", pins):
            nets = [word.strip().lstrip("\\") for word in value.strip("{} ").split(",")] if value.startswith("{") \
                else [value.strip().lstrip("\\")]
            connections[pin] = nets
        instances[name] = (master, connections)
    say(f"read {path}: {len(instances)} instances with their pins")
    return instances


def enable_report(synth_path, liberty_path, macros, lines):
    say("finding enabled registers")
    functions = read_functions(liberty_path)
    instances = read_connections(synth_path)
    driver = {}
    fanout = Counter()
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if master in macros and pin in macros[master]["outputs"]:
                    driver[net] = (name, pin)
                else:
                    fanout[net] += 1

    # Step a leaf net back through buffers and inverters to the net they copy
    def root_net(net):
        inverted = 0
        for _ in range(16):
            source = driver.get(net)
            if source is None:
                break
            master = instances[source[0]][0]
            if master.startswith("sg13g2_inv"):
                inverted ^= 1
            elif not master.startswith("sg13g2_buf"):
                break
            net = instances[source[0]][1]["A"][0]
        return net, inverted

    flops = [name for name, (master, pins) in instances.items() if FLOP.match(master)]
    found = []
    skipped = Counter()
    for flop in flops:
        master, pins = instances[flop]
        q_net = pins.get("Q", [None])[0]
        d_net = pins.get("D", [None])[0]
        if q_net is None or d_net is None:
            skipped["no D or Q"] += 1
            continue

        # Gates on paths from Q to D, at most three deep
        path_gates = {}

        def reaches_q(net, depth):
            if net == q_net:
                return True
            if depth == 3 or net not in driver:
                return False
            gate, out_pin = driver[net]
            gate_master = instances[gate][0]
            if (gate_master, out_pin) not in functions:
                return False
            hit = False
            for pin, nets in instances[gate][1].items():
                if pin != out_pin and reaches_q(nets[0], depth + 1):
                    hit = True
            if hit:
                path_gates[gate] = depth
            return hit

        if not reaches_q(d_net, 0):
            continue
        leaves = set()
        for gate in path_gates:
            gate_master, gate_pins = instances[gate]
            out_pin = next(pin for pin in gate_pins if (gate_master, pin) in functions)
            for pin, nets in gate_pins.items():
                net = nets[0]
                if pin != out_pin and net != q_net and not (net in driver and driver[net][0] in path_gates):
                    leaves.add(net)
        # Each leaf is a root net, or its complement, behind buffers and inverters
        leaf_roots = {leaf: root_net(leaf) for leaf in leaves}
        variables = sorted({root for root, inverted in leaf_roots.values() if root != q_net})
        if len(variables) > 12:
            skipped["more than 12 leaves"] += 1
            continue

        # Evaluate D for every value of the leaves, with Q low and high
        def evaluate(values, q_value):
            memo = {}

            def value(net):
                if net == q_net:
                    return q_value
                if net in leaf_roots:
                    root, inverted = leaf_roots[net]
                    return (q_value if root == q_net else values[root]) ^ inverted
                if net in memo:
                    return memo[net]
                gate, out_pin = driver[net]
                gate_master, gate_pins = instances[gate]
                inputs = {pin: value(nets[0]) for pin, nets in gate_pins.items() if pin != out_pin}
                memo[net] = eval(functions[(gate_master, out_pin)], {}, inputs)
                return memo[net]
            return value(d_net)

        hold = []
        loads = []
        plain = True
        for bits in itertools.product((0, 1), repeat=len(variables)):
            values = dict(zip(variables, bits))
            low = evaluate(values, 0)
            high = evaluate(values, 1)
            if low == 0 and high == 1:
                hold.append(bits)
            elif low == high:
                loads.append((bits, low))
            else:
                plain = False
                break
        if not plain or not hold or not loads:
            skipped["Q in the cone, but no hold select"] += 1
            continue

        # Leaves that the hold condition depends on
        hold_set = set(hold)
        support = []
        for index in range(len(variables)):
            for bits in itertools.product((0, 1), repeat=len(variables)):
                flipped = bits[:index] + (1 - bits[index],) + bits[index + 1:]
                if (bits in hold_set) != (flipped in hold_set):
                    support.append(index)
                    break
        table = tuple(sorted({tuple(bits[index] for index in support) for bits in hold}))
        key = (tuple(variables[index] for index in support), table)

        # Data that a gated flop would still need: a leaf, its complement, or logic
        load_leaf = "logic"
        for index in range(len(variables)):
            if all(value == bits[index] for bits, value in loads):
                load_leaf = "leaf"
            elif all(value == 1 - bits[index] for bits, value in loads) and load_leaf != "leaf":
                load_leaf = "inverted leaf"
        # Count only the gates whose output feeds nothing but this flop's cone
        area = 0.0
        for gate in path_gates:
            gate_master, gate_pins = instances[gate]
            out_net = next(nets[0] for pin, nets in gate_pins.items() if (gate_master, pin) in functions)
            if fanout[out_net] == 1:
                area += macros[gate_master]["area"]
        left = {"leaf": 0.0, "inverted leaf": macros["sg13g2_inv_1"]["area"],
                "logic": macros["sg13g2_and2_1"]["area"]}[load_leaf]
        found.append((flop, key, area, max(area - left, 0.0), load_leaf))

    groups = defaultdict(list)
    for entry in found:
        groups[entry[1]].append(entry)
    named = Counter(unit_of(flop) or "(top)" for flop in flops if "$_DFFE_" in flop or "$_SDFFE_" in flop
                    or "$_DFFSRE_" in flop)

    lines += ["", "Enabled registers", "=================", "",
              f"{len(flops)} flops in the synthesized netlist; {len(found)} hold their own Q through a select "
              f"on a cone of at most three gates; {len(groups)} distinct hold conditions.",
              "Flops left out: " + ", ".join(f"{reason} {count}" for reason, count in skipped.most_common()), "",
              f"{'Unit':20} {'Bits':>5} {'Hold logic um2':>15} {'Removed um2':>12} {'Net um2':>9}  Hold when"]
    unit_totals = defaultdict(Counter)
    big = sorted((group for group in groups.values() if len(group) >= 8), key=lambda group: -len(group))
    for group in big:
        units = Counter(unit_of(entry[0]) or "(top)" for entry in group)
        unit = units.most_common(1)[0][0]
        logic = sum(entry[2] for entry in group)
        removed = sum(entry[3] for entry in group)
        nets, table = group[0][1]
        condition = " or ".join(
            " & ".join(f"{net}={bit}" for net, bit in zip(nets, row)) for row in table) if nets else "always"
        lines.append(f"{unit:20} {len(group):5d} {logic:15.1f} {removed:12.1f} {removed - CLOCK_GATE_AREA:9.1f}  "
                     f"{condition[:120]}")
        unit_totals[unit]["groups"] += 1
        unit_totals[unit]["bits"] += len(group)
        unit_totals[unit]["logic"] += logic
        unit_totals[unit]["removed"] += removed
        unit_totals[unit]["net"] += removed - CLOCK_GATE_AREA
        unit_totals[unit]["logic data"] += sum(entry[4] == "logic" for entry in group)
    lines += ["", f"Groups of 8 or more bits, by unit; a clock gate is {CLOCK_GATE_AREA} um2 a group.", "",
              f"{'Unit':20} {'Groups':>7} {'Bits':>6} {'Hold logic um2':>15} {'Removed um2':>12} {'Net um2':>9} "
              f"{'Data needs gate':>16} {'DFFE names':>11}"]
    for unit, totals in sorted(unit_totals.items(), key=lambda item: -item[1]["net"]):
        lines.append(f"{unit:20} {totals['groups']:7d} {totals['bits']:6d} {totals['logic']:15.1f} "
                     f"{totals['removed']:12.1f} {totals['net']:9.1f} {totals['logic data']:16d} {named[unit]:11d}")
    total = Counter()
    for totals in unit_totals.values():
        total.update(totals)
    lines.append(f"{'all':20} {total['groups']:7d} {total['bits']:6d} {total['logic']:15.1f} "
                 f"{total['removed']:12.1f} {total['net']:9.1f} {total['logic data']:16d} {sum(named.values()):11d}")
    say(f"{len(found)} enabled registers, {len(big)} groups of 8 or more")


def main():
    parser = argparse.ArgumentParser(description="Causes of the cells that layout adds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", action="store_true", help="the level holds lane instances")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        block_pins = read_block_pins(args.lef, macros)
        synthesized = {name for master, name in next(iter(read_netlist(args.synth).values()))}
        design = read_layout(args.def_file)
        kinds = component_kinds(macros, synthesized, design, args.scan_enable, args.def_file)
        graph = Graph(design, macros, kinds, block_pins)
        lines = [f"Causes of the cells that layout adds: {args.def_file}", f"Synthesized netlist: {args.synth}"]
        tie_report(graph, lines)
        hold_report(graph, args.top, lines)
        fanout_report(graph, lines)
        antenna_report(graph, args.top, lines)
        enable_report(args.synth, args.liberty, macros, lines)
    except InputError as error:
        print(f"FAIL layout_causes: {error}", flush=True)
        return 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
