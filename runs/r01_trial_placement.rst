R01: trial netlist placed
=========================

The first full-size run of the whole RTL through synthesis, floorplan, power
grid, global placement with scan stitching and detailed placement, at commit
``eb80f1a`` (``make flow`` into a build folder of its own, 1 min 47 s on 8 threads).

.. image:: r01_place.png
   :width: 700

Synthesis gave 44,659 cells with 13,651 registers; the floorplan derived a
core of 238.14 x 119.07 um from the synthesized area, and the placed design
holds 50,688 cells at 54.2% utilization. The 13,647 core and APB flops were
swapped to their scan twins and stitched into 31 core chains of 437 or 438
flops and the APB chain of 83.

Timing at placement, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Period
     - Setup WNS
     - TNS
     - Hold WNS
   * - 0.980 ns
     - +75.5 ps
     - 0
     - +18.6 ps
   * - 0.943 ns
     - +39.7 ps
     - 0
     - +18.6 ps

The worst paths at 0.943 ns are logic depth inside one unit, not distance::

   39.7  u_tx_sampler.g_shadow_data[3].bank_data[28] -> u_tx_sampler.allocated[47]
   42.2  u_rx_bank_0.head[2] -> u_rx_bank_0.write_landing_enable
   51.8  u_rx_parser.b_overflow -> u_rx_parser.overflow_words[15]
   52.1  u_tx_sampler.room[4] -> u_tx_sampler.sweep_row[19]

The same flow on ``6393bf0``, before the stream-out buffer fix, gave
+43.2 ps and +7.4 ps, with the 32-bit ``RX_FRAMES`` counter leading. The fix
(a buffer entry selected by comparison, not by an index that can pass the
last entry) is the only RTL difference; no further cause was traced.

The plan check passed all seven items, the placed netlist was proved
equivalent to the RTL with ``scan_en`` held low, and the early sign-off
(``signoff run --early`` on the placed DEF) ended SIGNOFF PARTIAL with lock,
placement taps, exceptions, constraints and SDC passing.

Not run here: clock tree, routing, parasitics, the testbench on the netlist.
Hold is with ideal clocks only; the SRAM inputs need hold buffers after the
tree.
