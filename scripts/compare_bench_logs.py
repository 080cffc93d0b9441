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
        if before["checks"] != after["checks"] or before["verdict"] != after["verdict"]:
            problems.append("checks differ")
        if before["figures"] != after["figures"]:
            problems.append("figures differ")
        if before["body"] != after["body"]:
            problems.append("log differs at " + first_difference(before["body"], after["body"]))
        equal = not problems
        failed += 0 if equal else 1
        print(f"run {name}: {'equal' if equal else '; '.join(problems)}")
        rows.append((name, describe_checks(before), describe_checks(after), str(len(before["figures"])),
                     str(len(after["figures"])), "yes" if equal else "no"))

    if arguments.rst:
        with open(arguments.rst, "a") as handle:
            for row in rows:
                cells = [f"{arguments.label} {row[0]}".strip()] + list(row[1:])
                handle.write("   * - " + "\n     - ".join(f"``{cells[0]}``" if k == 0 else cells[k]
                                                         for k in range(len(cells))) + "\n")
    print(f"{len(rows) - failed} of {len(rows)} runs equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
