R06: the release bars on both revisions
========================================

Sign-off with the release bars (``signoff run CONFIG --release``) on both
configurations, side by side, from the checkout of run R05 moved to commit
``8a6fe10``. That commit adds the sign-off record that R05 wrote
(``runs/signoff.csv``) and documents only, so every stage of R05's build was
up to date and the layouts are R05's. The record check compares each run's
figures with that record, and the release bars let no item stay open.

Both runs started at 03:05 and ended before 04:00, seven cores each::

   signoff 1.6d: crocodile_dmx (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1181 s
   PASS  sdc          21 of 21 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS crocodile_dmx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   signoff 1.6d: crocodile_dmx-step (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  frozen       6 of 6 items passed, 617 s
   PASS  sdc          21 of 21 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 2750 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS crocodile_dmx-step: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Each report gives ``release: true``. The figures equal R05's: setup
+43.1 ps (base) and +16.8 ps (stepping), hold +12.6 ps in both. The
project's own checks were not run again here; R05 ran them on the same
build.
