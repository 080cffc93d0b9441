#!/usr/bin/env python3
# Self-test of the ECO selection and budget

import sys
import tempfile
from pathlib import Path

import layout
from report import read_leakage, recovered, total_leakage, verdict
from selection import RECOVERY_HEADER, Limits, recover, recovery_problems, select, swap_delays

HEADER = ("instance master option kind width option_width free_left free_right setup_before setup_after "
          "side_before side_after hold_before hold_after").split()
passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"selftest: pass {name}")
    else:
        failed += 1
        print(f"selftest: FAIL {name} {detail}")


def option(instance, master, target, kind, gain, width=6, target_width=6, free_right=0, hold_before=40.0,
           hold_after=40.0):
    values = [instance, master, target, kind, str(width), str(target_width), "0", str(free_right), "-10.0",
              str(-10.0 + gain), "20.0", "20.0", str(hold_before), str(hold_after)]
    return dict(zip(HEADER, values))


# One endpoint 10 ps short of zero, on a path through cell u_a
endpoints = [{"path": "1", "check": "setup", "endpoint": "u_end/D", "slack": "-10.0"}]
stages = [{"path": "1", "stage": "1", "instance": "u_a", "master": "OR3x1_ASAP7_75t_R", "output": "u_a/Y"}]
slvt_only = [option("u_a", "OR3x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_SL", "vt", 20.0)]
moving_resize = [option("u_a", "OR3x1_ASAP7_75t_R", "OR3x4_ASAP7_75t_R", "size", 20.0, target_width=9)]


def limits(used=0, budget=100, slvt=0, cells=1000):
    return Limits(setup_margin=5.0, hold_margin=2.0, budget=budget, used=used, cells=cells, slvt=slvt, slvt_cap=0.32)


print("selftest: selection against the SLVT cap")
choice = select(endpoints, stages, slvt_only, [], limits(slvt=320))
check("an SLVT swap at the cap is refused", not choice.changes, choice.changes)
check("the refusal names the cap", any("SLVT cap" in line for line in choice.log), choice.log)
choice = select(endpoints, stages, slvt_only, [], limits(slvt=319))
check("an SLVT swap under the cap is taken", [change[3] for change in choice.changes] == ["OR3x1_ASAP7_75t_SL"],
      choice.changes)

print("selftest: selection against the budget")
choice = select(endpoints, stages, moving_resize, [], limits(used=100))
check("a resize that moves a cell is refused with the budget spent", not choice.changes, choice.changes)
check("the refusal names the budget", any("over the budget" in line for line in choice.log), choice.log)
check("the round then stops", choice.status == "stuck", choice.status)
choice = select(endpoints, stages, moving_resize, [], limits(used=99))
check("the same resize is taken with one instance left", [change[0] for change in choice.changes] == ["resize"],
      choice.changes)
hold_end = [{"path": "2", "check": "hold", "endpoint": "u_hold/D", "slack": "-3.0"}]
buffers = [{"endpoint": "u_hold/D", "buffer": "BUFx2_ASAP7_75t_R", "setup_before": "80.0", "setup_after": "60.0",
            "hold_before": "-3.0", "hold_after": "9.0", "location": "1.0,2.0"}]
choice = select(hold_end, [], [], buffers, limits(used=100))
check("a delay buffer is refused with the budget spent", not choice.changes, choice.changes)

print("selftest: threshold swaps come first")
both = slvt_only + [option("u_a", "OR3x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_L", "vt", 16.0),
                    option("u_a", "OR3x1_ASAP7_75t_R", "OR3x2_ASAP7_75t_R", "size", 30.0, target_width=7,
                           free_right=4)]
choice = select(endpoints, stages, both, [], limits())
check("an LVT swap that meets the margin wins over SLVT and resizing",
      [change[3] for change in choice.changes] == ["OR3x1_ASAP7_75t_L"], choice.changes)
low_hold = [option("u_a", "OR3x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_L", "vt", 20.0, hold_after=3.0)]
choice = select(endpoints, stages, low_hold, [], limits())
check("a swap that leaves too little hold is refused", not choice.changes, choice.changes)
beside_short_hold = [option("u_a", "OR3x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_L", "vt", 20.0, hold_before=4.0,
                            hold_after=4.0)]
choice = select(endpoints, stages, beside_short_hold, [], limits())
check("a swap that leaves a short hold path as it was is taken", len(choice.changes) == 1, choice.changes)

print("selftest: leakage recovery against its threshold")


def candidate(instance, setup, depth=4, hold=30.0, driver_hold=30.0, master="INVx1_ASAP7_75t_L"):
    values = [instance, master, master[:-1] + "R", "2", str(depth), str(setup), str(hold), str(driver_hold)]
    return dict(zip(RECOVERY_HEADER, values))


# A floor of 30 ps and 20 ps per INVx1 swap give 110 ps at a depth of 4 cells
delays = swap_delays([{"master": "INVx1_ASAP7_75t_L", "setup_before": "200.0", "setup_after": "180.0"},
                      {"master": "INVx1_ASAP7_75t_L", "setup_before": "150.0", "setup_after": "140.0"}])
check("the swap delay of a master is its largest measured loss", delays == {"INVx1_ASAP7_75t_L": 20.0}, delays)
candidates = [candidate("u_far", 300.0), candidate("u_near", 100.0), candidate("u_deep", 150.0, depth=8),
              candidate("u_short_hold", 300.0, hold=1.0), candidate("u_driver_hold", 300.0, driver_hold=6.0),
              candidate("u_untimed", 300.0, master="NAND2x1_ASAP7_75t_L")]
changes, log = recover(candidates, delays, 30.0, 2.0)
taken = [change[1] for change in changes]
check("recovery takes a cell above its threshold as an LVT-to-RVT swap",
      changes[:1] == [["swap", "u_far", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R", "", ""]], changes)
check("recovery refuses a cell under its threshold", "u_near" not in taken, taken)
check("the threshold grows with the depth through the cell", "u_deep" not in taken, taken)
check("recovery refuses a cell with hold under the margin", "u_short_hold" not in taken, taken)
check("recovery refuses a cell whose drivers lack the hold reserve", "u_driver_hold" not in taken, taken)
check("recovery refuses a master whose swap was never timed", "u_untimed" not in taken, taken)
check("the selection passes its own recovery check", not recovery_problems(changes, candidates, delays, 30.0, 2.0))
bad = changes + [["swap", "u_near", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R", "", ""]]
problems = recovery_problems(bad, candidates, delays, 30.0, 2.0)
check("a selection that takes a cell under its threshold fails the check",
      len(problems) == 1 and problems[0].startswith("u_near"), problems)
choice = select([], [], [], [], limits())
check("a round with both margins met is met before recovery", choice.status == "met", choice.status)

print("selftest: leakage of the Liberty and recovered cells")
liberty = """library (t) {
  leakage_power_unit : "1nW";
  cell (INVx1_ASAP7_75t_L) {
    leakage_power () { value : 3.0; when : "A"; related_pg_pin : VDD; }
    leakage_power () { value : 0; when : "A"; related_pg_pin : VSS; }
    leakage_power () { value : 5.0; when : "!A"; related_pg_pin : VDD; }
  }
  cell (INVx1_ASAP7_75t_R) {
    cell_leakage_power : 0.5;
  }
}
"""
with tempfile.TemporaryDirectory() as folder:
    file = Path(folder) / "cells.lib"
    file.write_text(liberty)
    leakage = read_leakage([file])
check("leakage is the mean over the listed states, in pW",
      leakage == {"INVx1_ASAP7_75t_L": 4000.0, "INVx1_ASAP7_75t_R": 500.0}, leakage)
before = {"u_a": layout.Component("INVx1_ASAP7_75t_L", 0, 0, "N"),
          "u_b": layout.Component("INVx1_ASAP7_75t_L", 54, 0, "N"),
          "ram": layout.Component("fakeram_256x64", 0, 540, "N")}
after = dict(before, u_a=layout.Component("INVx1_ASAP7_75t_R", 0, 0, "N"))
check("a cell that went from LVT to RVT counts as recovered", recovered(before, after) == ["u_a"],
      recovered(before, after))
check("leakage sums the cells and counts those without a figure",
      (total_leakage(before, leakage), total_leakage(after, leakage)) == ((8000.0, 1), (4500.0, 1)))

print("selftest: the report's limits on a layout over the budget")
base_rows = [f"    - u_{index} INVx1_ASAP7_75t_R + PLACED ( {index * 270} 0 ) N ;" for index in range(100)]
base_rows += ["    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;"]
moved_rows = [row.replace("( 0 0 )", "( 54 0 )") if " u_0 " in row else row for row in base_rows]
over_rows = moved_rows + ["    - eco1_hold INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;",
                          "    - eco1_hold_1 INVx1_ASAP7_75t_R + PLACED ( 270 540 ) N ;",
                          "    - eco1_hold_2 BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;"]
with tempfile.TemporaryDirectory() as folder:
    def write_def(name, rows):
        file = Path(folder) / name
        file.write_text(f"DESIGN t ;\nCOMPONENTS {len(rows)} ;\n" + "\n".join(rows) + "\nEND COMPONENTS\nEND DESIGN\n")
        return file
    base = layout.read_components(write_def("base.def", base_rows))
    over = layout.read_components(write_def("over.def", over_rows))
changes = layout.compare(base, over)
check("added and moved instances are counted", (len(changes["added"]), len(changes["moved"])) == (3, 1), changes)
instances = layout.base_instances(base)
budget = layout.budget(instances, 0.03)
cells, slvt = layout.count_cells(over)
failures = verdict(len(changes["added"]) + len(changes["moved"]), budget, slvt, cells, 0.32)
check("a layout with 4 of 100 instances added or moved fails the 3% budget", len(failures) == 1, failures)
failures = verdict(3, budget, 33, 103, 0.32)
check("a layout with 33 of 103 cells in SLVT fails the cap", len(failures) == 1, failures)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
