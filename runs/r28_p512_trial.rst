R28: revision p512, trial to placement and global route
=======================================================

``make VARIANT=p512 place`` at commit ``921dae5`` (the p512 RTL of
``eacfb0b`` with the flow variant), eight threads, in a build folder of its
own, then the global-route probe, the timing classes and the pictures of
the placed layout (``make VARIANT=p512 congestion timing-classes
CLASS_STAGE=place CONGESTION_STAGE=place picture congestion-picture``), the
plan check, the equivalence of the placed netlist and the early sign-off.
The run stopped at placement and global route by plan; no clock tree or
detailed route was built. The low-power derivative's figures are from its
build of release 1.5 (run R26), probed the same way.

The outline is derived in *Crocodile-DMX plan*, section *Revision p512:
floorplan*: a 2:1 die of 200.34 x 100.17 um (20,068 um2) around a core of
196.02 x 95.85 um, proposed for the chip. The north macro row, not the cell
area, sets the width, so the die keeps 2:1 at 64% placed utilization
instead of 70%.

.. figure:: r28_p512_place.png
   :width: 600

   Run R28's placed layout: TX row at the north, RX row at the south.

Synthesis
---------

::

   cells 37565
   registers 11827
   threshold mix: LVT 36362, RVT 0, SLVT 1181 (3.1% of 37543 cells)
   synthesized: cells 6139.3 um2, macros 4348.4 um2, 11823 flops to scan

``scripts/unit_area.py`` on both netlists (um2, flops in brackets):

.. list-table::
   :header-rows: 1

   * - Unit
     - lp (R26)
     - p512 (R28)
     - Change
   * - ``tx_sampler``
     - 1,726.0 (2,834)
     - 1,182.7 (2,035)
     - -31%
   * - ``rx_bank`` (4)
     - 2,958.4 (5,628)
     - 2,343.2 (4,556)
     - -21%
   * - ``rx_streamer``
     - 767.0 (1,839)
     - 763.4 (1,836)
     - 0%
   * - ``tx_frame_builder``
     - 519.7 (726)
     - 497.1 (718)
     - -4%
   * - ``rx_word_router``
     - 433.2 (820)
     - 423.5 (808)
     - -2%
   * - ``rx_parser``
     - 424.1 (1,008)
     - 421.3 (1,002)
     - -1%
   * - ``change_fifo`` (8)
     - 272.7 (472)
     - 254.7 (440)
     - -7%
   * - ``config_regs``
     - 140.1 (269)
     - 162.9 (302)
     - +16%, the watchdog
   * - Other units and port gates
     - 91.2 (130)
     - 90.5 (130)
     - 0%
   * - Total
     - 7,332.4 (13,726), 45,458 cells
     - 6,139.3 (11,827), 37,543 cells
     - -16%

The halved groups are as planned: 512 scheduled-map flops, 256 spill-map
flops and 1,024 C and P flops. The estimate from lp's units was 6,294 um2
and 11,859 flops, 2.5% high, mostly in the sampler, whose logic fell by more
than its flops. The macros and all 22 instance paths are those of the base
(``u_tx_sampler.u_tx_shadow_0.u_macro`` and so on), so the floorplan's
queries found each one.

Placement and global route
--------------------------

::

   core 196.020 x 95.850 um, die 200.340 x 100.170 um, planned utilization 62.8%
   power grid: every macro crossed by M5 straps of both nets
   spare: 49 clusters at 50 grid points (29 moved over 1 um to clear a keep-out, 1 dropped), 588 cells, 81.4 um2
   timing at 833 ps: setup WNS 22.8 ps, TNS 0.0 ps, hold WNS 12.2 ps
   Design area 11931 um^2 64% utilization.

.. list-table:: Placement and the global-route probe at 0.833 ns, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - lp (R26)
     - p512 (R28)
   * - Placed setup WNS, TNS
     - +19.0 ps, 0
     - +22.8 ps, 0
   * - Placed hold WNS
     - +9.3 ps
     - +12.2 ps
   * - Cells placed, utilization
     - 8,812 um2, 69.4%
     - 7,467 um2, 62.9%
   * - Global route: congested gcells, tracks over the adjusted capacity
     - 16, 33
     - 1, 1 (M2, horizontal)
   * - Setup WNS, TNS on the global routes
     - -56.8 ps, -1,791.9 ps
     - -100.9 ps, -8,903.0 ps
   * - Worst ``core_clk`` path on the global routes
     - +5.7 ps
     - -6.7 ps

The one gcell over capacity is in the tile at x = 110 to 120 um,
y = 70 to 80 um, just below FIFO 6 and east of the APB gap, where the probe
counts 273 cells of ``u_rx_bank_0``. Layer use on the global routes is M2
32.6%, M3 29.8%, M4 44.2%, M5 12.7%, M6 42.5% and M7 11.6%.

.. figure:: r28_p512_congestion.png
   :width: 600

   Routing congestion of run R28's placed layout, from a global route.

Setup endpoints by class at placement (failing / within 3% of the period /
worst slack in ps), by ``make timing-classes CLASS_STAGE=place``:

.. list-table::
   :header-rows: 1

   * - Class
     - lp (R26)
     - p512 (R28)
   * - Port budgets
     - 0 / 0 / +39.7
     - 0 / 0 / +32.2
   * - SRAM inputs
     - 0 / 0 / +111.4
     - none within 15%
   * - Inside a unit
     - 0 / 1 / +19.0
     - 0 / 2 / +22.8
   * - Across units
     - 0 / 0 / +67.2
     - 0 / 0 / +67.7

Clock skew at the SRAMs, SRAM outputs and other: none within 15% of the
period in either.

Worst paths
-----------

The worst placed path is the low-power derivative's too, inside one bank:
``u_rx_bank_0.head[1]`` to ``u_rx_bank_0.write_state_enable``, 20 stages,
+22.8 ps.

On the global routes the worst is the bound of one core period from
``core_rst_n``, the class that also leads lp's probe (-56.8 ps):
``core_rst_n`` to ``u_rx_streamer.next_row[1]``, -100.9 ps. The pin's net
runs through nine buffers of fanout one to 332.9 ps, then through the
``test_mode`` reset select and seven more stages to 904.2 ps, against
803.2 ps. It is a repair matter of the reset tree, which the back end's
repairs close in lp.

The worst ``core_clk`` path on the global routes is caused by the RTL and
was reported back:

::

   u_tx_sampler.g_shadow_data[3].bank_data[60]/QN   109.8  at (173.8, 84.2) um
   rebuffer5914/Y  INVx1, 11.1 fF                    219.1
   rebuffer5915/Y  INVx1 at x = 127.1 um             351.1
   _42803_/Y       AO332x1 at x = 97.1 um            536.5
   INV, AO221, AO221, OR4, OR3                        772.4
   clockgate$_16/ENA at (56.3, 77.2) um             772.5, required 765.7, slack -6.7

The scheduled word's value leaves the shadow read register at the
northeast and crosses 118 um of the die to the frame builder, where it is
selected and compared with ``link_data`` in the same cycle to make the
enable of the ``CROCODILE_DMX_LP_LINK_OUT`` clock gate of
``u_tx_frame_builder.link_data`` (32 flops). The gate's enable has 37.9 ps
of setup, more than a flop's. At placement the path passed with more than
67 ps, and the loss comes from the two INVx1 that drive the crossing. The
fix belongs in the RTL: a register for the scheduled value at the frame
builder's end of the crossing, ahead of the select and the compare.

A second build of the same commit with the base's placement density of
0.62 instead of 0.70 (the cells fill 51.7% of the free core) was tried for
the one gcell. It moved the gcell to x = 80 to 90 um, left one track over,
lowered the placed WNS to +9.4 ps and the probe's to -126.6 ps, and was not
kept.

Checks
------

``make VARIANT=p512 check``::

   check utilization      pass 63.5% of a 196.0 x 95.9 um core
   check orientation      pass 22 macros upright (R0 or MY)
   check macro_rows       pass 13 north flush, 9 south flush
   check keepouts         pass halos of 1.08 um clear, 10 soft channel blockages
   check pin_sides        pass 1187 signal pins on their edges
   check layers           pass pins, grid and wires on M1 to M7, routing up to M7
   check scan_chains      pass 32 chains, core 378 to 379 flops, APB 84 flops
   check spares           pass 49 clusters of 12 cells, every cell within 15.5 um of one
   check_plan: PASS

``make VARIANT=p512 equivalence`` proved the placed netlist equal to the
p512 RTL, with the clock gates as enables and ``scan_en`` held at 0.

``signoff run signoff/crocodile_dmx_p512.toml --early
build/crocodile_dmx/p512/place/place.def --out build/signoff/p512_early -j 4``
(2.3 minutes)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 137 s
   PASS  exceptions   3 of 3 items passed, 137 s
   PASS  sdc          21 of 21 items passed, 138 s
   SIGNOFF PARTIAL crocodile_dmx-p512 (not signed off): 4 passed; not applicable: lock; ...

The SDC check passed with the 10% derate on the two new SRAM kinds, which
the configuration names through ``macro_names``.

Not run or not met
------------------

- The global route has one track over capacity, not 0.
- The ``core_clk`` path above misses by 6.7 ps on the global routes, and
  the reset bound by 100.9 ps; neither was repaired here.
- No clock tree, detailed route, hand-off views or full sign-off was run, so
  hold, clock insertion and skew, routed timing, power, static IR, DRC and
  LVS of p512 are unknown. The grid's drop at the FIFOs (12.2 mV) is an
  estimate until sign-off's IR check runs. The back-end settings, such as
  the spine columns and tap offsets of the clock tree, are the low-power
  derivative's and were not checked against this outline.
- The lock check did not run, because this worktree has no lock beside it.
- p512 is not in CI, and no bench, scan shift or four-state check ran on
  its netlists here.
- The other revisions were checked before the RTL merge: with the flow's
  shared changes, the base and the low-power derivative gave release 1.5's
  synthesized netlists, placed DEFs and hand-off DEFs byte for byte. The
  six netlists after the RTL merge are compared in
  ``runs/netlists_p512.rst``.
