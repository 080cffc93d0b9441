#!/usr/bin/env python3
# Edit selection of a stepping ECO round

import argparse
import math
import sys
from dataclasses import dataclass, field

import layout

# Preference of the edit kinds: threshold swaps first, since they keep footprint, pins and wires
PASSES = (
    ("swap to LVT", {"vt_lvt"}),
    ("swap to SLVT", {"vt_lvt", "vt_slvt"}),
    ("resize in place", {"vt_lvt", "vt_slvt", "size_in_place"}),
    ("resize and move", {"vt_lvt", "vt_slvt", "size_in_place", "size_moved"}),
)
# Least setup gain worth an edit, in ps
SMALLEST_GAIN = 0.5
# Hold slack kept back for the other edits that a hold path may pass, in ps
HOLD_RESERVE = 5.0
# Hold change too small to count, in ps, so that an edit beside a path that is already short is not refused
HOLD_NOISE = 0.05
RECOVERY_HEADER = "instance master target fanout depth setup hold driver_hold".split()


@dataclass
class Limits:
    setup_margin: float
    hold_margin: float
    budget: int
    used: int
    cells: int
    slvt: int
    slvt_cap: float


@dataclass
class Option:
    instance: str
    master: str
    target: str
    kind: str
    gain: float
    moves: int
    side_ok: bool
    hold_before: float
    hold_after: float


@dataclass
class Choice:
    changes: list = field(default_factory=list)
    log: list = field(default_factory=list)
    status: str = ""


def number(text):
    return float("inf") if text == "inf" else float(text)


def classify(row, setup_margin):
    """An alternative master of the analysis as an option of the selection."""
    width, target_width = int(row["width"]), int(row["option_width"])
    target_flavour = layout.flavour(row["option"])
    if row["kind"] == "vt":
        kind = "vt_slvt" if target_flavour == "SL" else "vt_lvt"
        moves = 0
    else:
        fits = target_width - width <= int(row["free_right"])
        kind = "size_in_place" if fits else "size_moved"
        moves = 0 if fits else 1
    side_before, side_after = number(row["side_before"]), number(row["side_after"])
    gain = number(row["setup_after"]) - number(row["setup_before"])
    return Option(
        instance=row["instance"], master=row["master"], target=row["option"], kind=kind,
        gain=gain if math.isfinite(gain) else 0.0, moves=moves,
        side_ok=side_after >= min(side_before, setup_margin) - SMALLEST_GAIN,
        hold_before=number(row["hold_before"]), hold_after=number(row["hold_after"]))


def select(endpoints, stages, options, buffers, limits):
    """Choose edits until every endpoint has the setup margin, within the budget and the SLVT cap."""
    choice = Choice()
    by_cell = {}
    for row in options:
        option = classify(row, limits.setup_margin)
        by_cell.setdefault(option.instance, []).append(option)
    path_cells = {}
    for row in stages:
        path_cells.setdefault(row["path"], []).append(row["instance"])
    setup_ends = [row for row in endpoints if row["check"] == "setup"]
    hold_ends = [row for row in endpoints if row["check"] == "hold"]

    chosen = {}
    spent = 0
    slvt = limits.slvt
    cells = limits.cells

    def estimate(row):
        cells_on_path = set(path_cells.get(row["path"], []))
        return number(row["slack"]) + sum(chosen[cell].gain for cell in cells_on_path if cell in chosen)

    def refusal(option, current):
        """Why an option may not be taken, or None."""
        if option.hold_after < min(option.hold_before - HOLD_NOISE, limits.hold_margin + HOLD_RESERVE):
            return f"hold through the cell would fall to {option.hold_after:.1f} ps"
        if not option.side_ok:
            return "a path through its driver would lose its margin"
        was_slvt = layout.flavour(current.target if current else option.master) == "SL"
        if layout.flavour(option.target) == "SL" and not was_slvt and slvt + 1 > limits.slvt_cap * cells:
            return f"over the SLVT cap ({slvt} of {cells} cells)"
        extra = option.moves - (current.moves if current else 0)
        if extra > 0 and limits.used + spent + extra > limits.budget:
            return f"over the budget ({limits.used + spent} of {limits.budget} added or moved)"
        return None

    for label, kinds in PASSES:
        for row in sorted(setup_ends, key=estimate):
            while estimate(row) < limits.setup_margin:
                best, refused = None, []
                for cell in path_cells.get(row["path"], []):
                    current = chosen.get(cell)
                    for option in by_cell.get(cell, []):
                        if option.kind not in kinds:
                            continue
                        improvement = option.gain - (current.gain if current else 0.0)
                        if improvement < SMALLEST_GAIN:
                            continue
                        reason = refusal(option, current)
                        if reason:
                            refused.append((improvement, option, reason))
                            continue
                        if best is None or improvement > best[0] or \
                                improvement == best[0] and option.target < best[1].target:
                            best = (improvement, option)
                if best is None:
                    for improvement, option, reason in sorted(refused, key=lambda item: -item[0])[:3]:
                        choice.log.append(f"refused {option.instance} {option.master} -> {option.target} "
                                          f"(+{improvement:.1f} ps for {row['endpoint']}): {reason}")
                    break
                option = best[1]
                current = chosen.get(option.instance)
                before_slvt = layout.flavour(current.target if current else option.master) == "SL"
                slvt += (layout.flavour(option.target) == "SL") - before_slvt
                spent += option.moves - (current.moves if current else 0)
                chosen[option.instance] = option
                choice.log.append(f"{label}: {option.instance} {option.master} -> {option.target}, "
                                  f"+{best[0]:.1f} ps for {row['endpoint']} (now {estimate(row):.1f} ps)")

    # Hold: a delay buffer in front of each endpoint under the hold margin
    buffer_options = {}
    for row in buffers:
        buffer_options.setdefault(row["endpoint"], []).append(row)
    added = []
    for row in hold_ends:
        fitting = [option for option in buffer_options.get(row["endpoint"], [])
                   if number(option["hold_after"]) >= limits.hold_margin
                   and number(option["setup_after"]) >= min(limits.setup_margin, number(option["setup_before"]))]
        if not fitting:
            choice.log.append(f"no delay buffer mends hold at {row['endpoint']} ({row['slack']} ps)")
            continue
        if limits.used + spent + 1 > limits.budget:
            choice.log.append(f"refused a delay buffer at {row['endpoint']}: over the budget "
                              f"({limits.used + spent} of {limits.budget} added or moved)")
            continue
        option = min(fitting, key=lambda item: number(item["hold_after"]))
        spent += 1
        cells += 1
        added.append(option)
        choice.log.append(f"delay buffer {option['buffer']} at {row['endpoint']}: hold {row['slack']} -> "
                          f"{option['hold_after']} ps, setup {option['setup_after']} ps")

    for option in sorted(chosen.values(), key=lambda item: item.instance):
        action = "swap" if option.kind.startswith("vt") else "resize"
        choice.changes.append([action, option.instance, option.master, option.target, "", ""])
    for option in added:
        choice.changes.append(["buffer", "", "", option["buffer"], option["endpoint"], option["location"]])

    short = [row for row in setup_ends if estimate(row) < limits.setup_margin]
    if not setup_ends and not hold_ends:
        choice.status = "met"
    elif not choice.changes:
        choice.status = "stuck"
    else:
        choice.status = "edits"
    choice.log.append(f"status: {choice.status}, {len(choice.changes)} edits, {len(short)} of {len(setup_ends)} "
                      f"setup paths still short of the margin by estimate, {len(hold_ends)} hold endpoints, "
                      f"{spent} added or moved, SLVT {slvt} of {cells} cells")
    return choice


def swap_delays(rows):
    """Largest setup slack that one LVT-to-RVT swap took from a timed cell of each master, in ps."""
    delays = {}
    for row in rows:
        before, after = number(row["setup_before"]), number(row["setup_after"])
        if math.isfinite(before) and math.isfinite(after):
            delays[row["master"]] = max(delays.get(row["master"], 0.0), before - after)
    return delays


def recovery_threshold(row, delays, floor):
    """Least setup slack through a cell for its swap to RVT, or None when no swap of its master was timed."""
    if row["master"] not in delays:
        return None
    return floor + int(row["depth"]) * delays[row["master"]]


def recovery_refusal(row, delays, floor, hold_margin):
    """Why an LVT cell may not go to RVT, or None."""
    if layout.flavour(row["master"]) != "L" or row["target"] != row["master"][:-1] + "R":
        return "not an LVT cell with its RVT twin"
    setup = number(row["setup"])
    if math.isfinite(setup):
        limit = recovery_threshold(row, delays, floor)
        if limit is None:
            return "no swap of its master was timed"
        if setup < limit:
            return "setup under its threshold"
    if number(row["hold"]) < hold_margin:
        return "hold under the margin"
    if number(row["driver_hold"]) < hold_margin + HOLD_RESERVE:
        return "hold through its drivers under the margin and reserve"
    return None


def recover(candidates, delays, floor, hold_margin):
    """LVT logic that goes to RVT for leakage, and the log of the pass."""
    changes, log, refused = [], [], {}
    for row in sorted(candidates, key=lambda item: item["instance"]):
        reason = recovery_refusal(row, delays, floor, hold_margin)
        if reason:
            refused[reason] = refused.get(reason, 0) + 1
            continue
        limit = recovery_threshold(row, delays, floor)
        changes.append(["swap", row["instance"], row["master"], row["target"], "", ""])
        log.append(f"recovery: {row['instance']} {row['master']} -> {row['target']}, setup {row['setup']} ps "
                   f"against {'no timed path' if limit is None else f'{limit:.1f} ps'}, hold {row['hold']} ps")
    for reason, count in sorted(refused.items()):
        log.append(f"recovery: {count} cells kept on LVT, {reason}")
    return changes, log


def recovery_problems(changes, candidates, delays, floor, hold_margin):
    """Recovery swaps that the rules of the pass forbid: an unlisted cell, or one under its threshold or margin."""
    rows = {row["instance"]: row for row in candidates}
    problems = []
    for action, instance, master, target, *_ in changes:
        row = rows.get(instance)
        if action != "swap" or row is None or (row["master"], row["target"]) != (master, target):
            problems.append(f"{instance}: {master} -> {target} is no listed LVT-to-RVT swap")
            continue
        reason = recovery_refusal(row, delays, floor, hold_margin)
        if reason:
            problems.append(f"{instance}: {reason}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="folder of the round's timing tables")
    parser.add_argument("--base-def", required=True, help="the frozen base layout")
    parser.add_argument("--input-def", required=True, help="the round's input layout")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="ps")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--next", required=True, help="the decision for the next round: go, or stop with a reason")
    parser.add_argument("--last-round", action="store_true", help="no round follows, so no leakage recovery")
    arguments = parser.parse_args()

    settings = layout.read_settings(*arguments.settings)
    print(f"selection: reading {arguments.base_def}")
    base = layout.read_components(arguments.base_def)
    current = base
    if arguments.input_def != arguments.base_def:
        print(f"selection: reading {arguments.input_def}")
        current = layout.read_components(arguments.input_def)
    so_far = layout.compare(base, current)
    cells, slvt = layout.count_cells(current)
    limits = Limits(
        setup_margin=arguments.setup_margin, hold_margin=float(settings["eco_hold_margin"]),
        budget=layout.budget(layout.base_instances(base), float(settings["eco_budget_share"])),
        used=len(so_far["added"]) + len(so_far["moved"]), cells=cells, slvt=slvt,
        slvt_cap=float(settings["slvt_share_cap"]))
    print(f"selection: budget {limits.budget} added or moved, {limits.used} used; SLVT {slvt} of {cells} cells, "
          f"cap {100 * limits.slvt_cap:.0f}%")

    timing = arguments.timing
    choice = select(layout.read_table(f"{timing}/endpoints.tsv"), layout.read_table(f"{timing}/stages.tsv"),
                    layout.read_table(f"{timing}/options.tsv"), layout.read_table(f"{timing}/buffers.tsv"), limits)

    # Recover leakage once, in a round that meets both margins and has a round after it to check the result
    candidates = layout.read_table(f"{timing}/recovery.tsv")
    delays = swap_delays(layout.read_table(f"{timing}/swap_delays.tsv"))
    summary = {row["key"]: row["value"] for row in layout.read_table(f"{timing}/summary.tsv")}
    recovered_before = [name for name in so_far["swapped"]
                        if layout.flavour(base[name].master) == "L" and layout.flavour(current[name].master) == "R"]
    if choice.status == "met" and recovered_before:
        choice.log.append(f"recovery: not run, {len(recovered_before)} cells went to RVT in an earlier round")
    elif choice.status == "met" and arguments.last_round:
        choice.log.append("recovery: not run, no round follows to check it")
    elif choice.status == "met":
        floor = max(limits.setup_margin, min(float(summary["setup_slow"]), float(summary["setup_fast"])))
        depth = int(summary["logic_depth"])
        choice.log.append(f"recovery: {len(candidates)} LVT logic cells, logic depth up to {depth} cells, "
                          f"threshold {floor:.1f} ps plus the depth through the cell times its master's swap delay")
        for master, delay in sorted(delays.items(), key=lambda item: -item[1]):
            choice.log.append(f"recovery: swap delay of {master} {delay:.1f} ps, "
                              f"threshold {floor + depth * delay:.1f} ps at the full depth")
        changes, log = recover(candidates, delays, floor, limits.hold_margin)
        problems = recovery_problems(changes, candidates, delays, floor, limits.hold_margin)
        if problems:
            raise SystemExit("selection: recovery broke its own rules: " + "; ".join(problems[:5]))
        choice.log.extend(log)
        if changes:
            choice.changes = changes
            choice.status = "recovered"
            choice.log.append(f"status: recovered, {len(changes)} edits, LVT to RVT in place, {len(candidates)} "
                              f"LVT logic cells listed, setup floor {floor:.1f} ps, SLVT {slvt} of {cells} cells")
    with open(arguments.changes, "w") as handle:
        handle.write("action\tinstance\tmaster\ttarget\tpin\tlocation\n")
        for change in choice.changes:
            handle.write("\t".join(change) + "\n")
    with open(arguments.log, "w") as handle:
        handle.write("\n".join(choice.log) + "\n")
    for line in choice.log[-30:]:
        print(f"selection: {line}")
    with open(arguments.next, "w") as handle:
        handle.write(("stop: " if choice.status in ("met", "stuck") else "") + choice.status + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
