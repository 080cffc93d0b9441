Crocodile-DMX integration notes
===============================

The link chip carries eight ports, and each is one instance of the hardened
block ``crocodile_dmx``. The block is 241.38 x 122.85 um, with the long side
east to west, an outline frozen with the RTL. It uses M1 to M7 only, so M8
and M9 above it are free for the chip's grid and routing. These notes give
what the chip needs from its side. The ports, registers and sequences are
specified in *Crocodile-DMX interface*, and the design in *Crocodile-DMX
plan*.

Clock
-----

``core_clk`` enters at the southwest corner of the block, on the south edge,
from the PLL beside the SerDes. Inside the block a root buffer at the pin
drives a trunk of about 170 um to the middle of the die, which feeds a spine
with taps north and south. The insertion delay from the pin to the mean
register clock is planned at 300 ps at the slow corner and capped at 350 ps,
with skew within 80 ps. The macro clock pins are balanced with the
registers.

.. list-table:: Insertion, measured on the routed base of run R08
   :header-rows: 1

   * - Corner
     - Mean
     - Latest
     - Skew
   * - Slow
     - 264 ps
     - 281 ps
     - 33 ps
   * - Typical
     - 205 ps
     - 217 ps
     - 23 ps
   * - Fast
     - 172 ps
     - 184 ps
     - 26 ps

The fast grade's routed tree, measured the same way (run R13), has a mean
insertion of 260.1 ps, a latest of 285.5 ps and a skew of 36.6 ps at the
slow corner, 201.0, 224.5 and 33.6 ps at the typical corner, and 167.6,
189.6 and 33.9 ps at the fast corner.

The insertion that the hand-off views give is in section *Clock insertion
at core_clk* below.
Since all eight ports are the same block, they carry the same insertion
within the spread of one routed tree, and you balance them by delivering
``core_clk`` to the eight pins with equal delay from the spine.

``apb_pclk`` (100 MHz) enters on the north edge with the APB pins and is
asynchronous to ``core_clk``. In scan shift both clocks run at 10 ns.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, running north to
south over the core, 0.544 um wide at a pitch of 10.8 um per net, with the
two nets alternating every 5.4 um. Measured from the block's west die edge,
the VDD straps lie at x = 4.86 + 10.8n um and the VSS straps at
x = 10.26 + 10.8n um. The frozen outline has 22 straps of each net
(n = 0 to 21).

The block's IR analysis feeds the M7 straps at fixed points, which assume
this about the chip's grid:

- The chip's M8 straps run east to west over the block, VDD and VSS each at
  a pitch of 20 um, the two nets alternating every 10 um, six of each.
- Measured from the block's south die edge, the VDD M8 straps lie at
  y = 6.695, 26.695, 46.695, 66.695, 86.695 and 106.695 um, and the VSS M8
  straps at y = 16.695, 36.695, 56.695, 76.695, 96.695 and 116.695 um. These
  positions are centred on a die 123.39 um high, so the outermost M8 strap
  lies 6.695 um inside the south edge (VDD) and inside the north edge (VSS).
  At the other end of each net the last strap lies about 16.7 um inside the
  edge.
- Every M8 strap is connected by V7 vias to every block M7 strap of the same
  net that it crosses. The IR analysis feeds the M7 straps at these
  crossings, 132 for each net.

The static drop limit of 3% per rail is shared between the chip and the
block, since their drops add. The block's share is 2% (14 mV at the typical
0.7 V), measured from the M7 feed points down to the cells and macro pins.
The chip's share is 1% (7 mV), from the bumps down to the V7 vias. The plan
estimates the block's drop at 12.9 mV at about 96 mW under the logic and
10.5 mV under the macros, with both ends of every M7 span fed. The M7 part
of that drop grows with the square of the M8 pitch, and the estimate stays
within the block's share for an M8 pitch of up to about 21 um. The grid
above leaves the VDD M7 straps unfed for about 14 um at the north end and
the VSS straps for about 14 um at the south end. The plan's estimate does not
show the share met at those ends. Sign-off's static IR analysis with these
feed points, at the workload's activity and 3 mW for each SRAM, gives the
block's worst drop:

.. list-table:: Static IR drop and power at the workload (typical corner)
   :header-rows: 1

   * - Revision
     - Worst drop
     - Power
     - Run
   * - Base, 0.980 ns
     - 1.06%
     - 74.8 mW
     - R08
   * - Stepping and m1, 0.943 ns
     - 1.06%
     - 75.0 mW
     - R08
   * - Fast grade, 0.833 ns
     - 1.07% (7.46 mV)
     - 75.9 mW
     - R13
   * - Compact derivative, 0.833 ns
     - 1.24% (8.67 mV)
     - 75.7 mW
     - R17
   * - Low-power derivative, 0.833 ns
     - 1.04% (7.31 mV)
     - 72.9 mW
     - R23

Of the power, 66.0 mW is the SRAMs' fixed charge in every revision. If your
grid differs from this assumption, the block's IR analysis must be run again
with your feed points.

The compact derivative has the same straps at the same pitches and offsets
from its own west die edge: 20 M7 straps of each net, VDD at
x = 4.86 + 10.8n um and VSS at x = 10.26 + 10.8n um (n = 0 to 19). Its IR
analysis assumes the same M8 grid, pitch 20 um per net and centred on its
108.81 um height, which gives five straps of each net: VDD at y = 9.405,
29.405, 49.405, 69.405 and 89.405 um, VSS at y = 19.405, 39.405, 59.405,
79.405 and 99.405 um, 100 crossings for each net. The last VDD strap lies
19.4 um inside the north edge and the first VSS strap 19.4 um inside the
south edge; the derivative's worst VDD drop lies in that north strip
(8.67 mV at (99.4, 100.2) um). A grid with a sixth VDD strap nearer the
north edge was not tried. The low-power derivative has the compact
derivative's straps and feed points.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 52 14 14

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``pcs_tx_data`` and ``pcs_tx_valid`` in the north half,
       ``pcs_rx_data`` and ``pcs_rx_valid`` in the south half
     - M4, M6
     - 514
   * - East
     - ``fab_in_*`` in the north half, ``fab_out_*`` in the south half,
       and ``ctl_stall``, ``ctl_credit_out`` and ``ctl_credit_in`` at the
       middle
     - M4, M6
     - 521
   * - North, middle
     - ``apb_*``, ``apb_pclk``, ``apb_presetn``
     - M5, M7
     - 84
   * - South, west half
     - ``core_clk`` and ``core_rst_n`` at the southwest corner, then
       ``scan_en``, ``test_mode``, ``scan_in[31:0]`` and ``scan_out[31:0]``
     - M5, M7
     - 68

Pin positions are set by the block's floorplan and are frozen with the
netlist. The fast grade has the base's pins, every shape where the base has
it, so either grade fits the same footprint and the same chip routes; its
sign-off holds the outline, the pins and their order against the base's
final DEF. The SerDes and PCS should sit to the west of the block, the
emulator fabric and the emulation clock controller to the east.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative's die is 217.62 x 108.81 um (23,679 um2) with its
core 2.16 um inside each edge, against the base's 241.38 x 122.85 um. Every
pin stays on the base's edge and layer, in the base's order along that
edge, so the chip connects it as the base; its sign-off holds the pin order
against the base's final DEF. The positions are new. Each follows from the
base's by one rule for its edge, measured along the edge from the die's
southwest corner, and then stands on the nearest free track of its layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Base position to compact position
     - Largest distance from the rule
   * - West, east
     - y' = 0.885714 y (108.81 / 122.85)
     - 0.57 um (west), 0.23 um (east)
   * - South
     - x' = 0.901566 x (217.62 / 241.38)
     - 0.22 um
   * - North
     - x' = x - 1.97 um
     - 0.05 um

The exact shapes are in the compact folder's DEF and LEF, and in
``flow/variants/compact_pins.txt``. The APB pins lie between x = 111.1 and
126.3 um, in the north macro row's gap, whose middle is 9.9 um east of the
die's middle. The east edge's ``ctl_*`` pins stay within 2 um of its middle
(54.4 um).

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

The low-power derivative is a drop-in for the compact derivative: the same
die, pins, layers and pin shapes, which its sign-off holds against the
compact derivative's final DEF, the same function and ``ID`` (0x444D5802),
the same straps and feed points, and the same port budgets at 0.833 ns. It
takes 72.9 mW at the workload against 75.7 mW, of which 66.0 mW is the
SRAMs' fixed charge in both, so its logic takes 6.91 mW against 9.69 mW. Its
clock tree is its own: the insertion and skew are in section *Clock
insertion at core_clk*, and a chip that balances the compact derivative on
the spine must take the low-power derivative's figures from its own views.

Timing at the ports
-------------------

Every port is single-cycle on its clock. The chip gets this share of the
clock period outside the block, counted from the mean clock arrival at the
block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - At 0.980 ns
     - At 0.943 ns
     - At 0.833 ns
   * - ``pcs_*``
     - 35%
     - 343 ps
     - 330 ps
     - 291.6 ps
   * - ``fab_*``
     - 50%
     - 490 ps
     - 471.5 ps
     - 416.5 ps
   * - ``ctl_*``
     - 55%
     - 539 ps
     - 518.7 ps
     - 458.2 ps
   * - ``apb_*``
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
5 fF load on each output. A stronger load or a weaker driver at the chip
level must be timed again.

Link partner and fabric
-----------------------

The two ends of a link must agree on these points:

- Both ends are revision p512, or neither is (section *Revision p512*).
- RX_WBUF_DEPTH (10 entries) must be the same at both ends. The transmitter
  models the far end's write buffers with its own depth, so a far end with a
  smaller buffer gets ``OVERRUN`` framing errors, and one with a larger
  buffer only loses throughput.
- Each end's RX slot table and ``RX_SLOTS`` must equal the far end's TX slot
  table and ``TX_SLOTS``.
- The PCS must deliver the words of a frame on consecutive cycles, in order,
  with ``pcs_rx_valid`` high for exactly those words, and must never shorten
  the gap between two frames. The transmitter's model of the far end's
  buffers is exact only under a constant link latency.
- ``ctl_credit_out`` must reach the far end's ``ctl_credit_in`` as one
  one-cycle pulse per credit. Two credits must never merge into one pulse.
  The transport's latency adds to the far end's stall time.

The emulator fabric has these duties:

- Keep the emulation clock stopped while ``ctl_stall`` is high.
- Drive ``fab_in_last`` on the last beat of each emulation cycle only, beat
  127, or beat 63 in p512. The block counts beats itself and flags a
  mismatch.
- After a restart (a core reset or initialization at either end, or a
  framing error), send the current emulation cycle again from beat 0, once
  ``fab_in_ready`` rises. The block takes nothing before that, and the
  steps are given in *Crocodile-DMX interface*, section *Restart sequence*.
- Drop a stream-out that a core reset or initialization of this end cuts
  (``fab_out_valid`` falls before the beat with ``fab_out_last`` has been
  taken), and take the next stream-out from beat 0.

Revision wd
-----------

Revision wd is the low-power derivative with a credit watchdog. It is made
by a functional ECO on the low-power derivative's routed database: the
watchdog's cells are placed in free sites, and the pins, the outline, the
place of every cell of the low-power derivative and its clock tree are kept.
Its sign-off holds these against the low-power derivative's final DEF. wd is
therefore a drop-in for the low-power derivative and for the compact
derivative: the same die, pins, layers, pin shapes, straps and feed points,
and the same port budgets at 0.833 ns. The chip needs no change of
floorplan, routing or grid to take it. Its timing, power and insertion
delay are those of its own views in the ``wd/`` folder.

Run R29 signed wd off at 0.833 ns with 72.97 mW, a setup slack of
+22.8 ps, a hold slack of +9.0 ps and an IR drop of 1.04%.

Firmware sees the changes below. Every other register and every sequence of
*Crocodile-DMX interface* stays as in the low-power derivative. While
``CREDIT_TIMEOUT`` is 0, which is its reset value, wd behaves as the
low-power derivative cycle for cycle, apart from the ``ID`` byte and the
access to 0x024, so firmware written for the earlier revisions runs
unchanged.

.. list-table:: Registers of revision wd that differ from the low-power derivative
   :header-rows: 1
   :widths: 10 20 70

   * - Address
     - Register
     - In revision wd
   * - 0x000
     - ``ID``
     - reads ``0x444D5803`` (revision byte 0x03)
   * - 0x014
     - ``ERR_CAUSE``
     - bit 9 ``CREDIT_TIMEOUT`` is set when the watchdog fires. The error
       is counted by ``ERR_COUNT`` and sets ``STATUS.LINK_ERR``, and the
       link stops as on a framing error until you initialize it with
       ``CTRL.INIT``
   * - 0x024
     - ``CREDIT_TIMEOUT``
     - new, RW, bits 15 to 0: the number of core cycles that a frame may
       wait for its credit, 0 (the watchdog is off) to 65,535. Reset value
       0. ``INIT`` keeps it, and a core reset clears it

On every earlier revision an access to 0x024 gets ``PSLVERR``. Firmware can
therefore tell wd either from the revision byte of ``ID`` or by reading
0x024 and checking that the access completes without ``PSLVERR``. The
limit is counted from the cycle after this end's marker, so it must cover
the whole credit round trip: the link's latency to the far end, the far
end's 7 cycles to return the credit, and the latency of the credit's way
back. A smaller value stops a healthy link. The exact firing cycle is given
in *Crocodile-DMX interface*, section *Credit watchdog*.

The ``wd/`` hand-off folder holds the same files as ``lp/``, and two more
that record the ECO, both listed in ``MANIFEST.csv``: ``eco_report.txt``,
the report of the ECO stage, and ``patch.tsv``, the patch that it applied.

Revision p512
-------------

Revision p512 is the port of the sixteen-port link chip, for partitions that
carry at most 512 signal words per emulation cycle. It has wd's registers,
credits, stall and credit watchdog, and the same link format, link rate and
fabric bus, but it carries words 0 to 511 only. Its emulation cycle is 64
beats in and out, and its slot tables hold 128 entries, whose row fields
you write below 64. It runs ``core_clk`` at 0.833 ns, with the port budgets
of that column in section *Timing at the ports*. The outline, pins, power
straps and clock insertion given above belong to the 1,024-word revisions,
and p512's are those of its own layout. The differences at the ports and
registers are listed in *Crocodile-DMX interface*, section *Revisions*.

The die of p512 is 200.34 x 100.17 um, with the base's pins in the base's
order on each edge (``flow/variants/p512_pins.txt``). Its M7 straps are at
half the other revisions' pitch: 36 straps of each net, VDD at
x = 4.86 + 5.4n um and VSS at x = 7.56 + 5.4n um (n = 0 to 35) from its west
die edge. Its IR analysis assumes the M8 grid above, pitch 20 um per net and
centred on its 100.17 um height: VDD at y = 5.085, 25.085, 45.085, 65.085
and 85.085 um, VSS at y = 15.085, 35.085, 55.085, 75.085 and 95.085 um. The
outline comes from the trial placement of run R28 and is proposed, not yet
signed off.

Both ends of a p512 link must be p512. The link format is the same at both
sizes, so a link between a p512 and a 1,024-word port (any other revision)
starts without complaint, and the block cannot tell that the far end has
the other size. What each end then sees:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Direction
     - What the receiving end sees
   * - 1,024-word port to p512
     - The p512 lands overflow words of words 0 to 511. The first overflow
       word that carries a word of 512 or above is the framing error
       ``INDEX``, so the p512 stops the link, returns no credit for that
       frame and holds ``ctl_stall`` high until initialization. The
       1,024-word port then waits for that credit, and a wd with its
       watchdog on stops its own link when the limit is reached. A
       scheduled word whose entry has a row of 64 or more is written into
       row (row - 64) at the p512, over the wrong words and without an
       error. A schedule of more than 128 slots cannot be
       mirrored in the p512's RX table, and the p512 decodes the words past
       its ``RX_SLOTS`` as headers, which most likely, but not surely, gives
       a framing error.
   * - p512 to 1,024-word port
     - Every frame is well formed. The far end lands words 0 to 511 and
       never writes words 512 to 1,023, which keep the zeros of its last
       initialization. It streams out all 128 beats, beats 64 to 127 as
       zeros, and reports no error. A slot entry that the p512's software
       wrote with a row of 64 or more is sent from row (row - 64), but the
       far end writes it into the row as written.

A link carries both directions, so a mixed link shows both rows at once.
The p512 stops on ``INDEX`` as soon as a word of 512 or above at the other
end changes outside the schedule, and the 1,024-word end streams zeros for
the words that it never receives. Firmware must therefore check the size
before it enables a link. The revision byte of ``ID`` (0x000) tells the
sizes apart: 0x04 is p512, and 0x01, 0x02 and 0x03 are 1,024-word ports.
Read ``ID`` at both ends during the restart sequence, before step 5 of
*Crocodile-DMX interface*, section *Restart sequence*, and set ``RX_EN`` and
``TX_EN`` only when both ends read 0x04 or neither does. An access to 0x024
completes without ``PSLVERR`` on p512 as on wd, so that access alone no
longer tells wd apart. Use the revision byte for that too.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - Held high in scan, bypasses the reset synchronizers
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - Core chains on ``core_clk``, at most about 600 flops each (439 or 440
       in the depth trial placement at the chosen buffer depth)
   * - ``scan_in[31]``, ``scan_out[31]``
     - The APB domain's chain on ``apb_pclk``

Shift runs at 100 MHz on both clocks. Every chain inverts, because the scan
flops shift out their inverted output. The flops of every chain, in order,
are listed in ``scan_chains.txt`` of each hand-off folder.

Hand-off views
--------------

Seven revisions are delivered, the base at 1.02 GHz, the stepping at
1.06 GHz, revision m1 at 1.06 GHz, and the fast grade, the compact
derivative, the low-power derivative and revision wd at 1.20 GHz, each as
one folder of views. ``make handoff`` writes the views of
each routed database and then copies them into its folder under
``build/crocodile_dmx/handoff/``. The layouts that sign-off reads stay where
the flow writes them, and the folders hold copies of them.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 22 16 44

   * - Folder
     - Revision
     - ``core_clk``
     - Database
   * - ``base/``
     - Base, 1.02 GHz
     - 0.980 ns
     - The routed base after its last-violation ECO round
   * - ``step/``
     - Stepping, 1.06 GHz
     - 0.943 ns
     - The base after the stepping's timing ECO rounds, with the function,
       macros, pins, clock tree and placement of the base
   * - ``m1/``
     - m1, 1.06 GHz
     - 0.943 ns
     - The stepping with the change of revision m1 (``ERR_COUNT`` kept
       across ``INIT``, revision byte 0x02) made in M1 to M4 and V1 to V3
       alone, on spare cells and the revision ties; every cell and every
       layer from V4 up as the stepping has them
   * - ``fast/``
     - Fast grade, 1.20 GHz
     - 0.833 ns
     - m1's function (``ID`` 0x444D5802) implemented anew from the RTL at
       0.833 ns, in the base's outline with the base's pins; its own
       placement, clock tree, routing, scan chains and spare map
   * - ``compact/``
     - Compact derivative, 1.20 GHz
     - 0.833 ns
     - The fast grade's function and clock implemented anew in a die of
       217.62 x 108.81 um, with the base's pins in the base's order on each
       edge (section *Compact derivative* under *Pins*)
   * - ``lp/``
     - Low-power derivative, 1.20 GHz
     - 0.833 ns
     - A drop-in for the compact derivative with its logic power recovered:
       the compact derivative's die, pins and pin shapes, its own netlist,
       placement, clock tree and routing (section *Low-power derivative*
       under *Pins*)
   * - ``wd/``
     - Revision wd, 1.20 GHz
     - 0.833 ns
     - The low-power derivative with the credit watchdog added by a
       functional ECO on its routed database (``ID`` 0x444D5803); its
       pins, outline, placement and clock tree, with the added cells in
       free sites (section *Revision wd*)

The folders hold the same files:

.. list-table:: Files of a revision
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``crocodile_dmx.gds``
     - Layout of the block, with the SRAM macros as empty cells
   * - ``crocodile_dmx.def``
     - The routed database in DEF
   * - ``crocodile_dmx.lef``
     - Abstract with the signal pins, the ``VDD`` and ``VSS`` straps on M7,
       and obstructions over the whole die on M1 to M7
   * - ``crocodile_dmx.v``
     - Netlist of the routed block without tap and filler cells, with the
       SRAM macros as instances
   * - ``crocodile_dmx.slow.spef``, ``crocodile_dmx.typical.spef``,
       ``crocodile_dmx.fast.spef``
     - Extracted parasitics of each corner
   * - ``crocodile_dmx_slow.lib``, ``crocodile_dmx_typical.lib``,
       ``crocodile_dmx_fast.lib``
     - Liberty timing model of the block in the ``func`` mode at each corner
   * - ``crocodile_dmx.func.slow.sdc`` and so on, six files
     - Constraints of the block in each mode (``func``, ``shift``) at each
       corner (``slow``, ``typical``, ``fast``), at the revision's period
   * - ``scan_chains.txt``
     - One line for each scan chain: its number, its length and its flops
       from ``scan_in`` to ``scan_out``
   * - ``spare_map.csv``
     - One row for each spare cell and revision tie: instance, cell, place
       in um and cluster, for a later metal-only change
   * - ``metal_change_report.txt``
     - In ``m1/`` only: the spares used, the nets changed, the wire added and
       the layers touched by the metal-only change
   * - ``MANIFEST.csv``
     - One row for each file above: its name, revision, commit, view,
       corner or mode, and SHA-256 checksum

The commit in the manifest is that of the checkout which built the folder.
It ends in ``-dirty`` when the checkout had changes that were not
committed. Deliver only folders whose commit has no such mark.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - Slow
     - SS
     - 0.63 V
     - 100 C
   * - Typical
     - TT
     - 0.70 V
     - 25 C
   * - Fast
     - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so the three SPEF files of a
revision are the same. The SRAM macros have typical views only, and every
corner reads them.

Abstract
~~~~~~~~

``make check-abstract`` holds the abstract of each revision to the
floorplan. It checks the outline of 241.38 x 122.85 um, every signal pin on
its edge and layer as given in section *Pins*, the M7 straps of section
*Power* on their pitch, one pin for each port of the revision's netlist, and
that no shape of the block lies on V7, M8 or above.

Liberty views
~~~~~~~~~~~~~

Each view was written in a session that loaded its corner alone, so the
fast view has the fast clock-to-output and shows hold at your level. The
views were written from the ``func`` constraints without the driving cells
at the inputs, so no driver is counted into the arcs. Your own drivers and
loads apply instead.

The setup, hold and clock-to-output arcs already contain the block's
on-chip variation derate (5%, and 10% on the SRAM macros), so you must not
apply your cell derate to the ``crocodile_dmx`` cell again. The clock tree
tables below carry no derate.

Because ``func`` holds ``scan_en`` and ``test_mode`` at 0, the views have no
arcs on these two pins. Time them at your level flat, with the netlist, the
SPEF and the ``shift`` constraints.

Clock insertion at ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view gives the insertion delay from the ``core_clk`` pin as
the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of that pin,
against the input transition at the pin. These are the earliest and the
latest arrival over the register and macro clock pins of ``core_clk``
(13,834 pins in run R08, 42 of them on macros and 130 on spare flops). Your tree builder reads them to
balance the eight ports on the spine.

.. list-table:: Insertion of the rising edge at a 20 ps input transition (views of run R08)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - Slow
     - 240.2 ps
     - 284.9 ps
   * - Typical
     - 189.8 ps
     - 222.0 ps
   * - Fast
     - 155.3 ps
     - 188.9 ps

The base, the stepping and m1 give the same figures, because the stepping's
ECO rounds and the change of m1 leave the clock tree of the base. At the slow corner the latest
arrival stays within the 350 ps cap over the whole table, which reaches an
input transition of 305 ps (324.0 ps there). The figures of a delivered run are read from its
own views in the same way.

The fast grade has a clock tree of its own, built by the same scripts with
the same root, trunk, spine and taps, so its insertion lies close to the
base's and the chip balances it on the same spine.

.. list-table:: Fast grade: insertion of the rising edge at a 20 ps input transition (views of run R13)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - Slow
     - 239.9 ps
     - 289.1 ps
   * - Typical
     - 186.1 ps
     - 228.6 ps
   * - Fast
     - 152.5 ps
     - 194.2 ps

At the slow corner its latest rising arrival stays within the 350 ps cap
over the whole table, which reaches an input transition of 319 ps (328.1 ps
there).

The compact derivative's tree is built by the same scripts in its smaller
outline, with the root at the same southwest corner, so its insertion is a
little shorter than the base's.

.. list-table:: Compact derivative: insertion of the rising edge at a 20 ps input transition (views of run R17)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - Slow
     - 225.9 ps
     - 279.6 ps
   * - Typical
     - 178.5 ps
     - 219.1 ps
   * - Fast
     - 149.7 ps
     - 185.2 ps

At the slow corner its latest rising arrival reaches 319.1 ps at the
table's largest input transition of 319 ps, within the 350 ps cap.

The low-power derivative's tree is built by the same scripts over the 56
new register clock gates. Its spread is close to the compact derivative's
(41.7 ps against 41.3 ps at the slow corner, run R23), and its latest sink
about 14 ps later.

.. list-table:: Low-power derivative: insertion of the rising edge at a 20 ps input transition (views of run R23)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - Slow
     - 238.2 ps
     - 293.3 ps
   * - Typical
     - 184.3 ps
     - 228.9 ps
   * - Fast
     - 151.1 ps
     - 191.7 ps

At the slow corner its latest rising arrival reaches 332.6 ps at the
table's largest input transition of 319 ps, within the 350 ps cap.

Constraints
~~~~~~~~~~~

Each revision's folder holds six SDC files, one for each mode and corner:
``crocodile_dmx.MODE.CORNER.sdc`` for the modes ``func`` and ``shift`` and
the corners ``slow``, ``typical`` and ``fast``. The router wrote each of
them after it had read the project's constraints of the mode on the routed
block, in a session that loaded that corner's Liberty and parasitics alone.
They contain only plain SDC commands, with the revision's period and every
port budget as numbers. Times are in ps and capacitances in fF, the units
of the kit's Liberty, and the files set no units of their own. The files
name cells of the netlist, so they serve for timing the block alone or
flat.

Each port delay counts from the clock arrival at one register of the block,
given by ``-reference_pin``. The project's constraints choose it with the
sign-off command's ``at_mean_arrival``: of the rising-edge registers of the
clock, the one whose arrival lies nearest the mean arrival at all of them.
Sign-off times each corner in a session of its own and so chooses that
register at each corner, and the files are derived the same way, one corner
at a time with that corner's parasitics from the hand-off SPEF. Use each
corner's file at that corner. The register differs between the corners
because the tree's spread differs; the log of each file's session names it
(``view:`` lines of ``sdc_MODE.CORNER.log`` beside the views). Sign-off
extracts parasitics of its own, which put the tree a few ps later, and it
may choose another register near the mean: on the fast grade's layout of
run R12 the two choices lay within 0.5 ps of each other at the slow and
the fast corner, so a budget read from a file differs from sign-off's by
less than that. Until release 1.1 the folder had one file for each mode,
written with the slow and fast corners loaded together, whose single
reference pin lay nearest the mean at both, so the budgets read from it
were a few ps off sign-off's at either corner.

For ``shift``, ``core_clk`` runs at 10 ns in every revision.

Power and estimates
~~~~~~~~~~~~~~~~~~~

The views carry no power grid model. The block's IR analysis assumed the
chip grid given in section *Power*, with the M8 straps crossing the block's
M7 straps at the stated positions. If your grid differs, the block's IR
analysis must be run again with your feed points.

The kit's SRAM macros come with typical-only Liberty and abstract views
without GDS. The block's timing applies a 10% derate on every macro path,
the power and IR analyses charge each macro a fixed 3 mW, and DRC and LVS
see the macros as black boxes. These figures rest on those views and are
estimates:

- every timing path through a macro, and the minimum period in the Liberty
  views, which the block's internal paths set
- the slow and fast insertion into the macro clock pins, since their 25 fF
  load is a typical figure
- the block's power and static IR drop
- DRC and LVS inside the macros

The kit has no layout for these macros, so their cells in the GDS stay empty
and must be filled at chip level.
