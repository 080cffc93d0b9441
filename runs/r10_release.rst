R10: the release run of release 1.1
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``3122f6d`` beside the locked limits, with ``build`` linked to an empty
folder on a newly provisioned machine, so that every stage was built anew
and ``lock`` and ``record`` were judged against R08's record. Commit
``3122f6d`` holds the design and flow of ``78f23e1`` (R09) and the script
that runs the sign-offs two at a time.

The flow, the stepping's rounds, the m1 change and the three hand-off
folders took 16 minutes. The base and the stepping were then signed off side
by side, seven cores each, and m1 started when the first of them ended. The
three sign-offs took 60 minutes, and the whole run 83 minutes. No process
was ended for memory.

Results
-------

All three revisions passed with the release bars, and so did every one of
the project's own checks::

   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   18 passed, 0 failed

Lines of the three sign-off logs, in this order (base, stepping, m1)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  record       22 of 22 items passed, 0 s

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 391 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  record       22 of 22 items passed, 0 s

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 256 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  record       22 of 22 items passed, 0 s

The own checks were clock insertion and skew, SLVT share and utilization,
the SLVT share of the stepping and of m1, the abstracts of the three
revisions, scan shift through every chain of the three netlists, the
four-state reset check of both RTL revisions, the mutant proofs and their
bad cases, and the block share of the IR drop of each revision. The hand-off
folders record commit ``3122f6d`` with a clean tree.

.. list-table:: R10 against R08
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

Every figure equals R08's, and the record check of each revision compared 22
figures with R08's record. The layouts were not compared byte for byte with
R09's, whose build was on the machine that this one replaced. For a later
comparison, the SHA-256 of the hand-off DEFs are::

   base      d4fb28321c4abe141cc7b31bc6565b8935c20e38ef52722c847c93eadf70dc36
   stepping  86aa87f3f28cb2197c638f15aaace5e775a6ce7f51ca4315c2f94c5dd68d1a23
   m1        27c378f6d82ca5a5762ee351ae391445c807a2463d7c3b34fa949902176ca1fd

The run closes the last point of release 1.1: one ``make signoff`` at one
commit gave SIGNOFF PASS for the three revisions with every own check
passing.

``r10_final.png`` is the routed base of this run, drawn by
``flow/picture.tcl`` from its final DEF.
