Bench comparison for revision wd
================================

Revision wd adds the credit watchdog to the testbench: its revision byte,
register ``CREDIT_TIMEOUT`` and the watchdog checks, all under the
``CROCODILE_DMX_WD`` define, and a far-end model that can withhold one
credit or expect its frames to be dropped. The base and m1 builds of the
bench must behave exactly as before, so their runs were compared before and
after the change.

Both sides ran ``signoff run CONFIG --only design,bench -j 2`` for
``signoff/crocodile_dmx.toml`` and ``signoff/crocodile_dmx_m1.toml``: before
on commit ``71801ee``, after on the same commit with the testbench change.
``scripts/compare_bench_logs.py BEFORE AFTER`` then compared the run logs in
the two ``bench`` folders of the sign-off output. For each run it compares
the verdict and the named checks (``check NAME: RESULT``), the ``FIGURE``
lines, and the whole log apart from the simulator's closing report and the
source line of ``$finish``, which move with any edit. It fails when a run is
missing on one side, a log has no verdict, or anything differs.

Result
------

Every run of both configurations gave the same log. In the table, checks are
the verdict and the number of named checks, and figures the number of
``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 8 8 8

   * - Run
     - Checks before
     - Checks after
     - Figures before
     - Figures after
     - Equal
   * - ``base test=apb_reset_clocks,case=registers``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``base test=backpressure``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``base test=bank_skew``
     - PASS
     - PASS
     - 3
     - 3
     - yes
   * - ``base test=enables``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=error_restarts,case=framing_errors``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=farend``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``base test=framing_errors``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=registers``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=resets``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``base test=schedule_full``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=spill_and_lane``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``base test=workload``
     - PASS
     - PASS
     - 6
     - 6
     - yes
   * - ``m1 test=apb_reset_clocks,case=registers``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``m1 test=backpressure``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``m1 test=bank_skew``
     - PASS
     - PASS
     - 3
     - 3
     - yes
   * - ``m1 test=enables``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=error_restarts,case=framing_errors``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=farend``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``m1 test=framing_errors``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=registers``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=resets``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``m1 test=schedule_full``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=spill_and_lane``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``m1 test=workload``
     - PASS
     - PASS
     - 6
     - 6
     - yes

Both configurations gave the same sign-off figures before and after:
``bench_link_tx_words_per_cycle=1 bench_link_rx_words_per_cycle=1
bench_workload_start_ns=8464 bench_workload_end_ns=12415
bench_credit_latency_cycles=6 bench_cycles=12993 bench_skew_stall_cycles=119``.

The workload run of revision wd (``+test=workload +credit_timeout=64``)
prints the same six figures, and so does the same run with the field at 0
(``+test=workload``, run by hand outside sign-off): the limit is written
while the first emulation cycle is sampled, so it moves no figure.

Bad case
--------

The script must fail on two logs that differ. ``tests/cases/`` holds a
workload log and a copy with one figure and one named check changed::

   $ python3 scripts/compare_bench_logs.py tests/cases/bench_log_reference.log tests/cases/bench_log_changed.log
   run bench_log_reference.log: checks differ; figures differ; log differs at line 4: '[ 9100.0 ns] check restart_long_delay: pass' against '[ 9100.0 ns] check restart_long_delay: 1 errors'
   0 of 1 runs equal

It exits with status 1. The base and m1 folders compared with each other
fail the same way, on the revision named in each log's first line.

Not checked
-----------

The comparison covers the sign-off bench runs on the RTL only; the gate-level
runs of the two configurations were not repeated.
