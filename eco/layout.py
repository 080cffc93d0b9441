# Layout tables of the ECO rounds

import math
import re
from dataclasses import dataclass
from pathlib import Path

MASTER = re.compile(r"^([A-Z0-9]+?)x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


@dataclass(frozen=True)
class Component:
    master: str
    x: int
    y: int
    orient: str


def read_components(def_file):
    """Map each component of a DEF to its master and place."""
    text = Path(def_file).read_text()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise ValueError(f"{def_file}: no COMPONENTS section")
    components = {}
    for entry in text[start.end():end].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = PLACEMENT.search(entry)
        if not found:
            raise ValueError(f"{def_file}: component {words[1]} is not placed")
        components[words[1]] = Component(words[2], int(found.group(2)), int(found.group(3)), found.group(4))
    if len(components) != int(start.group(1)):
        raise ValueError(f"{def_file}: {len(components)} components read, the header gives {start.group(1)}")
    return components


def physical(master):
    return master.startswith(PHYSICAL)


def flavour(master):
    """Threshold flavour of a standard cell (R, L or SL), or None."""
    found = FLAVOUR.search(master)
    return found.group(1) if found else None


def same_footprint_swap(old, new):
    """True if the two masters differ in threshold flavour alone."""
    old_match, new_match = MASTER.match(old), MASTER.match(new)
    return bool(old_match and new_match and old_match.group(1, 2) == new_match.group(1, 2)
                and old_match.group(3) != new_match.group(3))


def read_settings(*files):
    """The plain 'set NAME VALUE' lines of the flow's Tcl settings."""
    values = {}
    for file in files:
        for line in Path(file).read_text().splitlines():
            found = re.match(r"^set\s+(\w+)\s+([-\w.]+)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def budget(base_instances, share):
    return math.floor(share * base_instances)


def slvt_room(slvt, cells, cap):
    """How many more cells may become SLVT."""
    return math.floor(cap * cells) - slvt


def read_table(file):
    """Rows of a tab-separated table with a header line, as dictionaries."""
    lines = Path(file).read_text().splitlines()
    if not lines:
        raise ValueError(f"{file}: empty table")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{file}:{number}: {len(fields)} fields, the header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def compare(base, current):
    """Instances added, removed, moved, resized and swapped in flavour between two layouts, fill and taps aside."""
    changes = {"added": [], "removed": [], "moved": [], "resized": [], "swapped": []}
    for name, now in current.items():
        if physical(now.master):
            continue
        before = base.get(name)
        if before is None:
            changes["added"].append(name)
            continue
        if (before.x, before.y, before.orient) != (now.x, now.y, now.orient):
            changes["moved"].append(name)
        if before.master != now.master:
            kind = "swapped" if same_footprint_swap(before.master, now.master) else "resized"
            changes[kind].append(name)
    for name, before in base.items():
        if not physical(before.master) and name not in current:
            changes["removed"].append(name)
    return changes


def count_cells(components):
    """Standard cells besides fill and taps, and how many of them are SLVT."""
    cells = [component.master for component in components.values()
             if not physical(component.master) and flavour(component.master)]
    return len(cells), sum(1 for master in cells if flavour(master) == "SL")


def base_instances(components):
    """Instances of a layout that the budget counts: every one besides fill and taps."""
    return sum(1 for component in components.values() if not physical(component.master))
