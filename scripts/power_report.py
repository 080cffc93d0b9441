#!/usr/bin/env python3
"""Power breakdown of a sign-off run."""

import argparse
import json
import re
import sys
import textwrap
import time
import traceback
from collections import defaultdict, deque
from pathlib import Path
from types import SimpleNamespace

TOP_ROWS = 30
MATCH_LIMIT_PCT = 0.5
ERRORS_SHOWN = 10

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw")
INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)(?:x\d|xp\d|_ASAP7)")
FILL_FAMILIES = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_FAMILIES = re.compile(r"^(SDF|DFF)")
BUFFER_FAMILIES = re.compile(r"^(BUF|INV|CKINVDC|HB\d)$")
LOGIC_FAMILIES = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|AO\d+|OA\d+|AOI\d+|OAI\d+|XOR\d|XNOR\d|MAJI?|FA|HA|"
                            r"TIEHI|TIELO|BUF|INV|CKINVDC|HB\d)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clock_|clkload|clkinv|clknet|cts_)")
HOLD_NAMES = re.compile(r"^hold")
REPAIR_NAMES = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_)")
SPARE_NAMES = re.compile(r"^spare_")

CLASSES = ("clock tree", "clock gates", "flops", "hold cells", "repair buffers", "spare cells", "other logic",
           "macros", "fill and taps")
CLASS_GROUP = {"clock tree": "clock", "clock gates": "clock", "flops": "sequential", "macros": "macro"}

SET_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
TCL_ESCAPE = re.compile(r"\\(.)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
BIT_INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def progress(message):
    print(f"power_report: {message}", file=sys.stderr, flush=True)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Readers

def read_figures(folder, errors):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return None
    except json.JSONDecodeError as error:
        errors.append(f"{path} is not JSON: {error}")
        return None
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        errors.append(f"{path} has no power figures ({', '.join(missing)} missing)")
        return None
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(folder, errors):
    path = folder / "power" / "instances.tsv"
    try:
        handle = open(path)
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return None
    instances = {}
    bad_lines = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCES_HEADER:
            errors.append(f"{path} line 1 is not the header {' '.join(INSTANCES_HEADER)}")
            return None
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1] or fields[0] in instances:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                bad_lines.append(number)
    for number in bad_lines[:ERRORS_SHOWN]:
        errors.append(f"{path} line {number} cannot be parsed")
    if len(bad_lines) > ERRORS_SHOWN:
        errors.append(f"{path} has {len(bad_lines)} lines that cannot be parsed")
    if not instances:
        errors.append(f"{path} lists no instance")
    return instances


def read_activity(folder, errors):
    path = folder / "activity" / "activity.tcl"
    try:
        handle = open(path)
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return None
    activity = {}
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = SET_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                errors.append(f"{path} line {number} cannot be parsed")
                return None
    return activity


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.drivers = {}
        self.aliases = {}

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        if net in self.inputs:
            return ("port", net)
        return self.drivers.get(net)


def is_output(cell, pin):
    if STANDARD_CELL.search(cell):
        return pin in OUTPUT_PINS
    return pin.lower().endswith("out")


def read_netlist(path, errors):
    try:
        text = Path(path).read_text()
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return None
    tokens = [token[1:] if token.startswith("\\") else token
              for token in TOKEN.findall(COMMENTS.sub(" ", text))]
    netlist = Netlist()
    widths = {}
    modules = 0
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "the end"
            raise InputError(f"{path}: expected '{value}', found '{found}'")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: unexpected end")
        position += 1
        return tokens[position - 1]

    def bits():
        if tokens[position] == "{":
            take()
            result = bits()
            while tokens[position] == ",":
                take()
                result += bits()
            expect("}")
            return result
        name = take()
        if "'" in name:
            return [name]
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    try:
        while position < len(tokens):
            keyword = take()
            if keyword == "module":
                modules += 1
                while take() != ";":
                    pass
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    span = (high, int(take()))
                    expect("]")
                while True:
                    name = take()
                    if span:
                        widths[name] = span
                    if keyword == "input":
                        netlist.inputs.update(bits_of(name, span))
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = bits()
                expect("=")
                right = bits()
                expect(";")
                if len(left) != len(right):
                    raise InputError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                netlist.aliases.update(zip(left, right))
            else:
                cell = keyword
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = take()
                if instance in netlist.cells:
                    raise InputError(f"{path}: instance {instance} appears twice")
                netlist.cells[instance] = cell
                connections = {}
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    nets = bits() if tokens[position] != ")" else []
                    expect(")")
                    connections[pin] = nets
                    if tokens[position] != ")":
                        expect(",")
                expect(")")
                expect(";")
                netlist.pins[instance] = connections
    except (InputError, IndexError, ValueError) as error:
        if not isinstance(error, InputError):
            error = f"{path}: syntax not understood near token {position}"
        errors.append(str(error))
        return None
    if modules != 1:
        errors.append(f"{path} holds {modules} modules, and only a flat netlist of one module can be read")
        return None

    # drivers of each net
    for instance, connections in netlist.pins.items():
        cell = netlist.cells[instance]
        for pin, nets in connections.items():
            if not is_output(cell, pin):
                continue
            for net in nets:
                if net in netlist.drivers:
                    errors.append(f"{path}: net {net} is driven by {netlist.drivers[net][0]} and {instance}")
                    return None
                netlist.drivers[net] = (instance, pin)
    return netlist


def bits_of(name, span):
    if not span:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Classification

def family(cell):
    match = FAMILY.match(cell)
    return match.group(1) if match else cell


def classify(name, cell, clock_buffers):
    if not STANDARD_CELL.search(cell):
        return "macros"
    kind = family(cell)
    if FILL_FAMILIES.match(kind):
        return "fill and taps"
    if SPARE_NAMES.match(name):
        return "spare cells"
    if kind.startswith("ICG"):
        return "clock gates"
    if FLOP_FAMILIES.match(kind):
        return "flops"
    if BUFFER_FAMILIES.match(kind) and (name in clock_buffers or CLOCK_TREE_NAMES.match(name)):
        return "clock tree"
    if not LOGIC_FAMILIES.match(kind):
        return None
    if kind.startswith("HB") or HOLD_NAMES.match(name):
        return "hold cells"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    return "other logic"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def register_group(name):
    group = BIT_INDEX.sub("", name.split("$", 1)[0])
    return group[:-4] if group.endswith("_reg") else group


# Clock tracing

class ClockTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.buffers = set()

    def trace(self, net):
        """Nearest clock gate and root port behind a clock net."""
        path = []
        result = None
        while result is None:
            if net in self.memo:
                result = self.memo[net]
                break
            path.append(net)
            if len(path) > 1000:
                raise InputError(f"the clock path through {net} loops")
            driver = self.netlist.driver(net)
            if driver is None:
                raise InputError(f"net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                result = (None, pin)
                break
            cell = self.netlist.cells[instance]
            kind = family(cell)
            connections = self.netlist.pins[instance]
            if kind.startswith("ICG"):
                clock = connections.get("CLK")
                if not clock:
                    raise InputError(f"clock gate {instance} has no CLK")
                result = (instance, self.trace(clock[0])[1])
                break
            inputs = [nets for other, nets in connections.items() if not is_output(cell, other) and nets]
            if not BUFFER_FAMILIES.match(kind) or len(inputs) != 1:
                raise InputError(f"net {net} is driven by {cell} {instance}.{pin}, not a buffer, inverter or gate")
            self.buffers.add(instance)
            net = inputs[0][0]
        for step in path:
            self.memo[step] = result
        return result


# Analysis

def analyse(folder, netlist_path, core_clock):
    folder = Path(folder)
    errors = []
    if not folder.is_dir():
        raise InputError(f"sign-off folder {folder} is missing")

    progress(f"reading {folder}/report.json")
    figures = read_figures(folder, errors)
    progress(f"reading {folder}/power/instances.tsv")
    instances = read_instances(folder, errors)
    progress(f"reading {folder}/activity/activity.tcl")
    activity = read_activity(folder, errors)
    progress(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path, errors)
    if instances is None or activity is None or netlist is None:
        raise InputError(*errors)
    progress(f"{len(instances)} instances, {len(activity)} activity entries, {len(netlist.cells)} netlist instances")

    # netlist against instances.tsv
    for name, cell in netlist.cells.items():
        if name not in instances:
            errors.append(f"netlist instance {name} is not in instances.tsv")
        elif instances[name][0] != cell:
            errors.append(f"{name} is {cell} in the netlist and {instances[name][0]} in instances.tsv")
        if len(errors) > ERRORS_SHOWN:
            raise InputError(*errors, "the netlist does not belong to this sign-off folder")
    for name, (cell, *_) in instances.items():
        if name not in netlist.cells and not FILL_FAMILIES.match(family(cell)):
            errors.append(f"instance {name} ({cell}) is not in the netlist")
        if len(errors) > ERRORS_SHOWN:
            raise InputError(*errors, "the netlist does not belong to this sign-off folder")

    # clock of every register and macro
    progress("tracing clocks")
    tracer = ClockTracer(netlist)
    clocked = {}
    clock_errors = []
    sequential = [name for name, cell in netlist.cells.items()
                  if STANDARD_CELL.search(cell) and FLOP_FAMILIES.match(family(cell))]
    for name in sequential:
        clock = netlist.pins[name].get("CLK")
        try:
            if not clock:
                raise InputError("it is not connected")
            clocked[name] = tracer.trace(clock[0])
        except InputError as error:
            clock_errors.append(f"cannot trace the CLK of {name}: {error}")
    macro_clocks = defaultdict(list)
    gates = [name for name, cell in netlist.cells.items() if STANDARD_CELL.search(cell) and cell.startswith("ICG")]
    gate_roots = {}
    for name in gates:
        try:
            gate_roots[name] = tracer.trace(netlist.pins[name]["CLK"][0])[1]
        except (InputError, KeyError, IndexError) as error:
            clock_errors.append(f"cannot trace the CLK of clock gate {name}: {error}")
    for name, cell in netlist.cells.items():
        if STANDARD_CELL.search(cell):
            continue
        for pin, nets in netlist.pins[name].items():
            if "clk" in pin.lower() and nets:
                try:
                    macro_clocks[name].append((pin, tracer.trace(nets[0])))
                except InputError as error:
                    clock_errors.append(f"cannot trace the clock pin {pin} of macro {name}: {error}")
    errors += clock_errors[:ERRORS_SHOWN]
    if len(clock_errors) > ERRORS_SHOWN:
        errors.append(f"{len(clock_errors)} clock pins cannot be traced")

    # class of every instance
    classes = {}
    unclassified = []
    for name, (cell, *_) in instances.items():
        kind = classify(name, cell, tracer.buffers)
        if kind is None:
            unclassified.append(f"instance {name} ({cell}) has no class")
        classes[name] = kind
    errors += unclassified[:ERRORS_SHOWN]
    if len(unclassified) > ERRORS_SHOWN:
        errors.append(f"{len(unclassified)} instances have no class")

    # activity of every register clock
    missing = [name for name in sequential if f"{name}.CLK" not in activity]
    errors += [f"flop {name} has no activity on CLK" for name in missing[:ERRORS_SHOWN]]
    if len(missing) > ERRORS_SHOWN:
        errors.append(f"{len(missing)} flops have no activity on CLK")
    roots = {root for _, root in clocked.values()}
    for root in sorted(roots | {core_clock}):
        if root not in activity:
            errors.append(f"clock port {root} has no activity")
    for name in {gate for gate, _ in clocked.values() if gate}:
        if f"{name}.GCLK" not in activity:
            errors.append(f"clock gate {name} has no activity on GCLK")
    if errors:
        raise InputError(*errors)

    return SimpleNamespace(folder=folder, netlist_path=netlist_path, figures=figures, instances=instances,
                           classes=classes, activity=activity, core_clock=core_clock, clocked=clocked,
                           gate_roots=gate_roots, macro_clocks=macro_clocks, clock_buffers=tracer.buffers,
                           units=attribute_logic(netlist, classes))


def attribute_logic(netlist, classes):
    """Unit of each instance, with unprefixed logic given the unit of the nearest register input it feeds."""
    units = {name: unit_of(name) for name in classes}
    queue = deque()
    for name in sorted(netlist.cells):
        unit = units[name]
        if unit is None or classes[name] not in ("flops", "clock gates", "macros"):
            continue
        for pin, nets in netlist.pins[name].items():
            if pin in ("CLK", "SI", "SE") or "clk" in pin.lower() or is_output(netlist.cells[name], pin):
                continue
            queue.extend((net, unit) for net in nets)
    reached = set()
    while queue:
        net, unit = queue.popleft()
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port" or driver[0] in reached:
            continue
        instance = driver[0]
        if classes[instance] not in ("other logic", "hold cells", "repair buffers"):
            continue
        reached.add(instance)
        if units[instance] is None and classes[instance] == "other logic":
            units[instance] = unit
        cell = netlist.cells[instance]
        for pin, nets in netlist.pins[instance].items():
            if not is_output(cell, pin):
                queue.extend((other, unit) for other in nets)
    return units


# Report tables

def table(headers, rows, total=None, limit=None):
    shown = rows if limit is None or len(rows) <= limit else rows[:limit]
    lines = [headers] + shown + ([total] if total else [])
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(headers))]
    out = []
    for index, line in enumerate(lines):
        cells = [str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(line)]
        if total and index == len(lines) - 1:
            out.append("  ".join("-" * width for width in widths))
        out.append("  ".join(cells).rstrip())
        if index == 0:
            out.append("  ".join("-" * width for width in widths))
    if len(shown) < len(rows):
        out.append(f"({len(rows) - len(shown)} more rows, counted in the total)")
    return out


def prose(text):
    return textwrap.wrap(text, 110)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return "-" if value is None else f"{100.0 * value:.1f}%"


def class_totals(run):
    totals = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    for name, (cell, internal, switching, leakage, total) in run.instances.items():
        entry = totals[run.classes[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    return totals


def group_rows(figures):
    return [
        ("total", figures["power_mw"]),
        ("macros", figures["macro_power_mw"]),
        ("logic", figures["power_mw"] - figures["macro_power_mw"]),
        ("clock", figures["clock_power_mw"]),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("internal", figures["internal_power_mw"]),
        ("switching", figures["switching_power_mw"]),
        ("leakage", figures["leakage_power_mw"]),
    ]


def cross_check(run):
    """Instance sums against the report figures, as rows and a list of misses."""
    figures = run.figures
    sums = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in run.instances.items():
        kind = run.classes[name]
        group = CLASS_GROUP.get(kind, "combinational")
        if kind == "spare cells" and FLOP_FAMILIES.match(family(cell)):
            group = "sequential"
        sums[group] += total
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        if kind != "macros":
            sums["logic"] += total
    pairs = [
        ("logic", "power_mw - macro_power_mw", figures["power_mw"] - figures["macro_power_mw"]),
        ("clock", "clock_power_mw", figures["clock_power_mw"]),
        ("sequential", "sequential_power_mw", figures["sequential_power_mw"]),
        ("combinational", "combinational_power_mw", figures["combinational_power_mw"]),
        ("internal", "internal_power_mw", figures["internal_power_mw"]),
        ("switching", "switching_power_mw", figures["switching_power_mw"]),
        ("leakage", "leakage_power_mw", figures["leakage_power_mw"]),
    ]
    rows = []
    misses = []
    for group, figure, reported in pairs:
        summed = sums[group] * 1e3
        difference = percent(summed - reported, reported) if reported else (0.0 if summed == 0 else 100.0)
        verdict = "ok" if abs(difference) <= MATCH_LIMIT_PCT else "MISS"
        rows.append([f"{group} ({figure})", f"{reported:.3f}", f"{summed:.3f}", f"{difference:+.2f}%", verdict])
        if verdict != "ok":
            misses.append(f"{group}: instances sum to {summed:.3f} mW against {figure} {reported:.3f} mW "
                          f"({difference:+.2f}%, limit {MATCH_LIMIT_PCT}%)")
    return rows, misses


def macro_outside(run, totals):
    return run.figures["macro_power_mw"] - totals["macros"][4] * 1e3


def section_groups(run):
    lines = ["1. Power by group (report.json)", ""]
    lines += table(["group", "mW"], [[name, f"{value:.3f}"] for name, value in group_rows(run.figures)])
    return lines


def section_classes(run, totals):
    rows = sorted(([kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
                   for kind, entry in totals.items()), key=lambda row: -float(row[5]))
    summed = [sum(entry[index] for entry in totals.values()) for index in range(5)]
    total = ["total", summed[0], mw(summed[1]), mw(summed[2]), mw(summed[3]), mw(summed[4])]
    lines = ["2. Power by cell class (instances.tsv)", ""]
    lines += table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows, total)
    outside = macro_outside(run, totals)
    renamed = sum(1 for name in run.clock_buffers if not CLOCK_TREE_NAMES.match(name))
    lines.append("")
    lines += prose(f"Macro power outside instances.tsv (the per-macro figure of the configuration) is "
                   f"{outside:.3f} mW, so the run totals {summed[4] * 1e3 + outside:.3f} mW against power_mw "
                   f"{run.figures['power_mw']:.3f} mW.")
    lines += prose(f"Clock tree holds every buffer and inverter on a traced clock path ({len(run.clock_buffers)} "
                   f"cells), whatever its name. {renamed} of them are not named as clock-tree cells.")
    rows, misses = cross_check(run)
    lines += ["", "Cross-check of instance sums against report.json (limit 0.5%)", ""]
    lines += table(["group", "report mW", "instances mW", "difference", ""], rows)
    return lines, misses


def section_units(run):
    columns = {"flops": 0, "clock gates": 1, "other logic": 2}
    units = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    unprefixed = defaultdict(lambda: [0, 0.0])
    for name, (cell, *_, total) in run.instances.items():
        kind = run.classes[name]
        unit = run.units.get(name)
        if kind in columns and unit:
            entry = units[unit]
            entry[2 * columns[kind]] += 1
            entry[2 * columns[kind] + 1] += total
        elif kind not in ("macros", "fill and taps") and not unit_of(name):
            unprefixed[kind][0] += 1
            unprefixed[kind][1] += total
    rows = sorted(([unit, entry[0], mw(entry[1]), entry[2], mw(entry[3]), entry[4], mw(entry[5]),
                    mw(entry[1] + entry[3] + entry[5])] for unit, entry in units.items()),
                  key=lambda row: -float(row[7]))
    summed = [sum(entry[index] for entry in units.values()) for index in range(6)]
    total = ["total", summed[0], mw(summed[1]), summed[2], mw(summed[3]), summed[4], mw(summed[5]),
             mw(summed[1] + summed[3] + summed[5])]
    lines = ["3. Power by unit", ""]
    lines += table(["unit", "flops", "mW", "gates", "mW", "logic", "mW", "total mW"], rows, total)
    lines.append("")
    lines += prose("The synthesized logic carries no unit prefix. Each such cell is counted in the unit of the "
                   "nearest register, clock gate or macro input that it feeds (scan inputs left out).")
    rows = sorted(([kind, entry[0], mw(entry[1])] for kind, entry in unprefixed.items()),
                  key=lambda row: -float(row[2]))
    rows = [[("other logic, feeding no unit" if kind == "other logic" else kind), count, value]
            for kind, count, value in rows]
    lines += ["", "Cells without a unit", ""]
    lines += table(["class", "cells", "mW"], rows, ["total", sum(row[1] for row in rows),
                                                    mw(sum(entry[1] for entry in unprefixed.values()))])
    return lines


def flop_shares(run, flops):
    """Mean share of clocked edges that change the data, and the flops' power."""
    ratios = []
    power = 0.0
    for name in flops:
        power += run.instances[name][4]
        clock_rate = run.activity[f"{name}.CLK"][0]
        data = run.activity.get(f"{name}.QN")
        # Both clock edges count as toggles and a data change toggles QN once, so the share doubles the ratio.
        if clock_rate > 0 and data is not None:
            ratios.append(2.0 * data[0] / clock_rate)
    return (sum(ratios) / len(ratios) if ratios else None), power


def section_gates(run):
    core_rate = run.activity[run.core_clock][0]
    behind = defaultdict(list)
    for name, (gate, root) in run.clocked.items():
        if gate and run.classes[name] == "flops":
            behind[gate].append(name)
    rows = []
    others = []
    for gate, flops in behind.items():
        root = run.gate_roots[gate]
        clock_share = run.activity[f"{gate}.GCLK"][0] / run.activity[root][0]
        data_share, power = flop_shares(run, flops)
        row = [gate, len(flops), share(clock_share), share(data_share), mw(power), power]
        (rows if root == run.core_clock else others).append(row)
    rows.sort(key=lambda row: -row[5])
    flops_total = sum(row[1] for row in rows)
    power_total = sum(row[5] for row in rows)
    lines = [f"4. Register clock gates on {run.core_clock} ({core_rate:.5g} toggles/s)", ""]
    lines += prose("Clock share is the share of cycles in which GCLK runs (GCLK toggle rate over the clock port's). "
                   "Data share is the mean share of clocked edges that change QN over the flops (twice the QN toggle "
                   "rate over the CLK toggle rate, because CLK toggles on both edges).")
    lines.append("")
    lines += table(["clock gate", "flops", "clock share", "data share", "flops mW"],
                   [row[:5] for row in rows], ["total", flops_total, "", "", mw(power_total)], TOP_ROWS)

    macro_rows = []
    for macro, pins in run.macro_clocks.items():
        for pin, (gate, root) in pins:
            if gate:
                rate = run.activity.get(f"{gate}.GCLK", (0.0,))[0]
                macro_rows.append([gate, f"{macro}.{pin}", share(rate / run.activity[root][0]),
                                   f"{run.instances[gate][4] * 1e3:.4f}", run.instances[gate][4]])
    macro_rows.sort(key=lambda row: -row[4])
    lines += ["", "Macro clock gates", ""]
    lines += table(["clock gate", "drives", "clock share", "gate mW"], [row[:4] for row in macro_rows],
                   limit=TOP_ROWS)
    idle = sorted(set(run.gate_roots) - set(behind) - {row[0] for row in macro_rows})
    if idle:
        lines += ["", f"Clock gates driving no flop and no macro: {', '.join(idle)}"]
    return lines, others


def group_table(run, flops, rate):
    groups = defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    rows = []
    for group, members in groups.items():
        clock_share = sum(run.activity[f"{name}.CLK"][0] for name in members) / len(members) / rate
        data_share, power = flop_shares(run, members)
        rows.append([group, len(members), share(clock_share), share(data_share), mw(power), power])
    rows.sort(key=lambda row: -row[5])
    total = ["total", sum(row[1] for row in rows), "", "", mw(sum(row[5] for row in rows))]
    return table(["register group", "flops", "clock share", "data share", "mW"], [row[:5] for row in rows],
                 total, TOP_ROWS)


def section_ungated(run):
    flops = [name for name, (gate, root) in run.clocked.items()
             if gate is None and root == run.core_clock and run.classes[name] == "flops"]
    lines = [f"5. Ungated registers on {run.core_clock}", ""]
    lines += group_table(run, flops, run.activity[run.core_clock][0])
    return lines


def section_other_clocks(run, gate_rows):
    lines = []
    roots = sorted({root for _, root in run.clocked.values()} - {run.core_clock})
    for number, root in enumerate(roots):
        rate = run.activity[root][0]
        flops = [name for name, (gate, flop_root) in run.clocked.items()
                 if flop_root == root and gate is None and run.classes[name] == "flops"]
        lines += [f"6{'abcdefgh'[number] if len(roots) > 1 else ''}. Registers on {root} ({rate:.5g} toggles/s)", "",
                  "Ungated", ""]
        lines += group_table(run, flops, rate)
        rows = sorted((row for row in gate_rows if run.gate_roots[row[0]] == root), key=lambda row: -row[5])
        if rows:
            lines += ["", "Behind clock gates", ""]
            lines += table(["clock gate", "flops", "clock share", "data share", "flops mW"],
                           [row[:5] for row in rows],
                           ["total", sum(row[1] for row in rows), "", "", mw(sum(row[5] for row in rows))], TOP_ROWS)
        lines.append("")
    return lines


def report(run):
    totals = class_totals(run)
    lines = [f"Power report of {run.folder}", f"Netlist {run.netlist_path}", ""]
    lines += section_groups(run) + [""]
    class_lines, misses = section_classes(run, totals)
    lines += class_lines + [""]
    lines += section_units(run) + [""]
    gate_lines, other_gates = section_gates(run)
    lines += gate_lines + [""]
    lines += section_ungated(run) + [""]
    lines += section_other_clocks(run, other_gates)
    return lines, misses


def comparison(first, second):
    lines = [f"Power comparison", f"A: {first.folder} ({first.netlist_path})",
             f"B: {second.folder} ({second.netlist_path})", ""]
    rows = []
    for (name, before), (_, after) in zip(group_rows(first.figures), group_rows(second.figures)):
        rows.append([name, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}",
                     f"{percent(after - before, before):+.1f}%" if before else "-"])
    lines += ["1. Power by group (report.json)", ""]
    lines += table(["group", "A mW", "B mW", "change mW", "change"], rows)

    before_totals = class_totals(first)
    after_totals = class_totals(second)
    rows = []
    for kind in CLASSES:
        before = before_totals[kind]
        after = after_totals[kind]
        change = (after[4] - before[4]) * 1e3
        rows.append([kind, before[0], after[0], mw(before[4]), mw(after[4]), f"{change:+.3f}",
                     f"{percent(after[4] - before[4], before[4]):+.1f}%" if before[4] else "-", abs(change)])
    rows.sort(key=lambda row: -max(float(row[3]), float(row[4])))
    before = [sum(entry[index] for entry in before_totals.values()) for index in (0, 4)]
    after = [sum(entry[index] for entry in after_totals.values()) for index in (0, 4)]
    total = ["total", before[0], after[0], mw(before[1]), mw(after[1]), f"{(after[1] - before[1]) * 1e3:+.3f}",
             f"{percent(after[1] - before[1], before[1]):+.1f}%"]
    lines += ["", "2. Power by cell class (instances.tsv)", ""]
    lines += table(["class", "A cells", "B cells", "A mW", "B mW", "change mW", "change"],
                   [row[:7] for row in rows], total)
    outside = [macro_outside(run, totals) for run, totals in ((first, before_totals), (second, after_totals))]
    lines += ["", f"Macro power outside instances.tsv: A {outside[0]:.3f} mW, B {outside[1]:.3f} mW."]
    misses = []
    for label, run in (("A", first), ("B", second)):
        misses += [f"{label} {miss}" for miss in cross_check(run)[1]]
    lines.append("Instance sums of both runs are checked against their report.json as in the single report.")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="sign-off output folder, such as build/signoff/NAME")
    parser.add_argument("netlist", nargs="?", help="final netlist of the same revision")
    parser.add_argument("--compare", nargs=4, metavar=("A_FOLDER", "A_NETLIST", "B_FOLDER", "B_NETLIST"))
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--core-clock", default="core_clk")
    arguments = parser.parse_args()
    if bool(arguments.compare) == bool(arguments.folder and arguments.netlist):
        parser.error("give either FOLDER NETLIST or --compare A_FOLDER A_NETLIST B_FOLDER B_NETLIST")

    started = time.time()
    try:
        if arguments.compare:
            runs = [analyse(arguments.compare[index], arguments.compare[index + 1], arguments.core_clock)
                    for index in (0, 2)]
            lines, misses = comparison(*runs)
        else:
            run = analyse(arguments.folder, arguments.netlist, arguments.core_clock)
            lines, misses = report(run)
    except InputError as error:
        for message in error.args:
            print(f"power_report: FAIL {message}", flush=True)
        sys.exit(1)

    while lines and not lines[-1]:
        lines.pop()
    lines += [""] + [f"Cross-check FAIL: {miss}" for miss in misses]
    lines.append(f"Cross-check {'FAIL' if misses else 'PASS'}. Made by scripts/power_report.py in "
                 f"{time.time() - started:.0f} s.")
    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
        progress(f"wrote {arguments.report}")
    if misses:
        for miss in misses:
            print(f"power_report: FAIL {miss}")
        sys.exit(1)
    progress("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
