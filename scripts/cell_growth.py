#!/usr/bin/env python3
"""Cell growth report of a layout"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SKIPPED = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


class ReportError(Exception):
    pass


# Read the cell sizes from the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        raise ReportError("no cell sizes in the LEF files")
    return sizes


# Read the components and the connections of every net
def read_def(path):
    components = {}
    nets = {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"COMPONENTS \d+", stripped):
                section = "components"
                continue
            if re.match(r"NETS \d+", stripped):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", stripped)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                text += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*- (\S+)(.*)", text)
                    if match:
                        body = match.group(2).split("+")[0]
                        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                    text = ""
    if not components or not nets:
        raise ReportError(f"{path}: no components or no nets read")
    return components, nets


# Sort an instance into the step of the flow that made it
def category(name, master):
    if re.match(r"^(PHY_|TAP_)", name) or master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith("fake"):
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"^(clkbuf|clkload|clock_|cts)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold repair"
    if re.match(r"^(rebuffer|split|wire|max_|remap|clone|gate|load|resize)", name):
        return "setup, slew and capacitance repair"
    if re.match(r"^(input|output|scan_|test_mode)", name):
        return "port buffers"
    return "synthesized and scan"


def main():
    parser = argparse.ArgumentParser(description="count and area of a layout's cells by the step that made them")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        components, nets = read_def(arguments.def_file)
    except (OSError, ReportError) as error:
        print(f"cell_growth: {error}")
        return 2

    # Count and area by category
    counts = collections.Counter()
    areas = collections.Counter()
    for name, master in components.items():
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            print(f"cell_growth: no size for {master}")
            return 2
        kind = category(name, master)
        counts[kind] += 1
        areas[kind] += sizes[master]

    # Driver and loads of each net
    def is_output(instance, pin):
        master = components.get(instance, "")
        if master.startswith("fake"):
            return "out" in pin
        return pin in OUTPUT_PINS

    driver = {}
    loads = collections.defaultdict(list)
    output_net = {}
    output_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    port_nets = set()
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets.add(net)
            elif is_output(instance, pin):
                driver[net] = instance
                output_net[instance] = net
                output_nets[instance].append(net)
            else:
                loads[net].append((instance, pin))
                input_nets[instance].append(net)

    # Sort each hold cell by the endpoints that it delays, followed through the logic behind it, since the repair
    # may pad either side of a gate
    def is_hold(instance):
        return instance.startswith("hold")

    fixes = collections.Counter()
    fix_areas = collections.Counter()
    masters = collections.Counter()
    for instance, master in components.items():
        if not is_hold(instance):
            continue
        masters[master] += 1
        sinks = set()
        pending = [output_net.get(instance)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in port_nets and not loads[net]:
                sinks.add("output port")
            for load, pin in loads[net]:
                load_master = components.get(load, "")
                if pin == "SI":
                    sinks.add("shift link from Q to SI")
                elif load_master.startswith("fake"):
                    sinks.add("SRAM input")
                elif load.startswith("output"):
                    sinks.add("output port")
                elif SEQUENTIAL.match(load_master):
                    sinks.add("register to register")
                else:
                    pending.extend(output_nets[load])
        source = instance
        hops = 0
        while hops < 1000:
            upstream = input_nets.get(source, [None])[0]
            if upstream in driver and is_hold(driver[upstream]):
                source = driver[upstream]
                hops += 1
            else:
                break
        origin = driver.get(upstream)
        from_port = upstream in port_nets or (origin is not None and origin.startswith("input"))
        if from_port:
            kind = "input port"
        elif len(sinks) == 1:
            kind = sinks.pop()
        else:
            kind = "mixed: " + ", ".join(sorted(sinks))
        fixes[kind] += 1
        fix_areas[kind] += sizes[master]

    total = sum(counts.values())
    print(f"cell_growth: {arguments.def_file}")
    print(f"{'cells by step':45s} {'count':>8s} {'area um2':>10s}")
    for kind, count in counts.most_common():
        print(f"{kind:45s} {count:8d} {areas[kind]:10.1f}")
    print(f"{'all but fill':45s} {total:8d} {sum(areas.values()):10.1f}")
    print(f"{'hold cells by what they fix':45s} {'count':>8s} {'area um2':>10s}")
    for kind, count in fixes.most_common():
        print(f"{kind:45s} {count:8d} {fix_areas[kind]:10.1f}")
    print("hold cells by master: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
