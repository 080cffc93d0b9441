R18: the release run of release 1.3
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``6efa6ef`` beside the locked limits, with ``build`` linked to an empty
folder, eight threads for every flow stage and seven jobs for each sign-off.

The flows of the fast grade and then the compact derivative ran beside
that of the base, the stepping and m1, and ended first; the three took 13
minutes (751 s). The five sign-offs, two at a time, took 61 minutes
(3,660 s), and the whole run 83 minutes. Every step passed::

   signoff: hand-off DEFs of the four revisions of release 1.2 equal those of its release run passed in 6 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS crocodile_dmx-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: clock insertion and skew, SLVT share and utilization of the compact derivative passed in 156 s
   signoff: abstracts of the five revisions against their floorplans passed in 9 s
   signoff: scan shift through every chain of the compact derivative passed in 2 s
   signoff: block share of the IR drop, compact derivative passed in 0 s
   30 passed, 0 failed

The 30 steps are the three flows, the five hand-off folders, the five
sign-off verdicts and 21 of the project's own checks: the layout check
against release 1.2, clock insertion and skew with SLVT share and
utilization (base, fast grade and compact derivative, each against its own
utilization target), SLVT share (stepping and m1), the five abstracts, each
against its own floorplan settings, scan shift of the five netlists, the
four-state reset check of both RTL revisions (the fast grade and the
compact derivative build m1's), the proofs and their failing mutants, and
the block's IR share of each revision.

How the earlier layouts were checked to stay as released: ``make
check-released-layouts`` compares the hand-off DEFs of the base, the
stepping, m1 and the fast grade with the SHA-256 sums of run R14's hand-off
DEFs, listed in ``runs/release_1.2_layouts.sha256``; all four matched. The
compact derivative's DEF equals that of run R17, which wrote its record:

.. code-block:: text

   base      d4fb28321c4abe141cc7b31bc6565b8935c20e38ef52722c847c93eadf70dc36
   stepping  86aa87f3f28cb2197c638f15aaace5e775a6ce7f51ca4315c2f94c5dd68d1a23
   m1        27c378f6d82ca5a5762ee351ae391445c807a2463d7c3b34fa949902176ca1fd
   fast      62455c85a7e5e25577e5ad9dbee964aea28ea6af13e9c98d0c71ab6df8e57023
   compact   2fde27b3a312a12a23547bf13d2ed5a9b8982dc9c46c2c8eecc170c094bb1aed

The record check of each revision compared 22 figures with the record and
passed; the figures equal R08's for the base, the stepping and m1, R13's
for the fast grade and R17's for the compact derivative (setup +29.3 ps,
hold +6.9 ps, 75.7 mW, 23,679 um2). m1's three planted faults were caught.
Each hand-off folder holds 18 files and its manifest (m1 also its change
report), with six SDC files, one for each mode and corner.

Cores and memory, sampled every 30 s: the load average peaked at 17.3
while the flows ran (the base's flow and the variants' flows at eight
threads each, each spending much of its time on one core), and at about 15
with two sign-offs of seven jobs. The memory in use peaked at 39.1 GB of the
machine's 47 GB, at the start of the first two sign-offs.

The run meets the done criterion of release 1.3: one ``make signoff`` at
one commit gave SIGNOFF PASS with the release bars for the five revisions,
with every own check passing and the four earlier revisions' hand-off DEFs
equal to R14's.
