R24: the release run of release 1.4
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``cf74ebc`` beside the locked limits, with ``build`` linked to an empty
folder, eight threads for every flow stage and seven jobs for each sign-off.
The whole run took 85 minutes (5,117 s), and every one of its 38 steps
passed::

   signoff: hand-off DEFs of the five revisions of release 1.3 equal those of its release run passed in 6 s
   signoff: equivalence of the low-power derivative's placed netlist with the m1 RTL passed in 12 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS crocodile_dmx-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: scan shift through every chain of the low-power derivative passed in 3 s
   signoff: total 5117 s
   38 passed, 0 failed

The 38 steps are the four flows (base, fast grade, compact derivative,
low-power derivative) and that of the stepping and m1 with their hand-off
folders, the six hand-off folders, the six sign-off verdicts and 26 of the
project's own checks: the layout check against release 1.3, the
low-power derivative's equivalence with m1's RTL, clock insertion and skew
with SLVT share and utilization (base, fast grade, compact and low-power
derivatives), SLVT share (stepping and m1), the six abstracts, scan shift
of the six netlists, the four-state reset checks of the three RTL
revisions (base, m1, low-power), the proofs (with ``lp_gates``) and their
failing mutants, and the block's IR share of each revision.

Layouts. ``make check-released-layouts`` compared the hand-off DEFs of the
base, the stepping, m1, the fast grade and the compact derivative with the
SHA-256 sums of run R18's hand-off DEFs (``runs/release_1.3_layouts.sha256``);
all five matched. The low-power derivative's DEF equals that of run R23,
which wrote its record (``78adaccd84d17ccf0c83c881e6c99c84d817a71c94f0f5e6753c822e996fa133``).
The record check of each revision compared 22 figures with the record and
passed. m1's three planted faults were caught. The ``lp/`` folder holds 18
files and its manifest, as the others.

Schedule, from the script's own lines:

.. list-table::
   :header-rows: 1

   * - Phase
     - From
     - To
   * - RTL checks, beside the base's flow
     - 0 s
     - 271 s
   * - Flows, one at a time (base; fast, compact, lp; stepping and m1;
       hand-off, layout and abstract checks, lp equivalence)
     - 0 s
     - 1,175 s
   * - Sign-offs, at most two at a time (base from 271 s, compact,
       fast, lp, m1, stepping)
     - 271 s
     - 5,116 s
   * - Layout checks, one at a time beside the sign-offs
     - 1,175 s
     - 1,960 s

The sign-offs took 1,231 s (compact) to 1,688 s (m1) each. Cores and memory,
sampled every 20 s: while the flows ran the load average stayed at or
below 12.8 (run R18: 17.3 with two flows side by side). With two sign-offs
and the clock checks of the layouts it reached 18.1 at 1,822 s, above the
15 threads that the script counts (seven for each sign-off, one for each
check), which suggests that these run more threads than counted at times;
that was not measured per process. The memory in use peaked at 34.1 GB of
the machine's 47 GB.

The run meets the done criterion of release 1.4: one ``make signoff`` at
one commit gave SIGNOFF PASS with the release bars for the six revisions,
with every own check passing and the five earlier revisions' hand-off DEFs
equal to R18's.
