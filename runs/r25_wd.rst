R25: revision wd, the credit watchdog patched onto the low-power derivative
===========================================================================

Revision wd is the low-power derivative's routed layout (run R23, equal to
the release run R24) with the credit watchdog of RV-26 added by a scripted
functional patch, not by a new run of lp's flow. ``make VARIANT=wd wd`` ran
in the main checkout at commit ``80b2c24`` on eight threads, and
``signoff run signoff/crocodile_dmx_wd.toml -j 7 --record`` at ``6b22cca``
(26 minutes), which changes no input of the layout. It wrote the revision's
rows of ``runs/signoff.csv``. Final DEF SHA-256 ``5a2a6044...``.

Result::

   PASS  frozen       5 of 5 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  slack        42 of 42 items passed, 189 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  power        4 of 4 items passed, 727 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 1269 s
   PASS  faults       3 of 3 items passed, 145 s
   figures: ... cell_area_um2=9302.1 wire_length_um=5.093e+05 power_mw=72.967 period_ns=0.833
   setup_slack_ns=0.023097 hold_slack_ns=0.00897 ...
   SIGNOFF PASS crocodile_dmx-wd: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals are those of the low-power derivative: a period of at most
0.833 ns, a die area of at most 23,700 um2 (23,679) and a power of at most
74.0 mW (72.97 mW). The frozen check holds lp's pins, outline, placement and
clock tree against lp's final DEF, with the 33 added flops, the 142 removed
cells and the 2 moved cells under ``except``
(``signoff/crocodile_dmx_wd_frozen.toml``, written by
``eco/frozen_except.py``). Sign-off's ``equiv`` compares the final netlist
with the synthesis of the wd RTL and ``rtl`` with the wd RTL itself; both
prove every register.

The patch
---------

``eco/functional_patch.py`` (174 s) compared the 17,503 compare points of
the wd synthesis with lp's final netlist: 15,329 equal by truth table,
2,105 equal by the solver, and 69 changed. Of those, 33 are the new
registers, 34 read one, and two differ on an address decode alone, found
on biased patterns (``core_error``) and by the solver (the control clock
gate's enable, which a write to 0x024 now opens). The changed cones were
copied from the synthesis down to the nets that lp already carries: 238
nets of the cones had a routed net of equal patterns, and 234 of them were
proved equal and reused, 4 refused by the solver.

.. list-table:: The patch
   :header-rows: 1

   * - Item
     - Count
   * - Registers added (scan flops ``SDFHx1``): 16 ``credit_timeout``, 16
       ``credit_wait``, 1 ``credit_timeout_cause``
     - 33
   * - Logic cells added: 80 INV, 38 AO32, 27 AND2, 21 AO332, 18 AO221, 18
       OR2, 16 NAND2, 16 OA211, 14 AO33, 11 OR4, 10 OA332, 8 AO21, 5 AND4,
       5 AO222 and 25 of eleven other kinds
     - 312
   * - lp pins moved to a new function (register inputs, two gate enables)
     - 36
   * - lp cells that nothing read any longer, removed
     - 142
   * - Revision tie pair of ``ID`` bit 0: the readers move from its tie-low
       to its tie-high
     - 1 pair

The second pass over the patched netlist found every one of the 17,503
points equal to the synthesis (``make VARIANT=wd wd-patch``). The flops
follow a chain flop of their clock leaf, 16 in chain 25 and 17 in chain 30,
which now hold 456 and 457 flops against 439 to 440 in the others, within
the plan check's balance rule (5% plus 2).

The first version of the script took every routed net of equal patterns as
an anchor without proof. Four of them differed on rare inputs, and
sign-off's ``equiv`` and ``rtl`` checks of that layout found 40 registers
wrong (``core_read_data``, ``error_count``, ``link_error`` and the new
ones), while the checker of ``make VARIANT=wd wd-equivalence`` ended
``INCONCLUSIVE`` after 12 minutes. That layout was discarded; the anchors are
now proved before use.

On the routed database
----------------------

``eco/functional_apply.tcl`` (24 s on eight threads) placed each new cell at
the centre of the pins it joins, legalized with every lp cell locked, and
repaired slew, setup and hold with every lp cell and every unchanged net
held: 24 repair buffers. It destroyed and routed again the wires of the 772
nets whose pins changed, with 0 router violations, and filled.

.. list-table:: Cells against lp's 55,274 (project's count, patch_cells.tsv)
   :header-rows: 1

   * - Added
     - Moved
     - Resized
     - Removed
     - Share
     - Nets routed again
   * - 369 (312 logic, 33 flops, 24 repair buffers)
     - 2 (by one site, 0.054 um)
     - 0
     - 142
     - 0.93% of the 3% allowed
     - 772

Sign-off's own figures agree: cells_added 369, cells_moved 2, cells_resized
0, cells_removed 142. ``r25_wd_patch_region.png`` marks the added logic
(red), the added flops (blue) and the removed cells (black crosses) in the
region of ``config_regs``, drawn by ``eco/patch_picture.py``;
``r25_wd_final.png`` is the whole layout, drawn by ``flow/picture.tcl``.

Timing
------

Sign-off, ``func`` mode, worst paths at the binding corners. The worst
paths are lp's own and did not change; the patch's paths are not among
them.

.. list-table::
   :header-rows: 1

   * - Check
     - R23/R24 lp
     - R25 wd
   * - Setup, SS: ``fab_in_data[218]`` to ``clockgate$_39``
     - +24.1 ps
     - +23.1 ps
   * - Hold, SS: ``scan_in[10]`` to a row register of RX bank 3
     - +17.6 ps
     - +17.0 ps
   * - Hold, FF: ``a_data[211]`` to ``a_data[115]`` (scan link)
     - +9.0 ps
     - +9.0 ps

``make VARIANT=wd timing-classes CLASS_STAGE=final`` (slow corner): port
budgets +30.9 ps (lp +31.1), SRAM inputs +46.7 (+46.8), inside a unit +35.0
(+35.6, now ``rx_frames`` in ``config_regs``), across units +33.7 (+33.7),
none failing or within 3% of the period. Clock insertion at the slow
corner 249.0 to 290.6 ps, skew 41.6 ps over 13,835 pins (lp 41.7 ps over
13,802); typical 35.4 ps, fast 33.4 ps. SLVT 1.3% of 55,479 cells.

Power
-----

``scripts/power_report.py --compare`` of R24's lp sign-off (A) and this run
(B), workload at 0.833 ns with ``CREDIT_TIMEOUT`` at 64 in B::

   group            A mW    B mW  change mW  change
   total          72.932  72.967     +0.035   +0.0%
   logic           6.914   6.948     +0.035   +0.5%
   clock           3.366   3.375     +0.009   +0.3%
   sequential      2.862   2.888     +0.025   +0.9%
   combinational   0.685   0.686     +0.001   +0.1%

   class           A cells  B cells   A mW   B mW  change mW  change
   clock tree          997      997  3.169  3.177     +0.009   +0.3%
   flops             13726    13759  2.715  2.740     +0.025   +0.9%
   other logic       32190    32364  0.409  0.409     +0.000   +0.0%

The flop class rises by 0.025 mW with the 33 new flops: the 16 of the wait
count are clocked on every edge, the limit behind the control gate and the
cause behind the statistics gate only when those open. IR drop 1.04%.

Wire length
-----------

Sign-off gives 509,298 um of wire against lp's 503,756 um, 5,542 um
(1.10%) more. ``scripts/compare_net_wire.py`` measures each net's routed
wire in two DEFs and sorts the nets whose wires changed. It was run on the
routed DEFs of release 1.5 in run R26's build, lp's (SHA-256
``78adaccd...``) and wd's (``5a2a6044...``, the layout of this run), with
no new layout, in 16 s::

   python3 scripts/compare_net_wire.py build/crocodile_dmx/lp/final/final.def \
     build/crocodile_dmx/wd/final/final.def

Its totals equal sign-off's ``wire_length_um`` of both layouts to the last
nm, layer by layer (503,756.164 and 509,297.746 um). The figure of
503,760 um that this record gave for lp at first was rounded.

The 772 nets that the patch stage lists as routed again are, name for
name, the 369 new nets and the 403 lp nets whose pins changed (142 of them lost every pin with
the removed cells). The router also moved the wires of 161 lp nets whose
pins did not change, and 160 of those pass within 2 um of an added cell's
origin. A net counts in the first class that it matches, in this order:
clock, the watchdog's registers, the read path (``core_read_data``,
``core_error``, ``error_cause``, ``error_count``, ``link_error``, the
revision ties, ``apb_prdata`` and ``apb_pslverr``), repair buffers, other
patch logic, removed cells.

.. list-table:: Nets whose wire changed, lp (R23/R24) against wd (R25)
   :header-rows: 1

   * - Nets
     - Count
     - lp (um)
     - wd (um)
     - Change (um)
   * - New: other patch logic
     - 243
     - 0
     - 2,326.3
     - +2,326.3
   * - New: the watchdog's registers (their outputs and inputs)
     - 66
     - 0
     - 1,069.0
     - +1,069.0
   * - New: read path
     - 34
     - 0
     - 553.6
     - +553.6
   * - New: repair buffers
     - 26
     - 0
     - 884.0
     - +884.0
   * - Pins changed: lp nets joined to patch logic
     - 165
     - 3,998.5
     - 5,462.9
     - +1,464.4
   * - Pins changed: scan enable and scan links of the watchdog's registers
     - 8
     - 202.4
     - 360.2
     - +157.8
   * - Pins changed: read path
     - 34
     - 110.1
     - 223.1
     - +113.0
   * - Pins changed: clock nets that gained the 33 flops
     - 3
     - 67.3
     - 162.7
     - +95.4
   * - Pins changed: lp nets joined to repair buffers
     - 17
     - 470.2
     - 409.8
     - -60.4
   * - Pins changed: lp nets that lost pins of removed cells
     - 34
     - 536.1
     - 409.2
     - -126.9
   * - No pins left: outputs of the 142 removed cells (34 on the read path)
     - 142
     - 961.6
     - 0
     - -961.6
   * - Same pins, wire moved by the router (13 clock nets, +1.1 um)
     - 161
     - 5,079.2
     - 5,106.2
     - +26.9
   * - All
     - 933
     - 11,425.3
     - 16,966.9
     - +5,541.6

The new nets carry 4,833 um of the 5,542 um. The patch placed each logic
cell at the centre of the pins that it joins (in wd's DEF, all 312 lie
between x = 26 and 73 um and y = 62 and 82 um), but several of their inputs
come from registers that lp placed near the die's edges: the APB write data
(``access_data`` and the nets into ``tx_stage_low``, which copies it) in
the north-west corner, and ``init_busy`` and one more buffered signal at
the east edge. These inputs make the ten largest additions (731 um together), in
the script's own lines::

   net12155 new          repair buffers      0.000   114.281  +114.281
   net12157 new          repair buffers      0.000   105.940  +105.940
   net12156 new          repair buffers      0.000    81.210   +81.210
   net11415 reconnected  patch logic         1.080    80.538   +79.458
   _000194_ reconnected  patch logic         3.006    67.650   +64.644
   _000193_ reconnected  patch logic         7.467    71.172   +63.705
   _015695_ reconnected  patch logic        25.746    83.390   +57.644
   net12160 new          repair buffers      0.000    56.336   +56.336
   _000189_ reconnected  patch logic        31.752    86.308   +54.556
   _017118_ reconnected  patch logic         0.252    53.582   +53.330

``net12155`` and ``net12157`` run from repair buffers at x = 169 and
164 um to patch cells at x = 69 um, ``net12156`` from a buffer at
x = 8 um, ``_000193_`` and ``_000194_`` from ``access_data`` bits at
x = 8 um, and ``_000189_`` from one at x = 39 um, all three near the north
edge. The removed cells gave back 962 um. The
router moved the wires of 13 clock nets whose pins did not change, by
1.1 um in all. The classes rest on this design's instance names, and the
distance to an added cell is taken from its origin, not its outline.

The script fails (exit 1) on a DEF that it cannot read. On a copy of wd's
DEF cut at line 900,000 it stopped with ``no END DESIGN, the file is cut
short``. The same cut, closed with ``END NETS`` and ``END DESIGN``, gave
``NETS declares 57152 statements and holds 32904``, a coordinate replaced
by a letter gave ``net _013898_: unread coordinate Q``, and a missing file
gave ``cannot read ...: No such file or directory``.

Project's own checks on this layout
-----------------------------------

- ``make VARIANT=wd wd-equivalence``: the final netlist against the wd RTL,
  clock gates as enables, EQUIVALENT in 13 s.
- ``make VARIANT=wd wd-equivalence-lp``: the final netlist against lp's,
  with the 33 watchdog flops held at 0, bit 0 of the revision tie pair set
  back and ``apb_pslverr`` left out (an access to 0x024 answers it
  differently by design), EQUIVALENT in 34 s. Every other output, all of
  ``apb_prdata`` included, is compared.
- Plan check (``make VARIANT=wd wd-check``): PASS, utilization 72.2%
  judged against lp's routed 72.1%.
- Scan shift of the final netlist with the patched chain file: 32 of 32
  chains pass.
- Clock checks at the three corners and the SLVT share: PASS.

A full run of lp's flow with the wd RTL, to compare the cost of the change
made anew, was not run.
