#!/usr/bin/env python3
# Report of a stepping ECO round

import argparse
import json
import sys
from pathlib import Path

import layout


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
