Crocodile-DMX design review
===========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case. Rows DR-1 to DR-10 come from the review
of the first plan, rows RC-1 to RC-5 from a second review of the plan as
fixed, rows RV-1 to RV-7 from a review of the routed design, and rows RV-8
onwards from the review of release 1.0 that led to spare cells, the revision
field and revision m1; rows RV-16 and RV-17 come from the compact
derivative's layout, and rows RV-18 to RV-25 from the power recovery of the
low-power derivative, row RV-26 from the late change of revision wd, and rows PV-1 to PV-8 from
the review of revision p512's plan, before its RTL. The fixes
are in *Crocodile-DMX plan* and *Crocodile-DMX interface*.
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

A review of the routed base and the bench of run R04 (reading the
repository, its runs and records) found the faults below. Each was fixed at
its cause and rebuilt from the stage that changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The floorplan derived the outline from each synthesis, so a change of
       synthesis tool or setting would have moved the outline, and the
       macros and pins placed against it, under the frozen stepping.
     - minor
     - The core and die of the RTL freeze (237.06 x 118.53 um and
       241.38 x 122.85 um) are fixed figures of the floorplan settings; the
       plan keeps their derivation.
     - sign-off's goal on ``die_area_um2`` (at most 29,654 um2) and the
       stepping's frozen outline (run R05)
   * - RV-2
     - The routed base grew from 49,463 placed cells to 60,668, with
       10,271 hold buffers (831 um2). 6,158 of them sat on shift links from
       Q to SI: the chains were stitched by location across the whole core,
       so most links joined flops on different leaves and taps of the clock
       tree. The dont-use pattern for tiny drives also barred the kit's
       hold-delay cells, so hold repair could use only full buffers.
     - minor
     - The clock tree stage stitches the core chains again, leaf by leaf of
       the built tree, and hold repair alone may use the HB delay cells.
       The routed hold margin of 12 ps is unchanged.
     - run R05 (``scripts/cell_growth.py`` on the routed base: 3,909 hold
       cells, 509 of them on shift links); the scan shift check on both
       final netlists
   * - RV-3
     - The stepping's frozen table kept logic, clock tree, pins, pin order
       and outline but not placement, so an ECO that moved a macro or a
       cell of the base would have passed, against the frozen macro
       placement of the specification.
     - minor
     - ``placement`` is kept as well; the stepping's rounds move no cell of
       the base.
     - sign-off's ``frozen`` check of the stepping (run R05)
   * - RV-4
     - An APB reset alone in the middle of an access dropped the request.
       With the core clock slower than the APB clock (25 to 39 ns), or held
       around the reset, the core could miss the short low between the old
       request and the new one, and the new access took the old one's
       acknowledge and read data: a read returned another register's value
       and a write was lost.
     - serious
     - The request finishes its handshake as an orphan whose answer is
       discarded, and a new access waits for the acknowledge to fall. The
       request is cleared only while the core is in reset or initializing.
     - apb_reset_clocks (132 trials, slow and held core clock, an access in
       the first APB cycle after each reset); its INIT trials also catch the
       orphan flag's set term stuck, which would run the next access twice
   * - RV-5
     - Three control mutants survived the bench. The arbiter's pointer
       flipped by four in every cycle without a pass-over went unseen,
       because the interface stated no grant order and the bench checked
       none.
     - minor
     - The interface states the ring order and a wait of at most two
       overflow words; no change to the design.
     - the frame checker in every run (grant order and wait bound);
       spill_and_lane records with seven FIFOs backlogged and one running
       dry
   * - RV-6
     - The clear term of a bank's copy-select clock gate stuck at 0 changes
       no output, because initialization writes zeros to both copies of
       every row before any read or drain, so the stale select bits choose
       between equal values.
     - none
     - none needed; the term is kept as written
     - proof ``copy_select_clear`` (``make proofs``), with a reach task
       that shows the stale select bits and non-zero reads do occur
   * - RV-7
     - Bit 31 of ``RX_FRAMES`` stuck at 0 shows only after 2^31 committed
       frames, at least 2^31 core cycles, which no bench run reaches; the
       register is read-only and cannot be preset.
     - none
     - none needed
     - proof ``rx_frames_mutant`` (every output of ``config_regs`` equal
       below 2^31 commits, and ``RX_FRAMES`` equal to the commit count)
   * - RV-8
     - Release 1.0 held no spare cells. A functional fix found after the
       base layers are made, such as RV-10, needed every mask again.
     - serious
     - Spare clusters on a 21.6 um grid over the whole core (65 clusters,
       780 cells, 108 um2), placed before the clock tree, inputs tied, spare
       flops on the nearest clock leaf, held dont-touch; a spare map in
       every hand-off folder
     - the plan check in CI (every cluster complete and fixed, no cell
       beyond one pitch, with a bad case); the hand-off stage's spare
       check; revision m1 uses four of them
   * - RV-9
     - The revision in ``ID`` was a constant of the read logic, so a
       metal-only revision could not change it and firmware could not tell
       it from the stepping.
     - minor
     - Bits 7 to 0 of ``ID`` come from a placed tie-high and tie-low cell
       for each bit, one connected; the interface states them
     - the ID reads of the runs registers and error_restarts, by revision;
       revision m1 reads 0x02
   * - RV-10
     - ``ERR_COUNT`` could only read 0 or 1. The first framing error stops
       the link, and the restart must write ``INIT``, which cleared the
       count. Two framing errors, each followed by the restart sequence:
       ``ERR_COUNT`` reads 1 after the second, where 2 is wanted.
     - minor
     - Revision m1 clears ``ERR_COUNT`` only on a core reset; the base and
       the stepping keep the function signed off for them. The interface
       gives both by revision.
     - run error_restarts (base 1, 0, 1, 0 and m1 1, 1, 2, 2 after each
       error and restart, then 0 after a core reset); sign-off of m1; the
       ``err_count`` proof of both revisions (every count, the saturation
       at 0xFFFF, with seven failing mutants in ``make proofs-bad``)
   * - RV-11
     - Hold cells at SRAM inputs rose from 395 (R04) to 920 (R05) in the
       cell growth report while the padding that serves the SRAMs fell: the
       report filed a hold cell under the first cell that its chain drove,
       and the HB delay cells moved the padding from the flop side of an
       input's inverter to the pin side.
     - none
     - The report sorts each hold cell by the endpoints that it delays:
       1,515 (126.1 um2) in R04 and 1,101 (81.4 um2) in R05 serve SRAM
       inputs alone
     - ``scripts/cell_growth.py`` on both routed DEFs; the runs' records
   * - RV-12
     - The worst VDD drop rose from 1.09% (R04) to 1.37% (R05) at the top of
       the channel between the first two shadow macros: the only VDD strap
       of the 8.64 um channel stood at its west side, and a BUFx12f leaf
       buffer sat 3.2 um east of it.
     - minor
     - M5 straps over the logic at a pitch of 5.4 um, so every channel has
       a strap of each net
     - sign-off's ir check of each revision
   * - RV-13
     - The rebuilt base meets 0.943 ns at sign-off (+42.2 ps setup, +12.6 ps
       hold), so the stepping's rounds chose no edit and its layout equalled
       the base's byte for byte; sign-off's frozen check cannot compare a
       layout with itself, and the stepping's setup slack bought nothing.
     - minor
     - A round that meets both margins recovers leakage once: LVT logic
       cells whose slack covers the swap delay times the logic depth
       through them go to RVT in place (118 cells, -0.25% of the standard
       cells' leakage, setup slack unchanged)
     - eco-selftest in CI (with bad cases for the threshold and the depth);
       sign-off's frozen and slack checks of the stepping
   * - RV-14
     - The hand-off SDC of each mode was written with the slow and fast
       corners loaded together, so each port budget counted from one
       register chosen over both corners, while sign-off times each corner
       alone and chooses one register for each. The chip read the budgets
       a few ps off sign-off's at either corner.
     - minor
     - Each mode's constraints are written for each corner (slow, typical,
       fast) in a session that loads that corner alone, for every
       revision; the integration notes say how the reference register is
       chosen and how far sign-off's own choice can lie from it
     - run R12 (the two choices within 0.5 ps at the slow and fast
       corners); the release run writes the six files of each revision
   * - RV-15
     - The fast grade's first layout placed its pins with the pin placer,
       which orders each edge's pins by the netlist it places, so 1,062 of
       the base's 1,187 signal pins moved and the chip could not place
       either grade in one footprint.
     - serious
     - The fast grade's floorplan draws each signal pin from a list taken
       from the base's hand-off DEF (``flow/variants/base_pins.txt``)
     - sign-off's frozen pins, pin order and outline of the fast grade
       against the base's final DEF (run R13)
   * - RV-16
     - The flow read its constraints before any parasitics, so the port
       budgets counted from a register 14 ps after the mean arrival of the
       extracted tree (fast corner). Hold repair then padded input ports
       and starved output ports, and the last ECO added 366 cells at input
       ports of the fast grade.
     - minor
     - The compact derivative picks the reference register again wherever
       parasitics are loaded (``port_reference_after_parasitics``); the
       released revisions keep their flow, so that their layouts stay as
       signed off
     - run R16 (builds b to f), and sign-off's slack and port checks of the
       compact derivative (run R17)
   * - RV-17
     - Two thirds of the fast grade's 4,206 hold cells met hold without
       them on the routed wires: repair at the clock tree and the global
       route times the tree on estimated wires, and the routed repair kept
       12 ps in hand. In the compact outline those cells cost area.
     - minor
     - The compact derivative leaves out the global route's hold repair and
       takes out, after the routed repair, each hold cell whose removal
       keeps every hold path through it 8 ps above 0 at both corners
       (``flow/hold_recovery.tcl``): 2,612 hold cells against 4,348
     - ``make hold-causes`` on each build of run R16; sign-off's hold
       slack of the compact derivative (run R17)
   * - RV-18
     - The link word and the PCS output register of the frame builder took a
       word on every edge and held the marker word through idle cycles: 512
       flops clocked on every edge, data changing on 1.5% of them, 0.79 mW (run
       R19's measurement of the compact derivative).
     - minor
     - The switch ``CROCODILE_DMX_LP_LINK_OUT`` (low-power derivative only)
       loads each lane of ``link_data`` and ``pcs_tx_data`` only where its next
       value differs from the value held; synthesis gates each lane's clock on
       that enable
     - ``lp_gates`` task ``link_out`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-19
     - The sampler's push register followed the shadow word between samples:
       312 flops clocked on every edge, data changing on 4.6% of them, 0.51 mW.
     - minor
     - The switch ``CROCODILE_DMX_LP_PUSH`` (low-power derivative only) loads
       each lane of ``push_data`` only where its next value differs from the
       value held; synthesis gates each lane's clock on that enable
     - ``lp_gates`` task ``sampler`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-20
     - The sampler's beat register copied the fabric input on every edge: 256
       flops, data changing on 3.6% of them, 0.40 mW.
     - minor
     - The switch ``CROCODILE_DMX_LP_BEAT`` (low-power derivative only) loads
       each lane of ``beat_data`` only where its next value differs from the
       value held; synthesis gates each lane's clock on that enable
     - ``lp_gates`` task ``sampler`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-21
     - The parser's link input register copied the PCS word on every edge: 256
       flops, data changing on 1.5% of them, 0.39 mW.
     - minor
     - The switch ``CROCODILE_DMX_LP_LINK_IN`` (low-power derivative only)
       loads each lane of ``a_data`` only where its next value differs from the
       value held; synthesis gates each lane's clock on that enable
     - ``lp_gates`` task ``link_in`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-22
     - Each change FIFO's output register copied the macro's read word on every
       edge, which stands still between pops: 8 x 39 flops, data changing on
       0.2% of them, 0.46 mW.
     - minor
     - The switch ``CROCODILE_DMX_LP_FIFO_POP`` (low-power derivative only)
       loads each lane of ``pop_data`` only where its next value differs from
       the value held; synthesis gates each lane's clock on that enable
     - ``lp_gates`` task ``fifo_pop`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-23
     - The streamer's fabric output register kept its enable as a multiplexer
       and was clocked on every edge: 256 flops, data changing on 3.6% of them,
       0.40 mW.
     - minor
     - The switch ``CROCODILE_DMX_LP_FABRIC_OUT`` (low-power derivative only)
       loads each lane of ``fab_out_data`` (when a word is on offer, inside the
       register's own select, so that ``fab_out_ready`` stays out of the gate's
       enable) only where its next value differs from the value held; synthesis
       gates each lane's clock on that enable
     - ``lp_gates`` task ``fabric_out`` (``make proofs``); equivalence of the
       placed netlist with m1's RTL; sign-off of the low-power derivative (run
       R23)
   * - RV-24
     - After the hold cell recovery merged the nets of the cells it took out,
       an HB1xp67 hold cell of the low-power derivative drove two SRAM address
       pins and a buffer (15.5 fF) to 0.344 ns at the slow corner, over the
       0.32 ns limit; the last ECO times the fast corner alone (run R20).
     - minor
     - The route stage mends slew and load at both corners after the recovery,
       with the other cells locked (``hold_recovery_repair_design``, low-power
       derivative only)
     - sign-off's electrical check of the low-power derivative (run R23)
   * - RV-25
     - The clock gates that synthesis made for the low-power switches came with
       their test enable tied low, so in shift the 1,904 flops behind them got
       no clock: the scan shift of run R21's final netlist failed 17 of 32
       chains, which sign-off, tracing no chain, passed.
     - serious
     - The floorplan stage connects ``scan_en`` to the test enable of every
       clock gate whose test enable a tie cell holds, as the RTL does for its
       own gates
     - ``make scan-shift`` on the low-power derivative's placed netlist (CI)
       and final netlist (``make signoff``), runs R22 and R23
   * - RV-26
     - A far end that stops returning credits leaves ``ctl_stall`` high for
       ever, and nothing in the block tells a slow far end from one that is
       gone, so firmware cannot decide when to initialize the link again.
     - serious
     - The switch ``CROCODILE_DMX_WD`` (revision wd only) adds the credit
       watchdog of the interface document (register ``CREDIT_TIMEOUT`` at
       0x024, cause bit 9, firing cycle m+T), with ``ID`` 0x444D5803. Its
       cases: the reset value and access, no firing at 0 under the long link
       delay, the firing cycle and one cycle before, a withheld credit, a
       credit in and after the firing cycle, initialization after the error,
       the largest value, and the workload with the watchdog on
     - the wd bench runs (sign-off of revision wd, function group), the
       ``wd_*`` faults, the equivalence of the patched netlist, and sign-off
       of revision wd (runs R25 and R29)
   * - PV-1
     - p512's slot tables have 128 entries, but the plan gave no range for
       ``TX_SLOTS`` and ``RX_SLOTS``. A schedule for a 1,024-word port with
       S = 200 gave four readings: a wrapping 7-bit table address
       (``MAP_BUSY`` 208 cycles, frames of 713 words), a 7-bit slot counter
       that never reaches 199 (the map build hangs), an 8-bit field, or
       saturation.
     - serious
     - Both registers hold 0 to 128 in p512, a larger value is stored as 128
       and reads back as 128, and an assertion holds both at most 128.
       Entries 128 to 255 get ``PSLVERR`` and change nothing, the staging
       register included.
     - p512 bench: slot-table bounds (128, 129, 255 and 256 written to both
       registers and read back; entries 127, 128 and 255 written, entry 0
       unchanged; a frame at ``S_tx`` = 128 with ``MAP_BUSY`` at most 136
       cycles)
   * - PV-2
     - The plan kept the compact grid for p512. 3 mW on a fakeregfile_32x46
       of 102.14 um2 is 42.0 uA/um2, 2.3 times the base's densest macro, and
       the plan's own drop model then gives about 24 mV at a FIFO, over the
       block's 14 mV share and the 21 mV limit.
     - serious
     - p512's power grid is derived in *Revision p512: floorplan* from
       42.0 uA/um2 over the FIFO macros: the M7 pitch is halved to 5.4 um
       per net, which gives 12.2 mV at a FIFO by the same model.
     - p512's static IR at sign-off with 3 mW per macro (its next run
       after the trial); the early sign-off of p512's placement in CI
   * - PV-3
     - p512 had no outline, macro rows or pins. The base's outline gives it
       about 43% utilization, and the base's north row rebuilt with p512's
       macros does not fit a smaller 2:1 outline.
     - serious
     - p512's outline, macro columns, channels, keep-outs and pins are
       derived in *Revision p512: floorplan*. At 70% a 2:1 core is
       185.4 um wide and the north row needs 196 um, so p512 keeps 2:1 at
       64% placed utilization (63.5% in run R28).
     - the trial placement of p512 (run R28); the plan check on p512's
       placement (utilization, keep-outs, pin sides, macro orientation)
   * - PV-4
     - Choosing the macro by ``WORDS`` in a generate block puts the macro in
       a new scope even at 1,024 words. The function stays, but instance
       names change, and a changed netlist moves the released layouts (a
       shift of 3.3 um in RV-25, pin order in R12), against the frozen base
       and m1's metal-only change.
     - serious
     - Without the define the RTL keeps every instance, register and net
       name. The other revisions' synthesized netlists must be byte for
       byte those of release 1.5.
     - the netlist comparison of the six released syntheses
       (``runs/netlists_p512.rst``)
   * - PV-5
     - The plan said that the parser's 9-bit word counter keeps its width
       because the longest frame is 641 words, which a 9-bit count cannot
       hold. If it counted every word and wrapped, word 512 of such a frame
       would be taken as scheduled word 0.
     - minor
     - The counter counts up to 256 and then holds, and compares with
       ``S_rx``, at most 128, so every later word is decoded as an overflow
       word or the marker.
     - p512 bench: a far-end frame of more than 512 link words that lands
       without error
   * - PV-6
     - An overflow word with slots 0, 1 and 512 sets ``BANK`` and ``INDEX``
       if the faulty slot counts for its bank, and ``INDEX`` alone if not;
       with a nearly full buffer, ``OVERRUN`` depended on the same reading.
     - minor
     - The ``BANK`` check counts every slot below the count by index[2:1],
       bit 9 regardless. A faulty word forwards no entry, so ``OVERRUN`` is
       never set with another cause. Every cause of the word is set and
       ``ERR_COUNT`` rises by one.
     - p512 bench: ``INDEX`` alone in the first, a middle and the last
       overflow word, and ``INDEX`` with ``BANK``, each checking
       ``ERR_CAUSE``, ``ERR_COUNT``, no commit and no credit
   * - PV-7
     - The plan said that the far end returns the credit within 7 cycles of
       this end's marker. The 7 cycles run from the marker's arrival at the
       far end, so a ``CREDIT_TIMEOUT`` chosen from the sentence fires on a
       healthy link.
     - minor
     - The plan gives the wait as L + 6 + C cycles after this end's marker
       (link and credit-path latencies) and requires ``CREDIT_TIMEOUT``
       above L + C + 6.
     - the watchdog runs of the wd and p512 benches (the boundary both
       ways under the bench's link delays)
   * - PV-8
     - The single-port macro appeared as fakeram_256x64 in the base and
       fakeram7_128x64 in p512; one of them was thought not to be the kit's.
     - minor
     - None needed: both are macros of the ASAP7 kit under these names, of
       two generators, with the same pin names (checked in their LEF
       views).
     - the floorplan stage of the base and of p512, which finds each macro
       by its master's name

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

The review of p512's plan worked these cases through without a fault: a lane
with all 64 rows changed, with and without scheduled rows (it spills rows 32
to 63 at most, never below row 32); the sweeper's room threshold of 26 and a
lane that sweeps from a full map without running dry; all overflow in one
bank at depth 10 (119 overflow words for 128 words, as at 1,024 words); the
credit in cycle t+6 with ``INDEX`` in the last overflow word; the 1,792 flops
of the maps and the C and P bits, the longest frame of 641 words,
``MAP_BUSY`` at most 136 cycles, the FIFO entry of 38 bits in 46, and the
macro area of 4,348.4 um2.
