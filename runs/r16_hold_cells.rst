R16: hold cells by cause, and the removal of those whose cause lies in the layout
================================================================================

``make hold-causes`` on the fast grade's hand-off views of run R13 and on
the compact layout of run R15, then five builds of the compact derivative
from the clock tree on (``make VARIANT=compact BUILD=...``, eight threads,
each in a folder of its own), each judged by its hold cells on its hand-off
views. The hold cells are every cell of the kit's hold-delay masters
(``HB1xp67`` to ``HB4xp67``) and every buffer that hold repair inserted
(named ``hold<N>``). Run R13 counted 3,633 hold cells in the fast grade,
the first kind alone; with the second the fast grade has 4,206.

Causes in the fast grade
------------------------

.. list-table:: Fast grade, hand-off views of run R13
   :header-rows: 1

   * - Cause
     - Chains
     - Cells
     - Area (um2)
     - Surplus (taken together)
     - Keeping 12 ps
   * - Port inputs
     - 533
     - 1,344
     - 99.28
     - 602
     - 492
   * - SRAM pins
     - 1,029
     - 1,254
     - 98.23
     - 365
     - 159
   * - Scan shift
     - 441
     - 448
     - 26.13
     - 447
     - 315
   * - Clock skew
     - 67
     - 112
     - 7.67
     - 45
     - 32
   * - Other
     - 1,009
     - 1,048
     - 61.73
     - 1,048
     - 569
   * - Total
     - 3,079
     - 4,206
     - 293.03
     - 2,507
     - 1,567

Three causes lie in the layout flow rather than in the design or its
constraints:

- The port budgets' reference register. The flow read its constraints
  before any parasitics, so ``at_mean_arrival`` chose
  ``u_rx_bank_2.g_entry[0].data[16]/CLK``, which arrives 14.0 ps (fast) and
  14.5 ps (slow) after the mean arrival of the extracted tree. Input ports
  then looked 14 ps easier on hold and output ports 14 ps harder than
  sign-off sees them, and the last ECO, which loads the fast corner alone,
  added 366 cells at input ports for it.
- Repair on estimated wires. Every cell classed "other" meets hold without
  it on the routed wires. They were put in at the clock tree and the global
  route, whose wire estimates time the receive pipeline's clock gates (one
  tap, each gate later than the one before, median 14.1 ps) further apart
  than the extracted routes do.
- The routed repair's 12 ps margin, which was set to cover the reference
  register's offset above. It added 893 cells, 357 of them "other" and 325
  on scan shift links, nearly all surplus even with 12 ps kept.

The SRAM pins' cells answer the views' 50 ps hold at every SRAM input (a
typical-only figure) and the macro clock gates' arrival; the port inputs'
cells answer the minimum input delay of 0 ps. Neither is the layout's to
remove, and the constraints stay as they are.

Builds
------

Each build changes the one before it, on the compact outline of run R15.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Hold cells
     - Area (um2)
     - Cells
     - Flow hold WNS (fast)
   * - R15
     - the fast grade's settings
     - 4,348
     - 304.50
     - 55,245
     - +14.3 ps
   * - b
     - port reference after parasitics, routed hold margin 8 ps
     - 4,212
     - 296.76
     - 55,075
     - +12.6 ps
   * - c
     - b without hold repair at the clock tree
     - 4,747
     - not kept
     - 55,550
     - +12.6 ps
   * - d
     - b and a recovery of surplus hold cells before the routed repair
     - 3,711
     - 266.65
     - 54,607
     - +11.5 ps
   * - e
     - d without hold repair at the global route
     - 3,258
     - 236.76
     - 54,212
     - +11.4 ps
   * - f
     - e with the recovery after the routed repair
     - 2,612
     - 202.02
     - 53,563
     - +8.6 ps

"Cells" is the last ECO's count of standard cells in the final netlist;
hold WNS is the flow's own, after the last ECO.

b picks the reference register again wherever parasitics are loaded
(``port_reference_after_parasitics``). After the clock tree the setup WNS
rose from +1.3 to +22.8 ps, because the port budgets no longer counted
from a late register.

c left hold to the routing stage. At the global route the fast corner then
read -39.4 ps of hold WNS and -19,630 ps TNS, real misses on the global
routes, and their repair placed more cells than b, so the clock tree's
repair stays.

d took out, after detailed routing, each hold cell whose removal keeps
every hold path through it 8 ps above 0 at both corners, charging each path
with every cell removed from it (``flow/hold_recovery.tcl``): 1,254 of
3,695. But the routed repair that followed added 1,000, since the detailed
routes had left endpoints below 8 ps before the recovery (fast hold WNS
+2.2 ps).

e left out the global route's hold repair, which had put 1,101 cells on
endpoints under its 5 ps margin when only 7 failed, most of them surplus
once routed. The routed repair then added 950.

f runs the recovery after the routed repair, so that it takes out what the
repairs at every stage padded: 1,010 of 3,435. The last ECO then added 187
at the fast corner with its 2 ps margin. This is the compact derivative's
setting (``flow/variants/compact_backend.tcl``).

.. list-table:: Hold cells by cause, R15 against build f
   :header-rows: 1

   * - Cause
     - R15 cells
     - R15 area (um2)
     - f cells
     - f area (um2)
   * - Port inputs
     - 980
     - 80.76
     - 822
     - 71.56
   * - SRAM pins
     - 1,335
     - 105.08
     - 1,101
     - 88.70
   * - Scan shift
     - 584
     - 34.07
     - 235
     - 15.00
   * - Clock skew
     - 21
     - 1.24
     - 137
     - 8.05
   * - Other
     - 1,428
     - 83.35
     - 317
     - 18.71
   * - Total
     - 4,348
     - 304.50
     - 2,612
     - 202.02

Build f has 40% fewer hold cells and 34% less hold cell area than R15, and
1,682 fewer cells in all. The 137 cells now classed "clock skew" are paths
whose hold the recovery left within the margin: without their cells they
would fail, and with the capture clock no later than the launch clock they
would not. The main build of the same settings gave a final DEF
byte-identical to build f's (SHA-256 ``2fde27b3...``), so run R17's
layout picture is build f's.

The recovery times each removal by the cell's own delay on the path. The
wire and load changes of a removal are timed only afterwards, by the
extraction that follows and by the last ECO, which is why f's flow hold
WNS fell from the recovery's 8 ps margin to 1.5 ps before the ECO restored
it to 8.6 ps.

Not done: the clock tree's assignment of the macro clock gates to taps
(run R13's layout hangs the write gate of ``u_rx_bank_0``'s state macro, at
x = 76 um, on the tap at x = 6.3 um, while the bank's registers hang on the
next tap), which accounts for the SRAM pins' cells that skew explains
(474 chains in f). The tree is the same in every revision and was not
changed.
