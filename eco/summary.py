#!/usr/bin/env python3
# Summary of the stepping ECO rounds

import argparse
import sys
from pathlib import Path

import layout
from report import read_leakage, recovered, signoff_figures, total_leakage, verdict


def selection_status(folder):
    file = folder / "selection.txt"
    if not file.exists():
        return ""
    lines = [line for line in file.read_text().splitlines() if line.startswith("status: ")]
    return lines[-1][len("status: "):] if lines else "no status line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", nargs="+", required=True, help="round folders in order, the closing one last")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="ps")
    parser.add_argument("--base-def", required=True, help="the frozen base layout")
    parser.add_argument("--final-def", required=True, help="the last round's layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the cells, for leakage")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    settings = layout.read_settings(*arguments.settings)
    hold_margin = float(settings["eco_hold_margin"])

    lines = ["Stepping ECO rounds", "", f"{'folder':10} {'input setup':>12} {'input hold':>11}  selection"]
    measured = None
    for name in arguments.rounds:
        folder = Path(name)
        if (folder / "signoff.done").read_text().startswith("carried"):
            lines.append(f"{folder.name:10} {'':>12} {'':>11}  not run, the round before stopped")
            continue
        figures = signoff_figures(folder / "signoff" / "report.json")
        measured = (folder.name, figures)
        lines.append(f"{folder.name:10} {figures['setup_slack']:12.1f} {figures['hold_slack']:11.1f}  "
                     f"{selection_status(folder) or 'measurement only'}")
    if measured is None:
        raise SystemExit("summary: no round was measured by sign-off")

    name, figures = measured
    lines.append("")
    lines.append(f"Final layout, as sign-off timed it in {name}: setup {figures['setup_slack']:.1f} ps, "
                 f"hold {figures['hold_slack']:.1f} ps")
    holds = {key: value for key, value in figures.items() if key.startswith("hold_slack_")}
    lines.extend(f"  {key[len('hold_slack_'):]}: hold {value:.1f} ps" for key, value in sorted(holds.items()))
    failures = []
    if figures["setup_slack"] < 0:
        failures.append(f"setup misses by {-figures['setup_slack']:.1f} ps")
    elif figures["setup_slack"] < arguments.setup_margin:
        lines.append(f"note: setup has less than the margin of {arguments.setup_margin} ps")
    for key, value in [("hold_slack", figures["hold_slack"])] + sorted(holds.items()):
        if value <= 0:
            failures.append(f"{key} is {value:.1f} ps")
    if 0 < figures["hold_slack"] < hold_margin:
        lines.append(f"note: hold has less than the margin of {hold_margin} ps")

    # Compare the final layout with the base: edits, limits and leakage
    print(f"summary: reading {arguments.base_def} and {arguments.final_def}")
    base = layout.read_components(arguments.base_def)
    final = layout.read_components(arguments.final_def)
    changes = layout.compare(base, final)
    instances = layout.base_instances(base)
    used = len(changes["added"]) + len(changes["moved"])
    budget = layout.budget(instances, float(settings["eco_budget_share"]))
    cells, slvt = layout.count_cells(final)
    back = recovered(base, final)
    lines.append("")
    lines.append(f"Against the base: {len(changes['swapped'])} Vt-swapped, of which {len(back)} recovered from LVT to "
                 f"RVT, {len(changes['resized'])} resized, {used} added or moved of {budget}, "
                 f"SLVT {slvt} of {cells} cells")
    leakage = read_leakage(arguments.liberty)
    leakage_base, missing = total_leakage(base, leakage)
    leakage_final, _ = total_leakage(final, leakage)
    lines.append(f"Leakage estimate, slow library, standard cells: base {leakage_base / 1e6:.2f} uW, final "
                 f"{leakage_final / 1e6:.2f} uW ({leakage_final / 1e6 - leakage_base / 1e6:+.2f} uW, "
                 f"{100 * (leakage_final - leakage_base) / leakage_base:+.2f}%), {missing} instances without a figure")
    failures += verdict(used, budget, slvt, cells, float(settings["slvt_share_cap"]))
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("stepping ECO: " + ("FAIL" if failures else "PASS"))
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
