R05: both revisions signed off from one make signoff
=====================================================

``make signoff`` from a clean checkout of commit ``193cb8c`` in a folder
beside the locked limits, so that ``lock`` was judged, with ``build`` linked
to an empty folder. The first call passed ``--release --record`` to both
sign-offs, which sign-off refuses in one run (``SIGNOFF ERROR: CI and
releases compare figures with the record``); every stage of the flow, the
stepping's ECO rounds, the hand-off folders and the project's own checks had
passed. ``make signoff`` was called again in the same checkout with
``SIGNOFF_FLAGS=--record``: every stage was found up to date by the content
of its inputs, and the two sign-offs ran side by side and wrote
``runs/signoff.csv``. The release bars were then judged in run R06.

.. image:: r05_final.png
   :width: 700

The picture is the routed base of this run.

What changed since R04
----------------------

- The outline is fixed at the figures of the RTL freeze (die
  241.38 x 122.85 um), now a goal of the locked limits.
- The APB bridge lets a request in flight finish its handshake after an APB
  reset alone (design review RV-4); the bench gained the run
  apb_reset_clocks and the grant-order check.
- The clock tree stage stitches the core scan chains again, leaf by leaf of
  the built tree, and hold repair may use the kit's HB delay cells.
- The stepping is built by its own ECO rounds in ``eco/``, and its frozen
  table holds placement too.

Cell growth
-----------

In R04 the routed base held 10,271 hold buffers. ``scripts/cell_growth.py``
sorts the hold cells of a routed DEF by the ends of the chain of hold cells
they sit in. On R04's base 6,158 of them sat on shift links from Q to SI:
the chains were stitched by location in bands across the whole core, so most
links joined flops on different leaves and taps of the tree and saw their
skew and the derate of separate branches. The dont-use pattern for tiny
drives also barred the HB delay cells, so hold repair stacked BUFx2 and BUFx4
cells. After the second stitching, 13,072 of the 13,607 core shift links
join two flops on one clock leaf.

.. list-table:: Routed base, R04 and R05
   :header-rows: 1

   * - Cells (count, area)
     - R04
     - R05
   * - Synthesized logic and scan flops
     - 43,455, 8,064.8 um2
     - 43,478, 8,075.8 um2
   * - Hold repair
     - 10,271, 831.1 um2
     - 3,909, 264.5 um2
   * - of which on shift links from Q to SI
     - 6,158, 482.4 um2
     - 509, 29.8 um2
   * - of which register to register in func
     - 1,984, 162.8 um2
     - 1,683, 102.7 um2
   * - of which at input ports
     - 1,725, 154.9 um2
     - 795, 65.5 um2
   * - of which at SRAM inputs
     - 395, 30.3 um2
     - 920, 66.4 um2
   * - Setup, slew and capacitance repair
     - 5,010, 356.2 um2
     - 5,021, 351.7 um2
   * - Clock tree
     - 759, 136.0 um2
     - 705, 124.8 um2
   * - Port buffers
     - 1,173, 89.9 um2
     - 1,171, 83.1 um2
   * - Tap cells
     - 5,480, 159.8 um2
     - 5,480, 159.8 um2

The hold cells at the SRAM inputs rose from 395 to 920 (30.3 to 66.4 um2);
this run did not examine why. The routed hold margin stayed at 12 ps.

Base revision, 0.980 ns
-----------------------

Sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 2665 s
   PASS  clocks       16 of 16 items passed, 2886 s
   PASS  sdc          21 of 21 items passed, 2889 s
   PASS  drc          3 of 3 items passed, 3108 s
   PASS  mutants      2 of 2 items passed, 3287 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS crocodile_dmx: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``record`` was not applicable because this run wrote the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Setup slack, slow corner
     - +32.2 ps
     - +43.1 ps
   * - Hold slack, fast corner, both modes
     - +11.6 ps
     - +12.6 ps
   * - Clock latency (mean, slow), skew, slew
     - 263, 23.9, 33.1 ps
     - 260, 32.7, 32.8 ps
   * - Placed cells, cell area
     - 60,668, 9,478 um2
     - 54,284, 8,900 um2
   * - Utilization, routed
     - 58.0%
     - 55.9%
   * - Power, macros
     - 74.7, 66.0 mW
     - 74.3, 66.0 mW
   * - Static IR drop
     - 1.088% (7.6 mV)
     - 1.366% (9.6 mV)
   * - Mutants caught, all and control
     - 100%, 85%
     - 100%, 90%

The static drop rose from 1.09% to 1.37%, still under the block's share of
2%; this run did not examine why.

Stepping, 0.943 ns
------------------

The ECO's first round timed the base at 0.943 ns with sign-off's parasitics
(setup +6.1 ps, hold +12.6 ps) and swapped one cell on the worst path from
RVT to LVT; the second round's timing found +16.8 ps and stopped. From the
round's report::

   Instances (54306 in the base)    this round      share   against the base      share
     added                                   0     0.000%                  0     0.000%
     moved                                   0     0.000%                  0     0.000%
     Vt-swapped                              1     0.002%                  1     0.002%
   Budget: 0 added or moved of 1629 (0.000% of the base's 54306 instances, limit 3%)
   SLVT: 204 of 54284 cells (0.376%, cap 32%)
   Equivalence with the frozen RTL: proved

Sign-off::

   PASS  slack        42 of 42 items passed, 692 s
   PASS  frozen       6 of 6 items passed, 870 s
   PASS  clocks       16 of 16 items passed, 2172 s
   PASS  sdc          21 of 21 items passed, 2176 s
   PASS  ir           2 of 2 items passed, 3127 s
   PASS  mutants      2 of 2 items passed, 3308 s
   SIGNOFF PASS crocodile_dmx-step: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The frozen figures agree with the round's report: ``cells_added`` 0,
``cells_moved`` 0, ``cells_resized`` 1 (the swap), ``nets_rerouted`` 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Setup slack at 0.943 ns
     - +14.8 ps (28.3 ps uncertainty, sdc failed)
     - +16.8 ps (29.4 ps uncertainty)
   * - Hold slack
     - +11.6 ps
     - +12.6 ps
   * - Edits against the base
     - 6 added, 2 resized
     - 1 swapped
   * - Power, macros
     - 74.9, 66.0 mW
     - 74.6, 66.0 mW
   * - Static IR drop
     - 1.103%
     - 1.391% (9.7 mV)

Own checks
----------

Run by ``make signoff`` on the same build: clock insertion at most
271.4 ps slow, 209.9 ps typical and 178.0 ps fast, skew 34.7, 29.5 and
29.5 ps (macro clock pins included); SLVT 0.4% on both netlists;
utilization 54.3% after placement; both abstracts pass (514 west, 521 east,
84 north and 68 south pins, 22 straps of each net on M7, nothing on M8 or
M9, outline 241.38 x 122.85 um); scan shift 32 of 32 chains on both
netlists; four-state reset check 9 of 9; both mutant proofs, and both fail
on their bad mutants; IR drop against the block's 2% share on both.

Not run or not judged here: the release bars (run R06); the protocol models
(``make model``, outside ``make signoff``).
