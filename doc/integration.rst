Crocodile-DMX integration notes
===============================

The link chip carries eight ports, and each is one instance of the hardened
block ``crocodile_dmx``. The block is about 241 x 123 um, with the long side
east to west (241.38 x 122.85 um in the depth trial placement at the chosen
buffer depth), and uses M1 to M7 only, so M8 and M9 above it are free for
the chip's grid and routing. These notes give what the chip needs from its
side. The ports, registers and sequences are specified in *Crocodile-DMX
interface*, and the design in *Crocodile-DMX plan*.

Clock
-----

``core_clk`` enters at the southwest corner of the block, on the south edge,
from the PLL beside the SerDes. Inside the block a root buffer at the pin
drives a trunk of about 170 um to the middle of the die, which feeds a spine
with taps north and south. The insertion delay from the pin to the mean
register clock is planned at 300 ps at the slow corner and capped at 350 ps,
with skew within 80 ps. The macro clock pins are balanced with the
registers.

.. list-table:: Insertion, measured on the trial routing
   :header-rows: 1

   * - Corner
     - Mean
     - Latest
     - Skew
   * - Slow
     - 262 ps
     - 285 ps
     - 35 ps
   * - Typical
     - 202 ps
     - 224 ps
     - 30 ps
   * - Fast
     - 169 ps
     - 190 ps
     - 31 ps

The measured figure of each delivered database is given with its hand-off.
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
x = 10.26 + 10.8n um. The depth trial placement at the chosen buffer depth
has 22 straps of each net (n = 0 to 21).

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
show the share met at those ends, and the figure is left to the block's IR
analysis, which has not yet been run. If your grid differs from this
assumption, the block's IR analysis must be run again with your feed points.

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
netlist. The SerDes and PCS should sit to the west of the block, the
emulator fabric and the emulation clock controller to the east.

Timing at the ports
-------------------

Every port is single-cycle on its clock. The chip gets this share of the
clock period outside the block, counted from the mean clock arrival at the
block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - At 0.980 ns
     - At 0.943 ns
   * - ``pcs_*``
     - 35%
     - 343 ps
     - 330 ps
   * - ``fab_*``
     - 50%
     - 490 ps
     - 471.5 ps
   * - ``ctl_*``
     - 55%
     - 539 ps
     - 518.7 ps
   * - ``apb_*``
     - 4 ns
     - 4 ns
     - 4 ns

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
5 fF load on each output. A stronger load or a weaker driver at the chip
level must be timed again.

Link partner and fabric
-----------------------

The two ends of a link must agree on these points:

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
- Drive ``fab_in_last`` on beat 127 only. The block counts beats itself and
  flags a mismatch.
- After a restart (a core reset or initialization at either end, or a
  framing error), send the current emulation cycle again from beat 0, once
  ``fab_in_ready`` rises. The block takes nothing before that, and the
  steps are given in *Crocodile-DMX interface*, section *Restart sequence*.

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
flops shift out their inverted output. The chain lengths are given with the
hand-off.

Hand-off views
--------------

Both databases are delivered, the base revision at 1.02 GHz and the stepping
at 1.06 GHz, each with these views:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block, with the SRAM macros as empty cells
   * - LEF
     - Abstract with pins, obstructions on M1 to M7, and the M7 supply straps
   * - Liberty
     - Timing model of the block at the corners that it was signed off at
   * - Netlist
     - Verilog netlist of the routed block, with the SRAM macros as
       instances
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes

The kit's SRAM macros come with typical-only Liberty and abstract views
without GDS. The block's timing applies a 10% derate on every macro path,
the power and IR analyses charge each macro a fixed 3 mW, and DRC and LVS
see the macros as black boxes. Every figure that rests on these views (macro
timing, power, IR drop, and DRC and LVS inside the macros) is an estimate.
The kit has no layout for these macros, so their cells in the GDS stay empty
and must be filled at chip level.
