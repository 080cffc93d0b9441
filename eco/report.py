#!/usr/bin/env python3
# Report of a stepping ECO round

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

import layout

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
LEAKAGE_UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*([munpf]?)W\"?")
UNIT_TO_PW = {"m": 1e9, "u": 1e6, "n": 1e3, "p": 1.0, "f": 1e-3, "": 1e12}


def signoff_figures(file):
    """Setup and hold slack in ps from a sign-off report, worst and by mode and corner."""
    figures = json.loads(Path(file).read_text())["figures"]
    found = {}
    for key, value in figures.items():
        if key.startswith(("setup_slack", "hold_slack")) and key.endswith("_ns"):
            found[key[:-3]] = 1000.0 * value
    for key in ("setup_slack", "hold_slack"):
        if key not in found:
            raise ValueError(f"{file}: no figure {key}_ns")
    return found


def read_leakage(files):
    """Leakage of each cell in pW: its cell figure, or else the mean of its state-dependent figures."""
    leakage = {}
    for file in files:
        opener = gzip.open if str(file).endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        unit = LEAKAGE_UNIT.search(text)
        if not unit:
            raise ValueError(f"{file}: no leakage_power_unit")
        scale = float(unit.group(1)) * UNIT_TO_PW[unit.group(2)]
        starts = list(CELL.finditer(text))
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if total:
                leakage[start.group(1)] = scale * float(total.group(1))
                continue
            states = {}
            for group in LEAKAGE_GROUP.finditer(body):
                value = re.search(r"\bvalue\s*:\s*\"?([-\d.eE+]+)", group.group(1))
                when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group.group(1))
                if value:
                    key = when.group(1) if when else ""
                    states[key] = states.get(key, 0.0) + float(value.group(1))
            if states:
                conditional = [value for key, value in states.items() if key] or list(states.values())
                leakage[start.group(1)] = scale * sum(conditional) / len(conditional)
    return leakage


def total_leakage(components, leakage):
    """Leakage of the standard cells of a layout in pW, and the instances whose master has no figure."""
    total, missing = 0.0, 0
    for component in components.values():
        if layout.physical(component.master):
            continue
        if component.master in leakage:
            total += leakage[component.master]
        else:
            missing += 1
    return total, missing


def recovered(before, after):
    """Instances that went from LVT to RVT between two layouts."""
    return sorted(name for name, now in after.items()
                  if name in before and layout.same_footprint_swap(before[name].master, now.master)
                  and layout.flavour(before[name].master) == "L" and layout.flavour(now.master) == "R")


def router_figures(file):
    return {row["key"]: row["value"] for row in layout.read_table(file)}


def share(count, total):
    return f"{100.0 * count / total:.3f}%"


def verdict(used, budget, slvt, cells, slvt_cap):
    """What breaks the specification's limits on an ECO: the budget of added and moved instances, the SLVT cap."""
    failures = []
    if used > budget:
        failures.append(f"{used} instances added or moved, over the budget of {budget}")
    if slvt > slvt_cap * cells:
        failures.append(f"SLVT share {share(slvt, cells)} over the cap of {100 * slvt_cap:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", required=True)
    parser.add_argument("--period", required=True, help="ps")
    parser.add_argument("--base-def", required=True, help="the frozen base layout")
    parser.add_argument("--input-def", required=True)
    parser.add_argument("--output-def", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report on the round's input")
    parser.add_argument("--before", required=True, help="the router's timing of the input")
    parser.add_argument("--after", help="the router's timing of the output; none when nothing was edited")
    parser.add_argument("--selection", required=True)
    parser.add_argument("--equivalence", choices=("proved", "unchanged"), required=True)
    parser.add_argument("--runtime", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the cells, for leakage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = layout.read_settings(*arguments.settings)
    budget_share = float(settings["eco_budget_share"])
    slvt_cap = float(settings["slvt_share_cap"])
    hold_margin = float(settings["eco_hold_margin"])

    print(f"report: reading {arguments.base_def}")
    base = layout.read_components(arguments.base_def)
    inputs = base if arguments.input_def == arguments.base_def else layout.read_components(arguments.input_def)
    print(f"report: reading {arguments.output_def}")
    output = inputs if arguments.output_def == arguments.input_def else layout.read_components(arguments.output_def)
    round_changes = layout.compare(inputs, output)
    total_changes = layout.compare(base, output)
    instances = layout.base_instances(base)
    budget = layout.budget(instances, budget_share)
    used = len(total_changes["added"]) + len(total_changes["moved"])
    cells, slvt = layout.count_cells(output)

    signoff = signoff_figures(arguments.signoff)
    before = router_figures(arguments.before)
    after = router_figures(arguments.after) if arguments.after else None
    status = [line for line in Path(arguments.selection).read_text().splitlines() if line.startswith("status:")]

    lines = [f"Stepping ECO round {arguments.round} at {arguments.period} ps", ""]
    lines.append(f"Selection: {status[-1][len('status: '):] if status else 'no status line'}")
    lines.append("")
    lines.append("Timing (ps)                    setup    hold")
    lines.append(f"  input, sign-off             {signoff['setup_slack']:7.1f} {signoff['hold_slack']:7.1f}")
    for corner in ("slow", "fast"):
        lines.append(f"  input, router {corner:5}         {float(before[f'setup_{corner}']):7.1f} "
                     f"{float(before[f'hold_{corner}']):7.1f}")
    if after:
        for corner in ("slow", "fast"):
            lines.append(f"  output, router {corner:5}        {float(after[f'setup_{corner}']):7.1f} "
                         f"{float(after[f'hold_{corner}']):7.1f}")
        lines.append(f"  output timed by {after['method']}, and by sign-off in the next run")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            key = f"hold_slack_{mode}_{corner}"
            if key in signoff:
                lines.append(f"  input hold, sign-off {mode} {corner}: {signoff[key]:.1f}")
    lines.append("")
    lines.append(f"{f'Instances ({instances} in the base)':30} {'this round':>12} {'share':>10} {'against the base':>18} "
                 f"{'share':>10}")
    for kind, label in (("added", "added"), ("moved", "moved"), ("resized", "resized"), ("swapped", "Vt-swapped"),
                        ("removed", "removed")):
        this_round, in_total = len(round_changes[kind]), len(total_changes[kind])
        lines.append(f"  {label:28} {this_round:12d} {share(this_round, instances):>10} {in_total:18d} "
                     f"{share(in_total, instances):>10}")
    recovered_round, recovered_total = len(recovered(inputs, output)), len(recovered(base, output))
    lines.append(f"  {'recovered (LVT to RVT)':28} {recovered_round:12d} {share(recovered_round, instances):>10} "
                 f"{recovered_total:18d} {share(recovered_total, instances):>10}")
    lines.append("")
    print("report: reading the leakage of the slow library")
    leakage = read_leakage(arguments.liberty)
    leakage_in, missing = total_leakage(inputs, leakage)
    leakage_out, _ = total_leakage(output, leakage)
    lines.append(f"Leakage estimate, slow library, standard cells: input {leakage_in / 1e6:.2f} uW, output "
                 f"{leakage_out / 1e6:.2f} uW ({leakage_out / 1e6 - leakage_in / 1e6:+.2f} uW, "
                 f"{100 * (leakage_out - leakage_in) / leakage_in:+.2f}%), {missing} instances without a figure")
    lines.append("")
    lines.append(f"Budget: {used} added or moved of {budget} ({share(used, instances)} of the base's "
                 f"{instances} instances, limit {100 * budget_share:.0f}%)")
    lines.append(f"SLVT: {slvt} of {cells} cells ({share(slvt, cells)}, cap {100 * slvt_cap:.0f}%)")
    lines.append(f"Equivalence with the frozen RTL: "
                 f"{'proved' if arguments.equivalence == 'proved' else 'netlist unchanged, nothing to prove'}")
    lines.append("")
    lines.append("Run time")
    lines.extend(f"  {line}" for line in Path(arguments.runtime).read_text().splitlines())

    failures = verdict(used, budget, slvt, cells, slvt_cap)
    if after:
        hold_before = min(float(before["hold_slow"]), float(before["hold_fast"]))
        hold_after = min(float(after["hold_slow"]), float(after["hold_fast"]))
        if hold_after < min(hold_margin, hold_before):
            failures.append(f"hold after the edits falls to {hold_after:.1f} ps, under {hold_margin} ps")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("round: " + ("FAIL" if failures else "PASS"))

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
