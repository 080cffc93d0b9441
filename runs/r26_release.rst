R26: the release run of release 1.5
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``92640f4`` beside the locked limits, with ``build`` linked to an empty
folder, eight threads for every flow stage and 4 to 7 jobs for each
sign-off. The whole run took 118.5 minutes (7,108 s for the script's
steps), and every one of its 45 steps passed::

   signoff: hand-off DEFs of the six revisions of release 1.4 equal those of its release run passed in 7 s
   signoff: equivalence of the low-power derivative's placed netlist with the m1 RTL passed in 7 s
   signoff: floorplan and scan plan check of revision wd's layout passed in 10 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS crocodile_dmx-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-wd: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: block share of the IR drop, revision wd passed in 0 s
   signoff: total 7108 s
   45 passed, 0 failed

The 45 steps are the five flows (base, fast grade, compact derivative,
low-power derivative, and revision wd by its patch on the low-power
derivative's layout, with its views and both equivalences) and that of the
stepping and m1 with their hand-off folders, the seven hand-off folders,
the layout check against release 1.4, the abstracts of the seven
revisions, the low-power derivative's equivalence with m1's RTL, the clock
checks with SLVT share (and utilization, for the four revisions built by
the flow) of five revisions, the SLVT share of the stepping and m1, wd's
floorplan and scan plan check, scan shift of the seven netlists, the
four-state reset checks of the four RTL revisions (base, m1, low-power,
wd), the proofs (with ``lp_gates``) and their failing mutants, the seven
sign-off verdicts and the block's IR share of each of the seven.

Each sign-off judged the release bars against its record: 22 of 22 record
items passed for each of the seven. The planted faults were caught: m1's
three and wd's three.

Layouts. ``make check-released-layouts`` compared the hand-off DEFs of the
base, the stepping, m1, the fast grade, the compact derivative and the
low-power derivative with the SHA-256 sums of run R24's hand-off DEFs
(``runs/release_1.4_layouts.sha256``); all six matched. Revision wd's
hand-off DEF equals that of run R25, which wrote its record
(``5a2a604413c5b1d52070cdcd697e97f986bf67d8f99eefc736c61f2d045789a6``).
The run was made on a machine that replaced the one of runs R24 and R25,
with the same tool versions (``tools/README.rst``); every layout came out
byte for byte as before. The ``wd/`` folder holds 20 files and its
manifest (the 18 of the others, the patch and its report).

Between R25 and this commit the patch's layout stage gained a database
after each step (``1_placed.odb``, ``2_repaired.odb``, ``3_routed.odb``);
its final DEF is the one R25 signed off.

.. list-table:: Figures of the seven sign-offs (SS for setup, SS and FF for hold)
   :header-rows: 1

   * - Revision
     - Period (ns)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Cell area (um2)
     - IR drop (static)
   * - base
     - 0.980
     - +69.1
     - +12.6
     - 74.76
     - 9,038
     - 1.064%
   * - stepping
     - 0.943
     - +42.2
     - +12.6
     - 75.05
     - 9,038
     - 1.065%
   * - m1
     - 0.943
     - +42.2
     - +12.6
     - 75.05
     - 9,038
     - 1.065%
   * - fast
     - 0.833
     - +40.1
     - +9.8
     - 75.93
     - 9,018
     - 1.066%
   * - compact
     - 0.833
     - +29.3
     - +6.9
     - 75.71
     - 8,910
     - 1.238%
   * - lp
     - 0.833
     - +24.1
     - +9.0
     - 72.93
     - 9,272
     - 1.044%
   * - wd
     - 0.833
     - +23.1
     - +9.0
     - 72.97
     - 9,302
     - 1.044%

Schedule, from the script's own lines:

.. list-table::
   :header-rows: 1

   * - Phase
     - From
     - To
   * - RTL checks, beside the base's flow
     - 0 s
     - 180 s
   * - Flows, one at a time (base; fast, compact, lp; wd's patch; stepping
       and m1; hand-off, layout and abstract checks, lp equivalence)
     - 0 s
     - 1,305 s
   * - Sign-offs, at most two at a time (base from 180 s with 5 jobs; m1
       and stepping with 5; fast and lp with 7; wd and compact with 4)
     - 180 s
     - 7,107 s
   * - Layout checks, one at a time beside the sign-offs
     - 1,305 s
     - 2,098 s

The sign-offs took 1,160 s (lp) to 2,198 s (wd, with 4 jobs) each.
Cores and memory, sampled every 30 s: the one-minute load average reached
at most 14.7 (at 3,271 s, with the fast grade's and wd's sign-offs side by
side), within the 15 cores that the schedule counts at each step's
measured peak (run R24: 18.1). The memory in use peaked at 34.6 GB of the
machine's 47 GB.

The run meets the done criterion of release 1.5: one ``make signoff`` at
one commit gave SIGNOFF PASS with the release bars for the seven
revisions, with every own check passing and the six earlier revisions'
hand-off DEFs equal to R24's.
