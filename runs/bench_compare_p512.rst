Bench comparison for revision p512
==================================

Revision p512 is wd's function for 512 signal words. The testbench takes
the word count from the ``CROCODILE_DMX_P512`` define: 64 beats a cycle in
and out, 128 slot-table entries, and cases of its own, ``tests/cases/p512_*.hex``,
which ``models/reference/generate.py`` writes beside the 1,024-word cases
(``--words 512`` writes them alone). Every existing run runs at 512 words,
and p512 adds the checks of rows PV-1, PV-5 and PV-6 of *Crocodile-DMX
design review*.
Revisions wd and p512 also gain ``watchdog_round_trip`` (PV-7). The
watchdog checks of branch ``wd-bench`` were merged and run in both builds.

The change must add and never remove or weaken. The base, m1 and low-power
benches were therefore compared with their logs from before any p512 work,
and wd's logs must keep every line they had.

How it was run
--------------

Before: ``signoff run signoff/CONFIG.toml --only design,bench -j 2`` on
``main`` before any p512 work, for the base, m1, the low-power derivative
and wd. After: the same at ``e19f72c``, with the bench change and the
merges of ``wd-bench`` at ``3339aff`` and of the p512 RTL at ``4f34eca``.
The runs at ``7e00a32``, ``144f82d`` and ``8f3e0d0`` gave the same result.
``scripts/compare_bench_logs.py BEFORE AFTER`` compared the run logs as for
revision wd (see *Bench comparison for revision wd*). For wd it ran with
``--added``, which passes a run whose after-log holds every line of the
before-log in order and lists what was added. Only the lines that count the
whole run may change there (``FIGURE cycles``, the closing summary and the
sign-off probe's clock and reset lines), and none of their counts may fall.

Result
------

The 12 runs of the base, of m1 and of the low-power derivative gave the same
logs as before, and the same sign-off figures:
``bench_link_tx_words_per_cycle=1 bench_link_rx_words_per_cycle=1
bench_workload_start_ns=8464 bench_workload_end_ns=12415
bench_credit_latency_cycles=6 bench_cycles=12993 bench_skew_stall_cycles=119``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Configuration
     - Runs
     - Equal
     - Script's last line
   * - base
     - 12
     - 12
     - 12 of 12 runs equal
   * - m1
     - 12
     - 12
     - 12 of 12 runs equal
   * - low-power
     - 12
     - 12
     - 12 of 12 runs equal

Revision wd's runs, with ``--added``:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 8 8 16

   * - Run
     - Checks before
     - Checks after
     - Figures before
     - Figures after
     - Kept
   * - ``wd test=apb_reset_clocks,case=registers``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``wd test=backpressure``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``wd test=bank_skew``
     - PASS
     - PASS
     - 3
     - 3
     - yes
   * - ``wd test=enables``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``wd test=error_restarts,case=framing_errors``
     - PASS, 9 named
     - PASS, 14 named
     - 2
     - 2
     - 24 lines added
   * - ``wd test=farend``
     - PASS, 1 named
     - PASS, 1 named
     - 2
     - 2
     - yes
   * - ``wd test=framing_errors``
     - PASS
     - FAIL, 1 named
     - 2
     - 2
     - no
   * - ``wd test=registers``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``wd test=resets``
     - PASS, 2 named
     - PASS, 2 named
     - 2
     - 2
     - yes
   * - ``wd test=schedule_full``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``wd test=spill_and_lane``
     - PASS
     - PASS
     - 2
     - 2
     - yes
   * - ``wd test=workload,credit_timeout=64``
     - PASS
     - PASS
     - 6
     - 6
     - yes

Ten runs are equal. ``error_restarts`` keeps every line and adds 24: the
four port checks of ``wd-bench`` (``watchdog_framing_same_cycle``,
``watchdog_framing_next_cycles``, ``watchdog_credit_boundary``,
``watchdog_stop_at_ports``) and ``watchdog_round_trip``. Its closing counts
grew from 18 to 30 frames and from 93,526 to 120,717 cycles.

``framing_errors`` of wd fails, on ``wd-bench``'s ``watchdog_stall_held``,
which finds that wd's RTL lowers ``ctl_stall`` for one cycle (m+T+2) after a
credit in the watchdog's firing cycle. Every line of the before-log is
kept apart from its verdict, and the run stands in ``signoff/pending``
for wd. wd's released RTL is not changed; p512 mends it (below).

::

   [16972.5 ns] ERROR watchdog_stall_held: ctl_stall changed at m+152 to 0, m+153 to 1, expected high from m+1 to m+250

Revision p512
-------------

The p512 bench ran as
``signoff run signoff/crocodile_dmx_p512.toml --only design,bench,coverage,mutants -j 4``.
Until the merge of ``4f34eca`` it ran from a copy of the configuration
without its include ``signoff/crocodile_dmx_p512_feed.toml``, which no
branch held until then, so that the configuration could be read. The
design file gives ``core_clk`` as 0.98 ns, so the runs use that period. The runs fit wd's twelve plusargs
entries, and the new checks join existing runs.

At p512 RTL ``eacfb0b`` every run passed except ``framing_errors``, on
``watchdog_stall_held`` (the fault above, in cycle m+152 with
``CREDIT_TIMEOUT`` 150). It was reported, the RTL at ``e5bef9e`` holds the
stall from the firing, and all twelve runs then passed. The RTL at
``7b59d76`` also drops a framing error found after the watchdog's stop,
which p512's ``watchdog_framing_next_cycles`` now judges: one cycle after
the firing, ``ERR_CAUSE`` must read ``CREDIT_TIMEOUT`` alone and
``ERR_COUNT`` rise by one. At ``e5bef9e`` it read 0x201 and a rise of two,
which that check fails. The table gives the runs at ``e19f72c`` on
``4f34eca``, from the committed configuration.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Run
     - Verdict
     - What p512 adds to it
   * - ``workload`` (``+credit_timeout=64``)
     - PASS
     - the throughput and credit figures at 512 words
   * - ``schedule_full``
     - PASS
     - 128-entry tables whose row fields have bit 6 set at random, read
       back whole; ``S_tx`` = 128 with ``fab_in_ready`` within 136 cycles
       of the enable; ``longest_frame``: a far frame of 641 link words (128
       empty slots, 512 overflow words of one word, the marker) lands,
       is credited and streams out (PV-5)
   * - ``spill_and_lane``
     - PASS
     - lanes that change in all 64 rows, with and without scheduled words;
       lane 3, none of it scheduled, sends all 64 changed words
   * - ``bank_skew``
     - PASS
     - ``skew_stall_cycles`` and each skewed frame as short as the buffer
       law allows, at 512 words
   * - ``resets``
     - PASS, 2 named
     - none beyond the 512-word cases
   * - ``enables``
     - PASS
     - none beyond the 512-word cases
   * - ``framing_errors``
     - PASS, 1 named
     - ``INDEX`` in the first, a middle and the last overflow word, with
       ``BANK``, in the word that would overrun a bank (``OVERRUN`` not
       set), each with ``ERR_CAUSE``, ``ERR_COUNT``, ``RX_FRAMES`` 2 and no
       credit (PV-6), and with ``EARLY`` in the first word of an early
       frame under a far table of no slots (``RX_FRAMES`` 1);
       ``watchdog_stall_held``
   * - ``backpressure``
     - PASS, 1 named
     - none beyond the 512-word cases
   * - ``farend``
     - PASS, 1 named
     - none beyond the 512-word cases
   * - ``registers``
     - PASS, 1 named
     - S written as 128, 129, 255, 256, 257, 511 and 0x12345 reads 128 in
       both registers; ``slot_table_bounds``: entries 128, 129, 200 and 255
       refused in both tables, idle and running, with the staging register
       and entries 0, 1 and 127 kept (PV-1); a table of the odd-parity
       rows under which every word changes
   * - ``apb_reset_clocks``
     - PASS, 2 named
     - slot counts of 1 to 127
   * - ``error_restarts``
     - PASS, 14 named
     - ``ID`` 0x444D5804; the watchdog checks of wd, the port checks of
       ``wd-bench`` (the framing error after the firing judged in p512) and
       ``watchdog_round_trip`` (PV-7): ``CREDIT_TIMEOUT``
       7 never fires and 6 fires in m+6 back to back, 4,007 never fires and
       4,006 fires in m+4,006 at a link delay of 4,000 cycles

The twelve runs took 5.8 s of simulation together, against the limit of
40 s.

The figures of the workload (``+credit_timeout=64``) and of
``bank_skew`` are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - p512
     - 1,024 words (wd)
   * - ``link_tx_words_per_cycle``
     - 1.000
     - 1.000
   * - ``link_rx_words_per_cycle``
     - 1.000
     - 1.000
   * - ``credit_latency_cycles``
     - 6
     - 6
   * - ``skew_stall_cycles``
     - 55
     - 119
   * - ``cycles`` (workload)
     - 11,208
     - 12,993

At 512 words the skewed frame carries 128 words of bank 0, which the buffer
law at depth 10 sends in 120 link words against 65 without the limit.

Coverage and mutants
--------------------

``signoff run signoff/crocodile_dmx_p512.toml --only coverage,mutants -j 4``
(from the same copy) was first run at ``7e00a32``. It passed, but mutant 28
survived: the scheduled map build compared bit 1 of bank 2's row field
wrongly for one row (rows 23 and 21 of lanes 4 and 5), and no case scheduled
one of the two rows without the other. The p512 ``registers`` case now
schedules every word of the 32 rows of odd parity and changes every word in
a third cycle. A one-bit error in any row comparison then marks a row of the
other parity, so a word is lost or sent twice. On mutant 28 the run fails
with ``frame of record 2: 255 overflow words sent, 256 changed unscheduled
words``. The run at ``e19f72c`` (RTL ``4f34eca``) gave these figures, the
same as at ``02b5a6c`` and ``dd5f7d2``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Bar
   * - Lines
     - 99.806% (1,028 of 1,030)
     - 90%
   * - Branches
     - 99.476% (380 of 382)
     - 90%
   * - Mutants, all modules
     - 30 of 30 caught, 1 more proved equivalent
     - 26 of 30
   * - Mutants, control logic
     - 19 of 20 caught, 1 set aside by rule
     - 14 of 20

The lines not reached are the ``default`` of the register decode in
``config_regs`` and the ``test_mode`` arm of ``reset_sync``. Mutant 110
survives: bit 31 of ``RX_FRAMES`` stuck at 0. The counter is read-only and
cleared by initialization, so only 2^31 committed frames reach that bit,
and no bench run can. It is left as a survivor. Mutant 96 was set aside by
sign-off's rule for reads that no output uses.

Sign-off's ``faults`` check of p512 (``--only faults``) passed 3 of 3 with
the patches below, at ``517f462`` and ``8f3e0d0`` from the copy, and at
``e19f72c`` from the committed configuration.

The extended proof of ``ERR_COUNT`` that ``wd-bench`` added (task ``wd`` of
``err_count.sby``) was run again after the merge of the p512 RTL, whose
change to the same file was joined by hand: ``successful proof by
k-induction``, and both of its bad inputs end in a failed assertion.

Bad inputs
----------

``--added`` fails on ``tests/cases/bench_log_removed.log``, the reference log
with two check lines added and one figure removed::

   $ python3 scripts/compare_bench_logs.py --added tests/cases/bench_log_reference.log tests/cases/bench_log_removed.log
   run bench_log_reference.log: line missing or changed: 'FIGURE credit_latency_cycles 6'
   0 of 1 runs hold every line before

It exits with status 1, and so it does on ``bench_log_changed.log``. Without
``--added`` the script behaves as before.

The new p512 checks were run once on a changed copy of the RTL, each by hand
with the p512 bench. The patches are in ``tests/faults``, and sign-off's
``faults`` check of p512 plants them.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Patch
     - Run
     - First error
   * - ``p512_index_unchecked``
     - ``framing_errors``
     - ``ctl_credit_out pulse with no landed frame``, then ``ERR_CAUSE``
       0 where 0x400 is expected
   * - ``p512_entries_aliased``
     - ``registers``
     - ``TX table entry 128, low word written: APB write of 0c00 completed
       without PSLVERR``
   * - ``p512_slots_short``
     - ``registers``
     - ``TX_SLOTS after writing 129: read of 000c gave 0000007f, expected
       00000080``

Not checked
-----------

The comparison covers the sign-off bench runs on the RTL. Gate-level runs
were not made.
Sign-off's design group of p512 fails one item, ``macros``, because it
reads the wrappers' 1,024-word macro names; that item is the design file's
and the RTL's, not the bench's.
