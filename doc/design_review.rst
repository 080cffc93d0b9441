Crocodile-DMX design review
===========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case. Rows DR-1 to DR-10 come from the review
of the first plan, and rows RC-1 to RC-5 from a second review of the plan as
fixed. The fixes are in *Crocodile-DMX plan* and *Crocodile-DMX interface*.
The run names are those of the testbench, and sign-off stands for the
sign-off command's own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The marker was held until the far end's buffers had nearly drained,
       to keep the credit within 7 cycles. With S = 0 and 64 changed words
       in lanes 0 and 1 at depth 8, a frame of 57 link words took about 65
       cycles (0.88 words a cycle), and a deeper buffer made it worse.
     - serious
     - The marker is never held. A frame has landed, and its credit leaves
       on a fixed pipeline, once every word is in a write buffer. The
       arbiter grants against the full buffer depth.
     - workload (``link_tx_words_per_cycle`` and
       ``link_rx_words_per_cycle`` at least 1.0); bank_skew (all overflow in
       one bank at full buffers, the credit exactly 6 cycles after each
       marker, ``skew_stall_cycles``, each skewed frame as short as the
       buffer law allows)
   * - DR-2
     - With toggle handshakes, an APB reset alone after an odd number of
       accesses made the core run an access nobody issued, and a core reset
       alone replayed the last access into cleared registers.
     - serious
     - Four-phase level handshake, each side resetting its own line low and
       starting nothing until the other side's line is low. Data registers
       without reset. ``PSLVERR`` while the core is in reset.
     - resets (an APB reset in mid-traffic with a read in flight and
       during a write, a core reset during a read, an access in the first
       cycle after each reset, no register changed unasked)
   * - DR-3
     - SRAM clock pins (25 fF, 42 in all) added to the tree after it was
       built. One macro on a leaf BUFx4 moved that leaf from 51 to 115 ps at
       SS and its slew to 128 ps at typical, against 80 ps skew and a 60 ps
       slew limit.
     - serious
     - The macros' clock gates are sinks of the same tree, balanced with the
       registers.
     - The project's clock check (``make check-backend``: insertion and
       skew at every corner, macro clock pins included, on the extracted
       layout); sign-off's clocks and electrical checks
   * - DR-4
     - With one spill bit per row, a row with one changed word was resent
       whole. With lane 0 changing in all 128 rows, 576 words were sent for
       128 changes.
     - minor
     - One spill bit per word.
     - spill_and_lane (one lane changing, words sent equal words changed)
   * - DR-5
     - Each write buffer took six inserts a cycle, although an overflow word
       can carry at most two words for one bank. About 4,600 cells served
       nothing at depth 8.
     - minor
     - Two inserts per bank a cycle. Three or more words for one bank is a
       framing error.
     - framing_errors (far-end model sends three words for one bank,
       ``BANK`` expected)
   * - DR-6
     - A core reset at one end in mid-link left the parser counting from
       inside a frame, so overflow words landed as scheduled data. A frame
       lost in the reset left the far end stalled, and an in-flight credit
       counted twice.
     - serious
     - Frames are delimited by ``pcs_rx_valid``, and words are dropped until
       it has been low. ``ctl_credit_in`` is ignored until a frame has been
       sent, ``ctl_stall`` is high through reset, and both ends are restarted
       by the stated sequence.
     - resets (core reset in the middle of a received and of a sent frame,
       then the restart sequence, every streamed word checked); the link
       model with a reset of one end
   * - DR-7
     - Clearing TX enable in mid-frame let an APB write change a slot entry
       that the builder was still reading, and stopping at once left the far
       end with a frame and no marker.
     - serious
     - Disable takes effect at a frame boundary, a status bit shows idle,
       the tables and S accept writes only when idle, and the scheduled map
       is rebuilt from entries 0 to S-1.
     - enables (each enable cleared in mid-frame with an immediate table
       write, ``PSLVERR`` until idle, whole frame at the far end)
   * - DR-8
     - With a slow fabric consumer, the next frame's drain wrote a row of a
       macro while the streamer read it, which a two-port macro leaves
       undefined.
     - minor
     - The macro model returns X on a same-row read and write, and the
       streamer reads the row again in the next cycle.
     - backpressure (``fab_out_ready`` low in bursts during landing)
   * - DR-9
     - The kit's macro views charge 1.345 pJ per clock edge. Two ungated
       clock pins give 5.49 mW per macro at 1.02 GHz, about 8.5 mW with the
       configured 3 mW, against the specification's 3 mW.
     - serious
     - Each macro clock pin is gated by its port enable, and the flow and
       sign-off read macro Liberty without internal power.
     - sign-off's power and IR checks (run R04: 66.0 mW for the 22
       macros, 1.09% static drop); run R03 still counted 2.84 mW of macro
       leakage from the kit's views, which the run-time copies now zero
   * - DR-10
     - The ECO's 3% was counted per round and by touched instances. Two
       rounds of 1,500 and 1,000 reached 5% of the frozen design, and
       neighbours moved by upsizing were not counted.
     - serious
     - Added plus moved instances, displaced neighbours included, counted
       cumulatively against the frozen base database. Vt swaps count
       against the SLVT cap.
     - The ECO's report of each round; sign-off's frozen figures on the
       1.06 GHz database
   * - RC-1
     - A far end one cycle ahead had its frame n streamed out before this
       partition had finished its own cycle n, so its inputs changed before
       it stepped.
     - serious
     - Frame n is streamed out only after this end has taken beat 127 of its
       own cycle n.
     - farend (a stream-out of far frame n before this end takes beat 127
       of its cycle n fails the run; at least one early arrival is
       required)
   * - RC-2
     - In a schedule change, a cycle was sampled with the old scheduled map
       and sent with the new table, so a word that changed in that cycle and
       left the schedule was never sent.
     - serious
     - TX goes idle only after the marker of the cycle in flight, and
       ``fab_in_ready`` stays low from TX idle until the new map is built.
     - enables (``TX_EN`` cleared at beat 60, ``fab_in_ready`` low until
       the new map is built); schedule_full (word 5 reaches the far end by
       overflow after leaving the schedule)
   * - RC-3
     - After a core reset alone, the block released the emulator at once and
       took the rest of a cycle as a new one.
     - serious
     - ``ctl_stall`` stays high and ``fab_in_ready`` low until the link is
       enabled again, the fabric resends its cycle from beat 0, and
       ``fab_in_last`` is checked against the block's beat count.
     - resets (core reset in mid-cycle, wrong ``fab_in_last`` expected to
       set ``FAB_LAST``)
   * - RC-4
     - Idling one end for a schedule change dropped the next frame from the
       other end.
     - serious
     - The documented order: both TX sides idle with no credit outstanding,
       then both RX sides.
     - schedule_full (both ends); farend, check
       ``schedule_change_one_ahead``
   * - RC-5
     - The APB write of ``CTRL.INIT`` could be aborted by the initialization
       that it started, since an access in flight then ends with
       ``PSLVERR``.
     - minor
     - Initialization starts after the core has seen the request fall, so
       the write completes without error.
     - every run's bring-up (the ``INIT`` write completes without
       ``PSLVERR``, an access during initialization is refused); resets
       (``INIT`` after traffic)

The protocol models (*Crocodile-DMX plan*, section Protocol models) found
four more faults after the plan was fixed; each changed the specification
and is held by a check of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - A schedule change in the documented order deadlocked when one end had
       taken beat 0 of its cycle and the other had not: the second end's
       landed frame waited for a commit that a stopped TX never allows, so
       ``RX_IDLE`` never rose.
     - serious
     - RX goes idle once no frame is being received; the held frame commits
       after TX runs again.
     - farend, check ``schedule_change_one_ahead``
   * - MC-2
     - A restart that did not wait for the link to empty left two frames of
       one end unacknowledged, since sequence numbers restart at zero.
     - serious
     - The restart sequence waits until nothing sent before the
       initializations can be in flight.
     - resets, check ``restart_long_delay`` (4,000-cycle link delay)
   * - MC-3
     - A restart with the partitions one cycle apart let one end commit the
       other's cycle-1 values in its own cycle 0.
     - serious
     - Both fabrics resume at the same cycle, chosen by the emulation
       controller.
     - resets, check ``restart_one_cycle_apart``
   * - MC-4
     - A drain that yields to the stream-out on a same-row read, in place
       of the re-read, lets the buffer and the far end's model differ, and
       an overrun follows.
     - minor
     - The drain never waits; the streamer reads the row again.
     - backpressure, check ``full_buffer_backpressure``

The review also looked for these faults and found none:

- a memory port asked for two things in one cycle;
- disagreement between the beat, image, slot entry, overflow slot and index
  layouts;
- data lost when a FIFO spills;
- overflow of a far-end buffer under the exact model;
- a frame committed over one still streaming out in normal operation;
- pin counts beyond the edges' tracks;
- memory paths failing at 0.943 ns;
- cell and macro area beyond 54% of about 225 x 112 um.

The clock insertion was estimated at about 310 ps and not shown to exceed
350 ps. The IR drop could not be computed before the strap pitches were
chosen, and the plan now derives them.
