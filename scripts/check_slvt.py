#!/usr/bin/env python3
"""SLVT share check on a netlist."""
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.MULTILINE)


def fail(message):
    print(f"check_slvt: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-share", type=float, default=32.0, help="percent of the standard cells")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    print(f"check_slvt: reading {arguments.netlist}")

    counts = {"L": 0, "R": 0, "SL": 0}
    for match in CELL.finditer(text):
        if PHYSICAL_ONLY.match(match.group(1)):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        fail("no standard cell found")
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"check_slvt: SLVT share {share:.1f}% against at most {arguments.max_share:.1f}%")
    if share > arguments.max_share:
        fail(f"SLVT share {share:.1f}% is over {arguments.max_share:.1f}%")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
