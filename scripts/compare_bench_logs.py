#!/usr/bin/env python3
# Bench log comparison

import argparse
import os
import re
import sys

CHECK = re.compile(r"\] check (\S+): (.+)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
# The simulator's closing report and the source line of $finish move with every edit and every machine
SIMULATOR_LINE = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")
# Lines that count the whole run: its cycles, the closing summary and the sign-off probe's clock and reset
# figures. A run that gains checks makes them grow, so --added compares them by name and asks only that no
# count falls.
TALLIES = [
    ("cycles", re.compile(r"^FIGURE cycles (\d+)$")),
    ("summary", re.compile(r"^\[\s*[\d.]+ ns\] (\d+) frames checked on pcs_tx, (\d+) frames on pcs_rx, "
                         r"(\d+) stream beats checked, (\d+) credits$")),
    ("clock", re.compile(r"^SIGNOFF clock (\S+ [\d.]+) (\d+)$")),
    ("reset", re.compile(r"^SIGNOFF reset ([\d.]+) ([\d.]+)$")),
]


def read_log(path):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    body = [line for line in lines if not SIMULATOR_LINE.match(line)]
    checks = []
    figures = []
    verdicts = []
    for line in body:
        match = CHECK.search(line)
        if match and match.group(2) != "start":
            checks.append((match.group(1), match.group(2)))
        match = FIGURE.match(line)
        if match:
            figures.append((match.group(1), match.group(2)))
        match = VERDICT.match(line)
        if match:
            verdicts.append(match.group(1))
    return {"body": body, "checks": checks, "figures": figures, "verdict": verdicts[-1] if verdicts else None}


def run_logs(path):
    if os.path.isfile(path):
        return {os.path.basename(path): path}
    logs = {}
    for name in sorted(os.listdir(path)):
        if name.startswith("run.") and name.endswith(".log"):
            logs[name[len("run."):-len(".log")]] = os.path.join(path, name)
    return logs


def describe_checks(log):
    verdict = log["verdict"] or "no verdict"
    return f"{verdict}, {len(log['checks'])} named" if log["checks"] else verdict


def tally(line):
    """Name and counts of a line that counts the whole run, or None."""
    for name, pattern in TALLIES:
        match = pattern.match(line)
        if match:
            groups = match.groups()
            if name == "clock":
                return f"clock {groups[0]}", [float(groups[1])]
            return name, [float(group) for group in groups]
    return None


def added_lines(before, after):
    """Checks that the after-log holds every line of the before-log in order, apart from the tallies.

    Returns the problems, the added lines and the tallies that grew."""
    problems = []
    before_tallies = {}
    after_tallies = {}
    plain_before = []
    plain_after = []
    for lines, tallies, plain in ((before, before_tallies, plain_before), (after, after_tallies, plain_after)):
        for line in lines:
            counted = tally(line)
            if counted:
                tallies.setdefault(counted[0], []).append((counted[1], line))
            else:
                plain.append(line)

    # Every plain line of the before-log, in order; the earliest match leaves the most room for the rest
    added = []
    position = 0
    for line in plain_before:
        found = position
        while found < len(plain_after) and plain_after[found] != line:
            found += 1
        if found == len(plain_after):
            problems.append(f"line missing or changed: '{line}'")
            break
        added += plain_after[position:found]
        position = found + 1
    added += plain_after[position:]

    grown = []
    for name in sorted(set(before_tallies) | set(after_tallies)):
        old = before_tallies.get(name, [])
        new = after_tallies.get(name, [])
        if len(old) != len(new):
            problems.append(f"{len(old)} '{name}' lines before, {len(new)} after")
            continue
        for (old_counts, old_line), (new_counts, new_line) in zip(old, new):
            if any(later < earlier for earlier, later in zip(old_counts, new_counts)):
                problems.append(f"a count fell: '{old_line}' against '{new_line}'")
            elif old_line != new_line:
                grown.append(f"'{old_line}' to '{new_line}'")
    return problems, added, grown


def first_difference(before, after):
    for number, (old, new) in enumerate(zip(before, after)):
        if old != new:
            return f"line {number + 1}: '{old}' against '{new}'"
    return f"{len(before)} lines against {len(after)}"


def main():
    parser = argparse.ArgumentParser(description="Compares the bench's run logs of two sign-off runs.")
    parser.add_argument("before", help="bench folder of the sign-off output, or one run log")
    parser.add_argument("after", help="bench folder of the sign-off output, or one run log")
    parser.add_argument("--label", default="", help="name of the configuration, for the table")
    parser.add_argument("--rst", help="append the table rows to this file")
    parser.add_argument("--added", action="store_true",
                        help="pass a run whose after-log holds every line of the before-log in order, whatever it "
                             "adds, and list the added lines; the lines that count the whole run may grow")
    arguments = parser.parse_args()

    before_logs = run_logs(arguments.before)
    after_logs = run_logs(arguments.after)
    if os.path.isfile(arguments.before) != os.path.isfile(arguments.after):
        print("FAIL: compare two folders or two logs")
        return 1
    if os.path.isfile(arguments.before):
        after_logs = {name: path for name, path in zip(before_logs, after_logs.values())}
    if not before_logs:
        print(f"FAIL: no run logs in {arguments.before}")
        return 1

    failed = 0
    rows = []
    for name in sorted(set(before_logs) | set(after_logs)):
        if name not in before_logs or name not in after_logs:
            print(f"run {name}: only {'after' if name in after_logs else 'before'}")
            rows.append((name, "missing", "missing", "", "", "no"))
            failed += 1
            continue
        before = read_log(before_logs[name])
        after = read_log(after_logs[name])
        problems = []
        if before["verdict"] is None or after["verdict"] is None:
            problems.append("a log has no verdict")
        if arguments.added and before["body"] != after["body"]:
            if before["verdict"] != after["verdict"]:
                problems.append("verdicts differ")
            missing, added, grown = added_lines(before["body"], after["body"])
            problems += missing
            outcome = f"{len(added)} lines added" if not problems else "no"
            print(f"run {name}: {'holds every line before, ' + outcome if not problems else '; '.join(problems)}")
            if not problems:
                for line in added:
                    print(f"  added: {line}")
                for line in grown:
                    print(f"  grown: {line}")
        else:
            if before["checks"] != after["checks"] or before["verdict"] != after["verdict"]:
                problems.append("checks differ")
            if before["figures"] != after["figures"]:
                problems.append("figures differ")
            if before["body"] != after["body"]:
                problems.append("log differs at " + first_difference(before["body"], after["body"]))
            outcome = "yes" if not problems else "no"
            print(f"run {name}: {'equal' if not problems else '; '.join(problems)}")
        failed += 0 if not problems else 1
        rows.append((name, describe_checks(before), describe_checks(after), str(len(before["figures"])),
                     str(len(after["figures"])), outcome))

    if arguments.rst:
        with open(arguments.rst, "a") as handle:
            for row in rows:
                cells = [f"{arguments.label} {row[0]}".strip()] + list(row[1:])
                handle.write("   * - " + "\n     - ".join(f"``{cells[0]}``" if k == 0 else cells[k]
                                                         for k in range(len(cells))) + "\n")
    print(f"{len(rows) - failed} of {len(rows)} runs {'hold every line before' if arguments.added else 'equal'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
