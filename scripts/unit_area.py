#!/usr/bin/env python3
"""Cell count and area by unit of a flat gate-level netlist.

A register, clock gate or macro belongs to the unit that its name starts with. A gate without a unit in its name
belongs to the units of the registers, macros and output ports that its outputs reach through other such gates;
where they are several, its area is shared out equally among them and it is also counted as between units. A
register group can be reported on its own with --group NAME=PATTERN, a regular expression on register names.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
BIT = re.compile(r"\\\S+|[^\s,{}]+")


class NetlistError(Exception):
    pass


# Read each cell's size and output pins from the LEF files
def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]) * float(words[3]), False)
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        sizes[macro] = (sizes.get(macro, (0.0, True))[0], True)
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise NetlistError("no cell sizes in the LEF files")
    return sizes, outputs


# Read the top module's output ports and every instance with the nets on each pin
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise NetlistError("%s holds %d modules; a flat netlist has one" % (path, len(modules)))
    output_ports = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            output_ports.add(name.strip())
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "endmodule", "inout"):
            if match and match.group(1) == "assign":
                raise NetlistError("assign statements are not read: %s" % statement.strip()[:60])
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, nets in CONNECTION.findall(statement):
            connections[pin] = BIT.findall(nets)
        instances[name] = (master, connections)
    if not instances:
        raise NetlistError("no instances in %s" % path)
    return instances, output_ports


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN",
                        help="register group to count apart: flops whose name matches PATTERN")
    parser.add_argument("--indexed", action="store_true", help="join u_name_0, u_name_1 ... into u_name_*")
    arguments = parser.parse_args()

    try:
        print("unit_area: reading %s" % arguments.netlist, file=sys.stderr, flush=True)
        sizes, outputs = read_lef(arguments.lef)
        instances, output_ports = read_netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print("unit_area: FAIL %s" % error, file=sys.stderr)
        return 1
    missing = sorted({master for master, _ in instances.values() if master not in sizes})
    if missing:
        print("unit_area: FAIL no size for %s" % ", ".join(missing[:5]), file=sys.stderr)
        return 1

    # Sinks of every net, and each instance's output nets
    sinks = collections.defaultdict(list)
    driven = {}
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            if pin in outputs[master]:
                driven.setdefault(name, []).extend(nets)
            else:
                for net in nets:
                    sinks[net].append(name)
    print("unit_area: %d instances, %d nets with sinks" % (len(instances), len(sinks)), file=sys.stderr, flush=True)

    # Units that each unnamed gate's outputs reach, by a walk in reverse order of depth
    reached = {}

    def reach(start):
        stack = [start]
        visiting = set()
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            followers = [sink for net in driven.get(name, []) for sink in sinks.get(net, [])]
            if name not in visiting:
                visiting.add(name)
                later = [sink for sink in followers if unit_of(sink) is None and sink not in reached
                         and sink not in visiting]
                if later:
                    stack.extend(later)
                    continue
            units = set()
            for net in driven.get(name, []):
                if net in output_ports or net.split("[")[0] in output_ports:
                    units.add("ports")
            for sink in followers:
                unit = unit_of(sink)
                units |= {unit} if unit is not None else reached.get(sink, set())
            reached[name] = units
            stack.pop()

    for name in instances:
        if unit_of(name) is None:
            reach(name)

    def label(unit):
        return re.sub(r"_\d+$", "_*", unit) if arguments.indexed else unit

    # Sum each unit's registers, clock gates, macros and gates
    rows = collections.defaultdict(lambda: collections.Counter())
    shared_count = 0
    shared_area = 0.0
    unreached = 0
    for name, (master, _) in instances.items():
        area, block = sizes[master]
        unit = unit_of(name)
        if unit is not None:
            row = rows[label(unit)]
            if block:
                row["macros"] += 1
            elif SEQUENTIAL.match(master):
                kind = "gates" if master.startswith("ICG") else "flops"
                row[kind] += 1
                row[kind + "_area"] += area
            else:
                row["logic"] += 1
                row["logic_area"] += area
            continue
        units = reached[name] or {"unreached"}
        if units == {"unreached"}:
            unreached += 1
        if len(units) > 1:
            shared_count += 1
            shared_area += area
        for unit in units:
            row = rows[label(unit)]
            row["logic"] += 1.0 / len(units)
            row["logic_area"] += area / len(units)

    # Register groups
    groups = []
    for group in arguments.group:
        group_name, _, pattern = group.partition("=")
        expression = re.compile(pattern)
        flops = [name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)
                 and not master.startswith("ICG") and expression.search(name)]
        groups.append((group_name, len(flops), sum(sizes[instances[name][0]][0] for name in flops)))

    print("%-24s %7s %10s %6s %10s %9s %10s %11s" % ("unit", "flops", "flop um2", "gates", "logic", "logic um2",
                                                     "cells", "cell um2"))
    total = collections.Counter()
    for unit in sorted(rows):
        row = rows[unit]
        cells = row["flops"] + row["gates"] + row["logic"]
        area = row["flops_area"] + row["gates_area"] + row["logic_area"]
        print("%-24s %7d %10.1f %6d %10.0f %9.1f %10.0f %11.1f" % (unit, row["flops"], row["flops_area"], row["gates"],
                                                                    row["logic"], row["logic_area"], cells, area))
        total.update(row)
    cells = total["flops"] + total["gates"] + total["logic"]
    area = total["flops_area"] + total["gates_area"] + total["logic_area"]
    print("%-24s %7d %10.1f %6d %10.0f %9.1f %10.0f %11.1f" % ("total", total["flops"], total["flops_area"],
                                                                total["gates"], total["logic"], total["logic_area"],
                                                                cells, area))
    print("between units: %d gates, %.1f um2, shared out equally among the units they reach" % (shared_count, shared_area))
    if unreached:
        print("unreached: %d gates reach no register, macro or output port" % unreached)
    for group_name, count, area in groups:
        print("group %s: %d flops, %.1f um2" % (group_name, count, area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
