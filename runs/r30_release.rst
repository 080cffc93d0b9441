R30: the release run of release 1.6
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``28265d1`` beside the locked limits, with ``build`` linked to an empty
folder, eight threads for every flow stage and 5 or 6 jobs for each
sign-off. The whole run took 116.8 minutes (7,006 s for the script's
steps), and every one of its 45 steps passed::

   signoff: revision wd by its ECO on the low-power derivative's layout, with its views and equivalence passed in 437 s
   signoff: hand-off DEFs of the six revisions of release 1.4 equal those of its release run passed in 9 s
   signoff: proofs of the two mutants that no run reaches and of ERR_COUNT passed in 226 s
   signoff: the same proofs fail on mutants that change an output or the count passed in 93 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS crocodile_dmx-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-wd: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: total 7006 s
   45 passed, 0 failed

The steps are those of run R26. Each sign-off judged the release bars
against its record, 22 of 22 record items for each of the seven; wd's
against the record that run R29 wrote. The planted faults were caught: m1's
three and wd's seven. Every routed layout was proved again by sign-off's
``equiv`` and ``rtl`` checks against the current RTL.

Layouts: the hand-off DEFs of the base, the stepping, m1, the fast grade,
the compact and the low-power derivatives equal release 1.4's
(``runs/release_1.4_layouts.sha256``); wd's (``6f2f5256...``) equals run
R29's. The seven DEF sums and the six synthesis sums of this run are in
``runs/release_1.6_layouts.sha256`` and ``runs/release_1.6_netlists.sha256``,
which ``make check-released-layouts`` and ``scripts/released_netlists.sh``
now compare.

Load and memory, sampled every 30 s: the one-minute load average reached at
most 14.4 (during wd's and the fast grade's sign-offs), and the memory in
use at most 29.4 GB of 47 GB. Samples 30 s apart do not show one-second
peaks.
