Watchdog checks at the ports for revision wd
============================================

Revision wd's bench gained five named checks of the credit watchdog, all
under the ``CROCODILE_DMX_WD`` define. Four run at the end of the
``error_restarts`` run and one at the end of the ``framing_errors`` run.
They judge single core cycles at the ports, counted on ``core_clk`` edges,
with the marker of this end's frame in cycle m and ``CREDIT_TIMEOUT`` = T.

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
       (``CREDIT_TIMEOUT`` set, fall in m+T+3)
   * - ``watchdog_credit_boundary``
     - A credit in m+T-1 is in time: ``fab_in_ready`` stays high and
       ``ctl_stall`` falls in m+T+1
   * - ``watchdog_stop_at_ports``
     - A credit in m+T is not: ``fab_in_ready`` falls in m+T+3 and stays
       low, no frame starts on ``pcs_tx``, and with the core clock at
       50 ns a ``STATUS`` read of cycles m+T-3 to m+T+1 shows ``LINK_ERR``
       clear while the next read, from m+T+2, shows it set
   * - ``watchdog_stall_held``
     - After the same late credit, ``ctl_stall`` stays high from m+1 to
       m+T+100

The framing error's cycle is taken as three cycles before the fall of
``fab_in_ready`` that it causes, as the firing cycle m+T is three cycles
before its fall in m+T+3. The interface gives no latency from a word on
``pcs_rx`` to its framing error, so the bench measures it. At 0.980 ns the
bad word of the lone framing error was on ``pcs_rx`` in m+44 and
``fab_in_ready`` fell in m+50.

A miss in the RTL
-----------------

``watchdog_stall_held`` fails. When the credit comes in the firing cycle,
``ctl_stall`` falls for one cycle, in m+T+2, and rises again in m+T+3,
although the link has stopped. The credit clears the last condition of the
emulation cycle two cycles after it, one cycle before the stopped link holds
the stall. The emulation clock controller would then step once. The check is
kept and the ``framing_errors`` run of wd is listed in ``signoff/pending``.
It stands in a run of its own so that ``error_restarts`` still passes on the
clean RTL, which sign-off's ``faults`` check needs for the planted watchdog
faults.

::

   [16972.5 ns] ERROR watchdog_stall_held: ctl_stall changed at m+152 to 0, m+153 to 1, expected high from m+1 to m+250
   [17144.0 ns] check watchdog_stall_held: 1 errors

The interface does not say whether a framing error that is found after the
firing cycle, from a word that reached ``pcs_rx`` before it, is recorded and
counted. The RTL records it: one cycle after the firing cycle
``ERR_CAUSE`` reads 0x201 and ``ERR_COUNT`` rises by two.
``watchdog_framing_next_cycles`` prints these two fields and does not judge
them.

Bad inputs
----------

Each check that passes on the RTL was run once on a changed copy of
``config_regs``. The two new patches in ``tests/faults`` are planted by
sign-off's ``faults`` check, which passed 5 of 5 at ``1f9501b``. On the
patches of ``wd_fires_early`` and ``wd_fires_late`` the older watchdog
trials reach the bench's limit of 20 errors before the new checks run, so
those two were also run from a scratch copy of the bench with the limit
raised and the older trials left out.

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

``signoff run CONFIG --only design,bench -j 2`` ran at ``1f9501b`` for the
base, m1, lp and wd configurations, and ``scripts/compare_bench_logs.py``
compared each ``bench`` folder with the same run at ``3cdda97``.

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
     - ``error_restarts``: 14 lines added for the four checks. The closing
       ``FIGURE cycles`` (93,526 to 101,901) and the frame count line
       change because the run is longer. ``framing_errors``: 4 lines added
       for ``watchdog_stall_held``, the closing lines change, and the
       verdict is ``BENCH FAIL``.

The twelve wd runs took 7.9 s of simulation together, against 7.0 s before.
Coverage, mutants and the gate-level simulation of wd were not run. Each
needs every run to pass, so the ``framing_errors`` run will fail them too.

The ``err_count`` proof has a ``wd`` task as well (see its README). ``make
proofs`` passed every task and ``make proofs-bad`` gave a failed proof for
each bad input, the two new wd mutants included.
