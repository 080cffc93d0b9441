R28: revision p512, trial to placement and global route
=======================================================

``make VARIANT=p512 place`` at commit ``921dae5`` (the p512 RTL of
``eacfb0b`` with the flow variant), and again at ``c2b33b6`` with the fill
limit on the crossing band (section *Overflow at the crossing band*),
eight threads, in a build folder of its own, then the global-route probe, the timing classes and the pictures of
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

   Run R28's placed layout with the crossing band of the second part below:
   TX row at the north, RX row at the south.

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
32.6%, M3 29.8%, M4 44.2%, M5 12.7%, M6 42.5% and M7 11.6%. The section
*Overflow at the crossing band* below finds its cause and removes it.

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

The checks below were run again on the kept placement.

``make VARIANT=p512 check``::

   check utilization      pass 63.4% of a 196.0 x 95.9 um core
   check orientation      pass 22 macros upright (R0 or MY)
   check macro_rows       pass 13 north flush, 9 south flush
   check keepouts         pass halos of 1.08 um clear, 10 soft channel blockages
   check pin_sides        pass 1187 signal pins on their edges
   check layers           pass pins, grid and wires on M1 to M7, routing up to M7
   check scan_chains      pass 32 chains, core 378 to 379 flops, APB 84 flops
   check spares           pass 49 clusters of 12 cells, every cell within 15.6 um of one
   check_plan: PASS

``make VARIANT=p512 equivalence`` proved the trial's placed netlist equal
to the p512 RTL, with the clock gates as enables and ``scan_en`` held at 0.
It was not run again on the kept placement, whose repairs differ.

``signoff run signoff/crocodile_dmx_p512.toml --early
build/crocodile_dmx/p512/place/place.def --out build/signoff/p512_early -j 4``
(2.1 minutes)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 123 s
   PASS  sdc          21 of 21 items passed, 123 s
   SIGNOFF PARTIAL crocodile_dmx-p512 (not signed off): 4 passed; not applicable: lock; ...

The SDC check passed with the 10% derate on the two new SRAM kinds, which
the configuration names through ``macro_names``.

Overflow at the crossing band
-----------------------------

The router's report names one gcell, and the layer table puts its track on
M2::

   violation type: Horizontal congestion
     comment: capacity:22 usage:23 congestion:1
     bbox = (112.2900, 70.1100) - (112.8600, 70.6800) on Layer -
   M2   223964   72970   32.58%   1 / 0 / 1

The gcell is 10.5 um below the southwest corner of FIFO 6 and clear of
every halo and mouth blockage. The tightest area that the router's log
names, (134.5, 9.1) to (136.8, 11.4) um at 119%, is a fill figure and no
overflow. It lies over ``u_rx_bank_3``'s state macro next to its pin edge
in the south row, and it is unchanged after the fix.

Of the 23 nets through the gcell, 16 have no pin in it. They are the
scheduled words' crossing: the shadow read registers
(``u_tx_sampler.g_shadow_data[*].bank_data``, x = 128 to 150 um,
y = 67 to 75 um), their rebuffers, and their sinks in the frame
builder's select, in the rows at y = 70.2 to 70.7 um between x = 76 and
92 um, where 69 ``OA332`` gates stand packed. The other 7 are local nets of a cluster of
``u_rx_bank_0`` (``copy_select[88]``, ``pending[88]``, their ``OA211``,
``OA331`` and ``NAND2`` gates), whose cells fill 82% of a 5.5 x 1.7 um box
around the gcell against the placer's 0.70. The straps are not the cause.
The VDD M5 strap at x = 112.86 um puts an M2 to M5 via stack on every VDD
rail at the gcell's east edge, but its M2 pads sit on the followpin rails,
which take those M2 tracks anyway, as at every strap of the core. The
density retry of 0.62 moved the overflow to the tile at x = 80 to 90 um,
where the select gates at the other end of the same crossing stand. That
fits a band that is short of tracks along its length rather than one
crowded spot.

The fix holds the fill of that band during global placement only. A
partial placement blockage over x = 75.0 to 128.4 um (from the select
gates to FIFO 7's west edge, where the shadow read registers begin) and
y = 66.0 um up to the FIFO halos at 80.09 um lets cells take 75% of it,
which at the target density of 0.70 is 52%, the mean fill of the free
core. The blockage is removed before repair, legalization and the spare
placement, so the DEF, the plan check and the spares see none of it
(``place_band_limits`` in the p512 settings; a variant that names no band
places exactly as before, and the base's placed DEF kept its sha256
``012ec07a...2e89``).

Three placements were run, each with the global-route probe:

- ``-routability_driven`` global placement, to swell the cells where the
  global route runs over. The placer's routing estimate (top 1% at 1.30 of
  the target) led to no swelling, and the placed DEF was byte for byte the
  trial's. It was not kept.
- The band up to y = 75.0 um only. The crossing's gcell cleared, but one
  track moved just north of the band (93.48, 76.38) um, below FIFO 5, and
  one M6 track over the pin edge of shadow bank 0 (144.21, 87.78) um: 2
  tracks over.
- The band up to the FIFO halos, which covers the whole dark band of the
  congestion picture under the FIFO row. It is kept.

.. list-table:: Run R28 before and after the band, 0.833 ns, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Trial
     - Band to y = 75.0 um
     - Band to the FIFO halos (kept)
   * - Tracks over the adjusted capacity on the global routes
     - 1 (M2)
     - 2 (M2, M6)
     - 0
   * - Placed setup WNS, TNS
     - +22.8 ps, 0
     - +33.7 ps, 0
     - +15.8 ps, 0
   * - Placed hold WNS
     - +12.2 ps
     - +11.9 ps
     - +13.0 ps
   * - Setup WNS, TNS on the global routes
     - -100.9 ps, -8,903.0 ps
     - -64.7 ps, -415.8 ps
     - -42.3 ps, -241.7 ps
   * - Worst ``core_clk`` register path on the global routes
     - -6.7 ps
     - not reported
     - -3.6 ps
   * - Cells placed (probe), cells over the free core
     - 7,467 um2, 51.7%
     - 7,457 um2, 51.6%
     - 7,454 um2, 51.6%
   * - Wire on the global routes
     - 498,789 um
     - 495,229 um
     - 497,920 um

The kept placement's layer use on the global routes is M2 33.1%, M3 29.6%,
M4 44.2%, M5 12.5%, M6 42.5% and M7 11.3%. Its worst path on the global
routes is still the reset bound, now ``core_rst_n`` to
``u_rx_parser.c_second_valid[1]`` at -42.3 ps, and the worst register path
is ``u_rx_bank_0.head[1]`` to ``u_rx_bank_0.write_state_enable`` at
-3.6 ps. The placed WNS fell by 7 ps, to 1.9% of the period, and the worst
placed endpoint is the same bank path. Timing classes at placement (failing
/ within 3% / worst slack in ps): port budgets 0 / 0 / +36.9, SRAM inputs
0 / 0 / +97.9, inside a unit 0 / 2 / +15.8, across units 0 / 0 / +65.7.

.. figure:: r28_p512_congestion.png
   :width: 600

   Routing congestion of run R28's kept placement, from a global route.

The probe left the trial's congestion report in place when the router wrote
none, and so counted the second placement's two gcells for the third. It
now removes the old report before routing and says when none was written.

At the final RTL
----------------

The RTL changed after the trial (the two watchdog mends of p512, 4f34eca).
A clean CI run of commit ``6e980b0``, which holds that RTL and the band,
placed p512 again, and the same probes were run on its placement:

::

   synthesized: cells 6152.3 um2, macros 4348.4 um2, 11823 flops to scan
   timing at 833 ps: setup WNS 42.6 ps, TNS 0.0 ps, hold WNS 13.5 ps
   Total          2396661        671032           28.00%             0 /  0 /  0
   setup WNS -43.2 ps, TNS -640.1 ps at the slow corner on the global routes

No class fails at placement, the global route has no track over capacity,
and CI proved that placement's netlist equal to the p512 RTL, shifted every
scan chain and passed its plan check and early sign-off. The worst path on
the global routes is again the reset bound.

At commit ``2fc40f2`` p512 takes wd's watchdog mends from wd's define, and
its own mask at the top is gone. ``make VARIANT=p512 place check
equivalence`` and ``make VARIANT=p512 congestion CONGESTION_STAGE=place``
on eight threads in the main checkout gave:

::

   synthesized: cells 6186.4 um2, macros 4348.4 um2, 11823 flops to scan
   timing at 833 ps: setup WNS 34.0 ps, TNS 0.0 ps, hold WNS 12.3 ps
   Total          2396406        675031           28.17%             1 /  0 /  2
   tile x 130-140 y  60- 70 um: excess    1; macros u_tx_shadow_0; cells (top) 344 u_rx_bank_3 92 u_tx_frame_builder 3
   tile x  90-100 y  70- 80 um: excess    1; macros none; cells (top) 173 u_tx_frame_builder 29 u_tx_sampler 21
   setup WNS -172.6 ps, TNS -2092.8 ps at the slow corner on the global routes

The placement passed the plan check and was proved equal to the RTL. The
global route now has two M2 tracks over the adjusted capacity, one at the
band's east end under ``u_tx_shadow_0`` and one inside it, so the fill
limit no longer clears the band at this netlist. The five worst paths on
the global routes are the reset bound from ``core_rst_n`` (-172.6 ps to
``u_tx_frame_builder.map_clear``, -105 to -116 ps to ``init_row``); the
worst other path is +1.8 ps. Neither was repaired here.

Not run or not met
------------------

- The global route of the kept placement has no track over capacity. The
  band was judged at placement only, and the clock tree and its repairs
  can still move cells into it, because the later stages know no band.
- The equivalence of the kept placement's netlist was not proved again;
  that of the final RTL's placement was, in CI (above).
- On the global routes the bank path above misses by 3.6 ps and the reset
  bound by 42.3 ps; neither was repaired here. The scheduled words'
  crossing still wants its register at the frame builder's end.
- No clock tree, detailed route, hand-off views or full sign-off was run, so
  hold, clock insertion and skew, routed timing, power, static IR, DRC and
  LVS of p512 are unknown. The grid's drop at the FIFOs (12.2 mV) is an
  estimate until sign-off's IR check runs. The back-end settings, such as
  the spine columns and tap offsets of the clock tree, are the low-power
  derivative's and were not checked against this outline.
- The lock check did not run, because this worktree has no lock beside it.
- No gate-level bench run has been made on p512's netlists. CI now runs
  its bench and its four-state reset check on the RTL and scan shift on
  its placed netlist.
- The other revisions were checked before the RTL merge: with the flow's
  shared changes, the base and the low-power derivative gave release 1.5's
  synthesized netlists, placed DEFs and hand-off DEFs byte for byte. The
  six netlists after the RTL merge are compared in
  ``runs/netlists_p512.rst``.
