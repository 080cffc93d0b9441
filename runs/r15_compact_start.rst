R15: the fast grade's netlist in the compact outline, with the base's floorplan rules
====================================================================================

``make VARIANT=compact`` through the hand-off views in the main checkout,
eight threads, with the variant as committed in ``57e2758`` but an empty
``flow/variants/compact_backend.tcl``: the fast grade's netlist and back-end
settings, placed in the 217.62 x 108.81 um die (23,679 um2, 79.9% of the
base's 29,654 um2) with the base's floorplan rules fitted to it. Then
``make congestion`` at placement and after the clock tree, ``make
timing-classes`` at each stage, ``make hold-causes`` on the hand-off views,
and ``signoff run signoff/crocodile_dmx_compact.toml -j 7`` (22 minutes).

Fitting the rules
-----------------

The core is 213.30 x 104.49 um (387 rows) inside the base's 2.16 um margins,
so the die is exactly 2:1. The base lays the north row from the APB gap at
the die's middle. Here that would put the TX slot table 1.3 um west of the
core, so the row is laid from the west instead: the table one 8.64 um
channel in from the core edge (its pins face west, as in the base), then the
six change FIFOs, the 17.28 um APB gap and the east group. The gap's middle
lies at x = 118.72 um, 9.9 um east of the die's middle, and 7.7 um of the
core's width is left east of the row. The south row keeps the base's rules
(RX slot table 21.6 um in, banks centred) unchanged.

The pins are the base's, edge by edge (``scripts/pin_list.py --fit``): west
and east scaled by 108.81 / 122.85 = 0.885714, south by 217.62 / 241.38 =
0.901566, and north shifted by -1.97 um, so that the APB pins keep their
place in the gap. Every pin keeps its layer and its order, and stands on a
track of its layer, at most 0.57 um from the rule (west edge, where the
pins are densest).

The first placement stopped: a revision tie lay on the TX slot table after
global placement (final overflow 0.0997 at the base's density of 0.62,
against a feasible density of 0.629, GPL-1004), and no free pair of sites
lay within 40 sites and 8 rows of it. The tie pairing now moves a pair to
the nearest free pair of sites, and the placement density is 0.70 (the
cells fill 60.6% of the free core, GPL-0019). The final overflow stayed at
0.0999, the placer's stopping point.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Figure
   * - Placement
     - +8.4 ps
     - +9.7 ps (slow)
     - 68.9% utilization (DPL-0009), 69% by ``report_design_area``
   * - Clock tree
     - +1.3 ps
     - +5.8 ps
     - insertion 261.9 to 294.1 ps (slow), 70% utilization
   * - Global route (before repair)
     - -13.3 ps
     - -7.3 ps
     - 23 gcell edges 35 tracks over the adjusted capacity, all with free
       tracks (GRT-9010)
   * - Routed
     - +27.0 ps
     - +13.5 ps
     - 0 router violations, insertion 235.6 to 275.0 ps (slow)
   * - Last-violation ECO
     - +27.0 ps
     - +14.3 ps
     - 15 cells added
   * - Sign-off
     - +38.0 ps
     - +14.1 ps
     - 28 checks passed; IR and record failed (below)

Sign-off failed two checks, and no other. The IR check read the base's feed
points, which lie off this outline's M7 straps (``power.sources: ['M7',
4.86, 106.695] lies on no wire of VDD``), and the record check found no row
for the revision. Power at the workload was 75.7 mW, cell area 8,999 um2,
wire length 493,750 um (the fast grade's R13: 503,950 um).

Worst paths at sign-off, setup at SS and hold at FF (``func``, binding
corners), from sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``. Setup binds inside the sampler, on the
room count into the sweep's lane select::

   Startpoint: u_tx_sampler.room[7]$_DFF_P_
   Endpoint: u_tx_sampler.sweep_lanes[7]$_SDFF_PP0_
                    0.0192    0.0003    0.2708 ^ u_tx_sampler.room[7]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       10    7.8420    0.0383    0.0672    0.3380 ^ u_tx_sampler.room[7]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       43   27.4259    0.0620    0.0489    0.3868 ^ rebuffer2577/Y (BUFx6f_ASAP7_75t_L)
        ... 15 more stages, AND gates of three to five inputs ...
        1    0.7298    0.0190    0.0278    0.9931 ^ _067255_/Y (AND3x1_ASAP7_75t_L)
                                           0.9932   data arrival time
                                           0.0380   slack (MET)

Hold binds on a scan shift link of the streamer's skid buffer, within one
clock leaf::

   Startpoint: u_rx_streamer.g_skid[3].data[24]$_DFF_P_
   Endpoint: u_rx_streamer.g_skid[3].data[58]$_DFF_P_
                    0.0150    0.0006    0.1542 ^ u_rx_streamer.g_skid[3].data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.5127    0.0154    0.0303    0.1845 v u_rx_streamer.g_skid[3].data[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0154    0.0000    0.1846 v u_rx_streamer.g_skid[3].data[58]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0180    0.0026    0.1816 ^ u_rx_streamer.g_skid[3].data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1896   clock uncertainty
                                -0.0254    0.1641   clock reconvergence pessimism
                                 0.0063    0.1705   library hold time
                                           0.0141   slack (MET)

``r15_compact_final.png`` is this run's routed layout, drawn by
``flow/picture.tcl`` from its final DEF.

Congestion
----------

``make congestion`` after placement (global routes over the placed cells,
clock ideal), layer table of the probe's log::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              236483         74052           31.31%             4 /  0 / 23
   M3              526803        165002           31.32%             0 /  0 /  0
   M4              445079        196128           44.07%             1 /  0 /  3
   M5              601994         78307           13.01%             0 /  0 /  0
   M6              469717        220832           47.01%             1 /  0 /  3
   M7              491834         65812           13.38%             0 /  0 /  0
   Total          2771910        800133           28.87%             6 /  0 / 29

The last column is the excess over the adjusted capacity (the capacity less
the layer adjustments), 29 tracks on 18 gcell edges, all horizontal; no
edge is over its real capacity. The worst 10 um tiles (``regions.txt``)::

   tile x 100-110 y 100-110 um: excess   27; macros u_tx_fifo; cells (top) 35 u_change_fifo_5 31 u_tx_frame_builder 9
   tile x  70- 80 y  70- 80 um: excess    1; macros u_tx_fifo; cells (top) 244 u_rx_bank_0 77 u_change_fifo_2 5
   tile x 100-110 y  70- 80 um: excess    1; macros u_tx_fifo; cells (top) 130 u_tx_frame_builder 39 u_change_fifo_5 18
   cells 8500.6 um2, macros 6647.9 um2, core 22287.7 um2: utilization 68.0%, cells over the free core 54.4%

Nearly all the excess is one spot: the top gcell row over change FIFO 5, at
x = 107.7 to 110.0 um, where the APB nets (``apb_pwdata``, ``apb_prdata``,
``apb_paddr``) run west from their pins at the gap's west end to the APB
port buffers, which the placer put in the channel between FIFOs 4 and 5.
After the clock tree the probe read 33 tracks on 20 edges, 29 of them in
that tile. The router cleared it: 0 violations.

``r15_compact_congestion.png`` is the congestion heat map of this
placement (``make congestion-picture``, drawn by OpenROAD from the DEF
over a global route of its own). Routing usage is highest, 90 to 100% of
the adjusted capacity, in the north half of the middle band under the
change FIFOs (x = 30 to 150 um), where the overflow assembly of the eight
FIFOs runs west to the frame builder, and lowest toward the east edge's
south half (about 60%), beside the streamer.

What limits the density
-----------------------

At this outline nothing binds: no edge is over its real capacity, every
timing class met at placement, and the router finished clean. The north
row sets how narrow the outline can become with this arrangement. It
takes 205.6 um of the 213.3 um core (8.64 um channel, 16.72 um table,
twelve 8.36 um macros, six 8.64 um channels, five 2.16 um gaps between
pairs and the table, and the 17.28 um APB gap), so the core cannot narrow
by more than 7.7 um without another arrangement of the TX macros. The
height leaves a middle band of 42.9 um under the FIFOs and 37.3 um under
the shadow banks (the base: 56.9 and 51.3 um), which holds the crossing
buses at 90 to 100% use. The pins do not limit it: the west edge's 514 pins
take 0.21 um each on average, against the tracks' 0.048 um (M4) and
0.064 um (M6).

Setup endpoints by class
------------------------

``make VARIANT=compact timing-classes`` at each stage (slow corner;
"within" is within 3% of the period, 25.0 ps; routed with the hand-off's
slow SPEF). Each cell: failing / within 3% / worst slack in ps ("none": no
endpoint of the class within 15% of the period).

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Routed
   * - Port budgets
     - 0 / 0 / +38.7
     - 8 / 233 / -4.5
     - 0 / 0 / +30.9
   * - Clock skew at the SRAMs
     - not judged
     - 0 / 0 / none
     - 0 / 0 / none
   * - SRAM outputs
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none
   * - SRAM inputs
     - 0 / 0 / +91.7
     - 0 / 1 / +16.8
     - 0 / 0 / +36.2
   * - Inside a unit
     - 0 / 6 / +8.4
     - 0 / 0 / +26.6
     - 0 / 0 / +27.0
   * - Across units
     - 0 / 0 / +61.1
     - 0 / 0 / +36.3
     - 0 / 0 / +50.1
   * - Other
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none

After the clock tree the port budgets were the only class that failed, at
``fab_out_ready`` into the streamer's output registers, whose worst path
starts with a hold cell of 41.4 ps that the tree stage put on the input::

   Startpoint: fab_out_ready (input port clocked by core_clk)
   Endpoint: u_rx_streamer.fab_out_data[21]$_DFFE_PP_
                         416.5  729.7 v input external delay
        6    4.9   12.7   20.9  755.6 v input307/Y (BUFx6f_ASAP7_75t_SL)
        2    1.7   33.0   41.4  797.0 v hold10034/Y (HB1xp67_ASAP7_75t_R)
        ...
                                -24.8   slack (VIOLATED)

That hold cell is there because the constraints, read before any
parasitics, count the port budgets from a register 14 ps later than the
mean arrival (run R16). The routing stage's repair met the class.

Hold cells by cause
-------------------

``make VARIANT=compact hold-causes HOLD_STAGE=final`` on this run's
hand-off views (both corners, the hand-off SPEFs, the port reference chosen
before the parasitics, as the flow did). A chain is the tree of hold cells
below one driver; "surplus" counts the cells whose removal leaves every hold
path through them above 0 ps at both corners, taken together within a chain,
and "keeping 8 ps" the same with 8 ps in hand. "Skew explains" counts chains
whose path fails hold without its cells but meets it with the capture clock
no later than the launch clock.

.. list-table::
   :header-rows: 1

   * - Cause
     - Chains
     - Cells
     - Area (um2)
     - Surplus
     - Keeping 8 ps
     - Skew explains (chains)
   * - Port inputs
     - 543
     - 980
     - 80.76
     - 392
     - 160
     - 223
   * - SRAM pins
     - 1,107
     - 1,335
     - 105.08
     - 496
     - 280
     - 439
   * - Scan shift
     - 557
     - 584
     - 34.07
     - 576
     - 442
     - 8
   * - Clock skew
     - 11
     - 21
     - 1.24
     - 10
     - 10
     - 11
   * - Other
     - 1,096
     - 1,428
     - 83.35
     - 1,428
     - 1,042
     - 0
   * - Total
     - 3,314
     - 4,348
     - 304.50
     - 2,902
     - 1,934
     - 681

Two thirds of the hold cells were surplus on the routed wires. Every cell
classed "other" met hold without it: they were put in at the clock tree
and global route, whose estimated wires time the tree's branches further
apart than the extracted routes do (the receive pipeline's clock gates on
one tap, each later than the one before, 14 ps apart at the median in the
fast grade's layout). The SRAM pins need most of theirs: the SRAM views
ask 50 ps of hold at their inputs, a typical-only figure that the layout
cannot change. The port inputs need theirs for the constraints' minimum
input delay of 0 ps. Run R16 removes what lies in the layout.

Not checked here: the bench on this layout's netlist other than sign-off's
gate simulation, which passed (throughput 1.0 each way, credit 6 cycles).
