R08: base, stepping and revision m1 with spare cells
======================================================

The three revisions of release 1.1 built in one working checkout and signed
off each with ``--record``, which wrote ``runs/signoff.csv``. The base's
design and flow are those of commit ``1c09bad``, the stepping's ECO rounds
those of ``bab8c04``, and the metal-only change of m1 that of ``2271240``;
later commits change neither. Run R09 rebuilt all three from a clean
checkout and judged them against this record with the release bars.

.. image:: r08_final.png
   :width: 700

The picture is the routed base.

What changed since R05
----------------------

- 65 spare clusters of 12 cells over the whole core (780 cells, 108 um2),
  and a revision byte in ``ID`` driven by placed tie cells (RTL change with
  the revision define ``CROCODILE_DMX_M1``).
- M5 straps over the logic at a pitch of 5.4 um, down from 10.8 um.
- The stepping's rounds recover leakage once its margins are met.
- Revision m1, a metal-only change of the stepping, with its own ECO in
  ``eco/`` and its own sign-off configuration.

A first sign-off of this base stopped in every check that reads the final
netlist: each spare tie cell and its net were both named ``spare_00_tie``
and so on, and the netlist reader refused a net with a cell's name. The tie
nets are now ``spare_<cluster>_low`` (commit ``1c09bad``), and the base was
built again from placement.

Cost of the spares, and the two rises of R05
--------------------------------------------

.. list-table:: Base, sign-off figures
   :header-rows: 1

   * - Figure
     - R05
     - R08
   * - Placed cells (taps and macros aside)
     - 54,284
     - 55,701, of them 780 spares
   * - Cell area
     - 8,900 um2
     - 9,038 um2
   * - Utilization, routed
     - 55.9%
     - 56.4%
   * - Power at the workload
     - 74.3 mW
     - 74.8 mW
   * - Setup slack, slow, 0.980 ns
     - +43.1 ps
     - +69.1 ps
   * - Hold slack, fast
     - +12.6 ps
     - +12.6 ps
   * - Static IR drop, worst rail
     - 1.37%
     - 1.06%
   * - Clock latency (mean, slow), skew
     - 260, 32.7 ps
     - 272, 28.3 ps

The spares cost 108 um2 and 130 clock sinks; the 0.5 mW more power is
mostly clock power (3.07 to 3.35 mW). The setup slack comes with a new
placement and tree, so its rise is not a gain of the spares.

Hold cells at SRAM inputs, 395 to 920 from R04 to R05. The cell growth
report filed a hold cell under the first cell that its chain of hold cells
drove. An SRAM input is driven from a flop through an inverter, and the HB
delay cells that R05 allowed moved the padding from the flop side of that
inverter, which the report called register to register, to the pin side.
Sorted by the endpoints that each cell delays, the cells serving SRAM inputs
alone fell from 1,515 (126.1 um2) to 1,101 (81.4 um2). A replay of the clock
tree stage's hold repair on both trees, with the HB cells barred and freed,
gave the same picture, and showed that with equal cells R05's tree needed
about 28% more SRAM padding, since its SRAM clock pins arrived about 4 ps
later against their launching flops. The report now sorts by endpoint.

Static IR drop, 1.09% to 1.37% from R04 to R05, at the same point at the top
of the channel between the first two shadow macros, with grid, feed points
and power unchanged. The channel's only VDD strap stood at its west side,
and R05's tree put a BUFx12f leaf buffer 3.2 um east of it. In a copy of
R05's layout with only that buffer moved 8.64 um down, sign-off's IR check
read 6.2 mV at the point instead of 9.6 mV. The M5 pitch is now 5.4 um, so
every channel has a strap of each net, and R08's worst drop is 1.06%.

Base revision, 0.980 ns
-----------------------

Sign-off::

   PASS  slack        42 of 42 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 1892 s
   PASS  constrained  19 of 19 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 2476 s
   PASS  mutants      2 of 2 items passed, 2637 s
   PASS  ir           2 of 2 items passed, 2655 s
   SIGNOFF PASS crocodile_dmx: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Worst setup path, slow corner (an input budget of 50% of the period on
``fab_out_ready``, then its fanout into the stream-out data)::

   Startpoint: fab_out_ready (input port clocked by core_clk)
   Endpoint: u_rx_streamer.fab_out_data[67]$_DFFE_PP_
     0.8080 ^ input307/Y (BUFx6f_ASAP7_75t_SL)
     0.8390 ^ remap9162/Y (OR2x6_ASAP7_75t_L)
     0.9536 v rebuffer12190/Y (BUFx6f_ASAP7_75t_R)      fanout 39
     1.0877 v _047822_/Y (OA211x2_ASAP7_75t_R)
     1.1026 ^ u_rx_streamer.fab_out_data[67]$_DFFE_PP_/D
     1.1717   data required time
     0.0691   slack (MET)

Worst hold path, fast corner, both modes (an input with the hold budget of
0 ns, padded by one delay cell)::

   Startpoint: fab_in_data[14] (input port clocked by core_clk)
   Endpoint: u_tx_sampler.beat_data[14]$_DFF_P_
     0.1838 v input104/Y (HB1xp67_ASAP7_75t_R)
     0.2178 v hold12063/Y (HB3xp67_ASAP7_75t_R)
     0.2178   data arrival time
     0.2053   data required time (clock 0.1922, uncertainty 0.008, hold 0.0051)
     0.0126   slack (MET)

Stepping, 0.943 ns
------------------

Round 1 timed the base at 0.943 ns with sign-off: +42.2 ps setup and
+12.6 ps hold, both margins met. It recovered leakage instead: 118 LVT logic
cells went to RVT in place (54 OAI21, 41 inverters, 6 OAI22, 5 buffers and
12 others), proved equivalent to the frozen RTL, with no cell added or
moved. Round 2 timed the result with sign-off, unchanged at +42.2 ps and
+12.6 ps, and stopped. The leakage of the standard cells fell by 0.25% in
the slow library's estimate, because most logic is RVT already.

Sign-off::

   PASS  slack        42 of 42 items passed, 495 s
   PASS  frozen       6 of 6 items passed, 679 s
   PASS  equiv        6 of 6 items passed, 964 s
   PASS  ir           2 of 2 items passed, 2124 s
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  mutants      2 of 2 items passed, 2907 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS crocodile_dmx-step: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Sign-off's frozen check found 118 cells resized and none added, removed or
moved. Power at the workload at 0.943 ns is 75.0 mW and the worst IR drop
1.06%.

Worst setup path, slow corner (the bank's write-buffer head into its
write-state enable)::

   Startpoint: u_rx_bank_0.head[2]$_SDFF_PP0_
   Endpoint: u_rx_bank_0.write_state_enable$_SDFF_PP0_
     0.3869 ^ u_rx_bank_0.head[2]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
     0.4769 v _050663_/Y (OR3x2_ASAP7_75t_L)             fanout 14
     0.7775 ^ _050724_/Y (OR2x6_ASAP7_75t_R)             fanout 19
     0.9650 ^ _051220_/Y (AO331x1_ASAP7_75t_R)
     1.1279 v u_rx_bank_0.write_state_enable$_SDFF_PP0_/D
     1.1701   data required time
     0.0422   slack (MET)

The worst hold path is the base's, at +12.6 ps.

Revision m1, 0.943 ns
---------------------

``make m1`` on the stepping's routed database: the edit list traced the 16
``ERR_COUNT`` cones, found the clear term (``init_busy`` ORed with the
reset) on 13 cone pins in both polarities and one shared AND2, and took four
spares of cluster 33, each the nearest free one of its kind.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Drives
     - Distance
   * - ``spare_33_buf_1`` (BUFx4)
     - ``m1_reset``, the reset alone
     - 2.38 um
   * - ``spare_33_inv_1`` (INVx2)
     - ``m1_reset_n``, its complement
     - 2.00 um
   * - ``spare_33_nand2_2`` (NAND2x1)
     - the copy of the shared AND2, inverted
     - 3.62 um
   * - ``spare_33_inv_2`` (INVx2)
     - the copy of the shared AND2
     - 3.24 um

Revision bits 0 and 1 moved to their other tie cells. The report of the
change::

   Cells
     added 0, removed 0, moved 0, master changed 0, of 426684 (fill and taps included)
   Nets: 15 with other connections, 15 routed again, 4 new, 0 removed
   Wire length added: 26.02 um
   Layers touched: M1 V1 M2 V2 M3 V3 M4 (allowed: M1 V1 M2 V2 M3 V3 M4)
   Supply wiring: unchanged

Five nets that only lost pins kept their wiring less the branch to each
lost pin; ten were routed on M2 to M4. The router found no violation, and
the equivalence checker proved the edited netlist equal to the synthesis of
the m1 RTL.

Sign-off::

   PASS  equiv        6 of 6 items passed, 456 s
   PASS  slack        42 of 42 items passed, 498 s
   PASS  frozen       16 of 16 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 735 s
   PASS  bench        16 of 16 items passed, 2022 s
   PASS  ir           2 of 2 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 2513 s
   PASS  mutants      2 of 2 items passed, 2667 s
   SIGNOFF PASS crocodile_dmx-m1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The frozen check held base layers, placement, clock tree, pins, pin order
and outline, and found no change on V4 to M9; equiv compared the layout with
the m1 synthesis and rtl with the m1 RTL. Power is 75.0 mW and the worst IR
drop 1.06%, as the stepping's.

The worst setup and hold paths are those of the stepping, at +42.2 ps and
+12.6 ps: the change adds only short nets on paths with over 200 ps of
slack.

Own checks
----------

On this build: clock insertion and skew at three corners, SLVT share and
utilization of the base passed (latest insertion 281.4 ps slow, skew
33.2 ps, SLVT 0.4%, 54.6% placed); the abstracts of the three revisions
passed; scan shift passed on all 32 chains of each of the three netlists;
the four-state reset check passed on the base RTL and on the m1 RTL; the two
mutant proofs passed and failed on their bad mutants; the block's share of
the IR drop passed for all three (1.06% against 2.0%).
