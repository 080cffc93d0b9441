#!/usr/bin/env python3
"""Core utilization check on a DEF: placed cells and macros over the core."""
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"check_utilization: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--target", type=float, default=54.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side of the target")
    arguments = parser.parse_args()

    text = read(arguments.def_file)
    print(f"check_utilization: reading {arguments.def_file}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))

    # Core: the extent of the rows, each one row height tall
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.MULTILINE)
    if not rows:
        fail("no ROW found")
    heights = sorted({int(row[1]) for row in rows})
    if len(heights) < 2:
        fail("fewer than two rows")
    row_height = heights[1] - heights[0]
    x0 = min(int(row[0]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows)
    y0 = heights[0]
    y1 = heights[-1] + row_height
    core = (x1 - x0) * (y1 - y0) / scale / scale
    if core <= 0:
        fail("empty core")

    # Placed components by master
    sizes = macro_sizes(arguments.lef)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail("no COMPONENTS section")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for master, status in re.findall(r"^\s*- \S+ (\S+).*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", section.group(1),
                                     re.MULTILINE):
        if PHYSICAL_ONLY.match(master):
            continue
        if status == "UNPLACED":
            fail(f"an instance of {master} is not placed")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if master.startswith("fake"):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
            cells += 1
    utilization = 100.0 * (cell_area + macro_area) / core
    print(f"check_utilization: core {core:.1f} um2, {cells} cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"check_utilization: utilization {utilization:.1f}% against {arguments.target:.1f}% "
          f"+/- {arguments.tolerance:.1f}")
    if abs(utilization - arguments.target) > arguments.tolerance:
        fail(f"utilization {utilization:.1f}% is off the target {arguments.target:.1f}% by more than "
             f"{arguments.tolerance:.1f} points")
    print("check_utilization: PASS")


if __name__ == "__main__":
    main()
