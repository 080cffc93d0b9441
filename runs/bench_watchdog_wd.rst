Watchdog checks at the ports for revision wd
============================================

Revision wd's bench has seven named checks of the credit watchdog's stop
at the ports, all under the ``CROCODILE_DMX_WD`` define, which p512 sets
too. Five run in the ``error_restarts`` run and two at the end of the
``framing_errors`` run. They judge single core cycles at the ports,
counted on ``core_clk`` edges, with the marker of this end's frame in cycle
m and ``CREDIT_TIMEOUT`` = T.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it judges
   * - ``watchdog_framing_same_cycle``
     - A framing error alone gives the lag from the bad word on ``pcs_rx``
       to the fall of ``fab_in_ready``. A far frame's bad word is then
       placed so that its error falls in the firing cycle m+T. Both causes
       are set, ``ERR_COUNT`` rises by exactly one, ``STATUS`` shows
       ``LINK_ERR``, ``CREDIT_OUT`` and ``STALL``, and ``fab_in_ready``
       falls in m+T+3.
   * - ``watchdog_framing_next_cycles``
     - The same with the framing error one cycle before the firing cycle
       (``HEADER`` alone, one count, fall in m+T+2) and one cycle after it
       (``CREDIT_TIMEOUT`` alone, one count, fall in m+T+3)
   * - ``watchdog_credit_boundary``
     - A credit in m+T-1 is in time: ``fab_in_ready`` stays high and
       ``ctl_stall`` falls in m+T+1
   * - ``watchdog_stop_at_ports``
     - A credit in m+T is not: ``fab_in_ready`` falls in m+T+3 and stays
       low, no frame starts on ``pcs_tx``, and with the core clock at
       50 ns a ``STATUS`` read of cycles m+T-3 to m+T+1 shows ``LINK_ERR``
       clear while the next read, from m+T+2, shows it set
   * - ``watchdog_framing_two_cycles_after``
     - The framing error two cycles after the firing cycle, from a bad word
       one cycle before it: ``CREDIT_TIMEOUT`` alone, one count, fall in
       m+T+3. It runs last in ``error_restarts``, after
       ``watchdog_round_trip``, so that the earlier lines keep their times.
   * - ``watchdog_stall_held``
     - After the same late credit, ``ctl_stall`` stays high from m+1 to
       m+T+100
   * - ``credit_stop_framing``
     - With T = 0, a credit pulse with no frame outstanding in cycle c
       stops the link. A ``HEADER`` word on ``pcs_rx`` in c-1, and in a
       second trial in c, is still recorded: ``ERR_CAUSE`` reads ``HEADER``
       and ``CREDIT``, ``ERR_COUNT`` rises by one, ``STATUS`` shows
       ``LINK_ERR`` and ``STALL``, and ``fab_in_ready`` falls after c and
       stays low.

The framing error's cycle is taken as three cycles before the fall of
``fab_in_ready`` that it causes, as the firing cycle m+T is three cycles
before its fall in m+T+3. The interface gives no latency from a word on
``pcs_rx`` to its framing error, so the bench measures it. At 0.980 ns the
bad word of the lone framing error was on ``pcs_rx`` in m+44 and
``fab_in_ready`` fell in m+50. ``credit_stop_framing`` needs no lag: it
places the pulse from the far-end model's own cycle count, in which a word
and a credit leave together, and measures the word, the pulse and the fall
at the ports. It measured the fall four cycles after the pulse in both
trials (m+49 after a pulse in m+45, m+48 after one in m+44).

Two faults of release 1.5's RTL
-------------------------------

Release 1.5's RTL (at ``4be3e05``) had two faults at the firing, both
mended at ``2fc40f2`` under the watchdog's define, which p512 takes as well.
When the credit comes in the firing cycle, ``ctl_stall`` fell for one
cycle, in m+T+2, and rose again in m+T+3, although the link had stopped:
the credit cleared the last condition of the emulation cycle one cycle
before the stopped link held the stall. And a framing error that the parser
found one or two cycles after the firing, from a word that reached
``pcs_rx`` before it, was still recorded and counted, so ``ERR_CAUSE`` read
0x201 and ``ERR_COUNT`` rose by two. The interface has the watchdog stop
the link as a framing error does, and the parser reports no further error
after that stop. The old RTL in the bench of ``d983aaf``::

   [16972.5 ns] ERROR watchdog_stall_held: ctl_stall changed at m+152 to 0, m+153 to 1, expected high from m+1 to m+250
   [110404.0 ns] ERROR watchdog_framing_next_cycles, one cycle after: ERR_CAUSE 00000201 and ERR_COUNT 12, expected CREDIT_TIMEOUT alone and 11
   [133804.0 ns] ERROR watchdog_framing_two_cycles_after: ERR_CAUSE 00000201 and ERR_COUNT 17, expected CREDIT_TIMEOUT alone and 16

Until ``2fc40f2``, p512 had a mend of its own for the second fault, a mask
at the top that dropped every framing error while the link was stopped.
That mask also dropped a framing error in a word that came before a
``CREDIT`` error stopped the link, which the low-power derivative records.
``credit_stop_framing`` finds it on p512's old RTL::

   [23293.5 ns] ERROR credit_stop_framing, word one cycle before the pulse: ERR_CAUSE 00000080 and ERR_COUNT 17, expected HEADER and CREDIT and 18
   [24653.7 ns] ERROR credit_stop_framing, word in the pulse's cycle: ERR_CAUSE 00000080 and ERR_COUNT 17, expected HEADER and CREDIT and 18

Before and after
----------------

``signoff run CONFIG --only design,bench -j 4`` ran for wd and p512 with
the bench of ``d983aaf``, once in a scratch worktree whose ``rtl/`` was
taken from ``4be3e05`` (not committed) and once at ``9e383e7``, whose
``rtl/`` is that of ``2fc40f2``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Check
     - Run
     - wd, old RTL
     - p512, old RTL
     - wd and p512, new RTL
   * - ``watchdog_stall_held``
     - ``framing_errors``
     - 1 error
     - pass
     - pass
   * - ``credit_stop_framing``
     - ``framing_errors``
     - pass
     - 2 errors
     - pass
   * - ``watchdog_framing_next_cycles``
     - ``error_restarts``
     - 1 error
     - pass
     - pass
   * - ``watchdog_framing_two_cycles_after``
     - ``error_restarts``
     - 1 error
     - pass
     - pass
   * - Runs passed
     -
     - 10 of 12
     - 11 of 12
     - 12 of 12 each

On p512's old RTL both trials of ``credit_stop_framing`` fail, one error
each. The bench takes on the count that it reads after a trial, so the
second trial is judged on its own. Every other check passed in each of
these runs.

wd's sign-off bench check still fails at ``9e383e7``, on its pending row
alone: ``signoff/pending`` lists ``run/test=framing_errors``, and sign-off
reports ``nothing fails under the pending row ... remove the row``.

Planted faults
--------------

Two new patches in ``tests/faults`` are planted against the new RTL by
wd's ``faults`` check. ``wd_count_misses`` and ``wd_same_cycle_uncounted``
no longer applied, since the count line they change now reads
``frame_error_counted``, and were rewritten against it.
``signoff run signoff/crocodile_dmx_wd.toml --only faults -j 4`` at
``9e383e7`` caught 7 of 7.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Patch
     - Caught by
     - First error
   * - ``wd_stall_without_firing``
     - ``framing_errors``
     - ``watchdog_stall_held``: ``ctl_stall`` changed at m+152 to 0, m+153
       to 1
   * - ``wd_count_unmasked``
     - ``error_restarts``
     - ``watchdog_framing_next_cycles``, one cycle after: ``ERR_COUNT``
       12, expected 11; ``watchdog_framing_two_cycles_after`` the same

A first ``wd_count_unmasked`` changed the count's condition alone and was
not caught: the error registers' clock gate still took the masked error as
its enable, so the count did not tick. The patch now changes the enable too.

Earlier bad inputs, from the first version of these checks, each run once
on a changed copy of ``config_regs`` (the scratch copies had the bench's
limit of 20 errors raised and the older trials left out):

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Check
     - Bad input
     - Result
   * - ``watchdog_framing_same_cycle``
     - ``wd_same_cycle_uncounted``
     - ``ERR_COUNT`` read 8, 9 expected (sign-off ``faults``)
   * - ``watchdog_framing_same_cycle``
     - ``wd_fires_late``
     - ``ERR_CAUSE`` read 0x001, 0x201 expected (scratch copy)
   * - ``watchdog_framing_next_cycles``
     - ``wd_fires_late``
     - ``fab_in_ready`` fell in m+124, m+123 expected (scratch copy)
   * - ``watchdog_credit_boundary``
     - ``wd_fires_early``
     - ``fab_in_ready`` fell in m+152 after a credit in m+149 (scratch
       copy)
   * - ``watchdog_stop_at_ports``
     - ``wd_fires_late``
     - no fall of ``fab_in_ready``, ``STATUS`` 0x00 from m+152 (scratch
       copy)

Bench logs before and after
---------------------------

``scripts/compare_bench_logs.py`` compared each ``bench`` folder of
``--only design,bench -j 4`` at ``4be3e05`` with the same configuration at
``9e383e7`` (wd and p512 with ``--added``, from their coverage runs).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Revision
     - Runs equal
     - Differences
   * - base
     - 12 of 12
     - none
   * - m1
     - 12 of 12
     - none
   * - lp
     - 12 of 12
     - none
   * - wd
     - 10 of 12
     - ``error_restarts``: 3 lines added for
       ``watchdog_framing_two_cycles_after``. The one-cycle-after line of
       ``watchdog_framing_next_cycles`` loses ``not judged`` and reads
       ``ERR_CAUSE 00000200 and ERR_COUNT 10 to 11`` (``00000201``,
       ``10 to 12`` before). ``framing_errors``: the ``watchdog_stall_held``
       error line is gone, its note reads ``ctl_stall changed at none`` and
       the check passes; 4 lines added for ``credit_stop_framing``; the
       verdict is ``BENCH PASS``. The closing counts grow in both.
   * - p512
     - 10 of 12
     - ``error_restarts``: 3 lines added for
       ``watchdog_framing_two_cycles_after``. ``framing_errors``: 4 lines
       added for ``credit_stop_framing``. Every earlier line is kept, and the
       closing counts grow in both.

With the bench of ``d983aaf`` on the old RTL, wd's and p512's logs each
held every earlier line in 11 of 12 runs. wd's ``error_restarts`` differs
in the judged line and its verdict, and p512's ``framing_errors`` in its
verdict and the error lines of ``credit_stop_framing``, so the bench adds
lines only and the other changes come from the RTL. The twelve runs took
13.0 s of simulation for wd and 9.7 s for p512 at ``4be3e05``, and 13.8 s
and 10.7 s at ``9e383e7``, in the coverage runs, which built and ran the
coverage beside them.

Coverage and mutants
--------------------

``signoff run CONFIG --only design,bench,coverage,mutants -j 4`` ran once
for wd and once for p512 at ``9e383e7``.

.. list-table::
   :header-rows: 1

   * - Item
     - wd
     - p512
     - Bar
   * - Lines
     - 99.804% (1,018 of 1,020)
     - 99.806% (1,028 of 1,030)
     - 90%
   * - Branches
     - 99.469% (375 of 377)
     - 99.476% (380 of 382)
     - 90%
   * - Mutants, all modules
     - 30 of 30 caught, 1 more proved equivalent
     - 30 of 30 caught, 1 more proved equivalent
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught, 1 set aside by rule
     - 20 of 20 caught, 1 set aside by rule
     - 14 of 20

No mutant survived, so no test was added for one. The lines not reached are
the ``default`` of the register decode in ``config_regs`` and the
``test_mode`` arm of ``reset_sync``, as before. Two of wd's drawn mutants
lie in the mended logic (the count's condition stuck at 1, and the reset
term of the error registers' clock enable inverted), and ``bank_skew``
catches both. Mutant 96, set aside by sign-off's rule for reads that no
output uses, is the one of the p512 record.

wd's coverage run ends in ``SIGNOFF FAIL`` because of the pending row
above; its coverage and mutant checks passed.

Not run
-------

The gate-level simulation, p512's ``faults`` check and ``make proofs`` were
not run, so the new checks have not run on a netlist. The scratch copies
that showed ``wd_fires_early`` and ``wd_fires_late`` failing the earlier
checks were not run again. ``credit_stop_framing`` does not judge a word
after the pulse's cycle, which the interface does not cover.
