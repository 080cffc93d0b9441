R09: the release run, from a clean checkout
===========================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``78f23e1`` beside the locked limits, with ``build`` linked to an empty
folder, so that every stage was built anew and ``lock`` and ``record`` were
judged against R08's record. The flow, the stepping's rounds (118 leakage
swaps again), the m1 change and the three hand-off folders took 25 minutes,
and the final DEFs of the base, the stepping and m1 were byte-identical to
R08's.

The script then started the three sign-offs side by side, five cores each.
Three minutes in, the kernel's OOM killer ended the sign-off of m1, whose
log stops after ``structure``::

   Out of memory: Killed process 17983 (python3) total-vm:10584276kB, anon-rss:6775112kB

Each sign-off holds about 7 GB itself, and each of its parallel tools 2 to
5 GB, so three of them went past the machine's 47 GB. ``make signoff`` now
runs them two at a time (commit ``6e6eb8d``): the base and the stepping
together, and m1 when either ends.

Results
-------

The base and the stepping passed with the release bars, each record check
comparing 22 figures with R08's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 972 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 574 s
   PASS  slack        42 of 42 items passed, 1708 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Of the project's own checks, 16 passed and 2 failed: the verdict of m1's
sign-off, and the block share of m1's IR drop, which reads that sign-off's
report. Clock insertion and skew, SLVT share and utilization, the abstracts
of the three revisions, scan shift through every chain of the three
netlists, the four-state reset check of both RTL revisions, the mutant
proofs and their bad cases, and the IR share of the base and the stepping
passed.

After the base and the stepping had ended, m1 was signed off with the
release bars on the same build, from the same checkout, in a folder of its
own (``signoff run signoff/crocodile_dmx_m1.toml -j 6 --release``)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 311 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  mutants      2 of 2 items passed, 2582 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS crocodile_dmx-m1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

``scripts/check_ir_share.py`` on that report passed (1.065% against the
block's 2.0%).

.. list-table:: R09 against R08
   :header-rows: 1

   * - Figure
     - base
     - stepping
     - m1
   * - Setup slack, slow
     - +69.1 ps
     - +42.2 ps
     - +42.2 ps
   * - Hold slack, fast
     - +12.6 ps
     - +12.6 ps
     - +12.6 ps
   * - Static IR drop
     - 1.06%
     - 1.06%
     - 1.06%
   * - Power
     - 74.8 mW
     - 75.0 mW
     - 75.0 mW

The figures equal R08's. Not done by this run: one ``make signoff`` that
passes all three sign-offs at one commit. The script that runs them two at
a time has not yet run whole. The whole run took 88 minutes up to the
failed step list, 25 of them for the flow and 54 for the sign-offs.
