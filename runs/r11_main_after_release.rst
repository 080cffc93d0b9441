R11: make signoff of main after release 1.1
===========================================

``SIGNOFF_FLAGS=--release make signoff`` in a clean clone of commit
``51f7f97`` beside the locked limits, with ``build`` linked to an empty
folder. Since release 1.1 (``3122f6d``, run R10) the commits added the
``ERR_COUNT`` proof, the link of a used spare flop into its scan chain with
the list of linked spares, m1's own chain file in its hand-off folder, and
three planted faults in m1's sign-off configuration. The design and the
flow's layout scripts are unchanged.

The flow took 16 minutes, the three sign-offs two at a time 63 minutes, and
the whole run 87 minutes. All three revisions passed with the release bars,
and so did the 18 own checks::

   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   SIGNOFF PASS crocodile_dmx-m1: 31 passed; not applicable: antenna,
   rebuilt, levels
   18 passed, 0 failed

m1's sign-off now judges its planted faults::

   PASS  faults       3 of 3 items passed, 163 s

The own checks include the ``ERR_COUNT`` proof of both revisions and its
four failing mutants, and the scan shift of m1 with m1's chain file and its
(empty) list of linked spares::

   signoff: proofs of the two mutants that no run reaches and of ERR_COUNT passed in 58 s
   signoff: the same proofs fail on mutants that change an output or the count passed in 84 s
   signoff: scan shift through every chain of revision m1 passed in 3 s

The hand-off DEFs and chain files of the three revisions are byte-identical
to R10's (SHA-256 as listed there). The GDS files have the same size and
differ only in the dates of the library and structure header records
(``BGNLIB`` and ``BGNSTR``), which the stream writer sets. Setup and hold
slack, IR drop and power equal R10's, and the record check of each revision
compared 22 figures with R08's record.
