R14: the release run of release 1.2
===================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``77ce07f`` beside the locked limits, with ``build`` linked to an empty
folder, eight threads for every flow stage and seven jobs for each sign-off.

The fast grade's flow ran beside that of the three released revisions and
ended first; the three took 15 minutes (882 s). The four sign-offs, two at a
time, took 61 minutes (3,640 s), and the whole run 85 minutes. Every step
passed::

   signoff: hand-off DEFs of the base, the stepping and m1 equal those of release 1.1 passed in 4 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS crocodile_dmx-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: clock insertion and skew, SLVT share and utilization of the fast grade passed in 224 s
   signoff: abstracts of the four revisions against the floorplan passed in 9 s
   signoff: scan shift through every chain of the fast grade passed in 3 s
   signoff: block share of the IR drop, fast grade passed in 0 s
   25 passed, 0 failed

The 25 steps are the two flows, the four hand-off folders, the four
sign-off verdicts and 18 of the project's own checks: the layout check
against release 1.1, clock insertion and skew with SLVT share and
utilization (base and fast grade), SLVT share (stepping and m1), the four
abstracts, scan shift of the four netlists, the four-state reset check of
both RTL revisions (the fast grade builds m1's), the proofs and their
failing mutants, and the block's IR share of each revision.

How the earlier layouts were checked to stay as released: ``make
check-released-layouts`` compares the hand-off DEFs of the base, the
stepping and m1 with the SHA-256 sums of run R11's hand-off DEFs, listed in
``runs/release_1.1_layouts.sha256``; all three matched:

.. code-block:: text

   base      d4fb28321c4abe141cc7b31bc6565b8935c20e38ef52722c847c93eadf70dc36
   stepping  86aa87f3f28cb2197c638f15aaace5e775a6ce7f51ca4315c2f94c5dd68d1a23
   m1        27c378f6d82ca5a5762ee351ae391445c807a2463d7c3b34fa949902176ca1fd
   fast      62455c85a7e5e25577e5ad9dbee964aea28ea6af13e9c98d0c71ab6df8e57023

The fast grade's DEF equals that of run R13, which wrote its record. The
record check of each revision compared 22 figures with the record and
passed; the figures equal R08's for the base, the stepping and m1 and
R13's for the fast grade (setup +40.1 ps, hold +9.8 ps, 75.9 mW). Each
hand-off folder holds 18 files and its manifest, with six SDC files, one
for each mode and corner.

The run meets the done criterion of release 1.2: one ``make
signoff`` at one commit gave SIGNOFF PASS with the release bars for the four
revisions, with every own check passing and the three earlier revisions'
hand-off DEFs equal to R11's.
