R17: the compact derivative, signed off
======================================

``make VARIANT=compact views`` in the main checkout at commit ``9dc8cac``,
eight threads, then ``signoff run signoff/crocodile_dmx_compact.toml -j 7
--record`` (23 minutes), which wrote the derivative's rows of
``runs/signoff.csv``. The settings are those of build f of run R16. The
final DEF (SHA-256 ``2fde27b3...``) equals build f's, built in another
folder. The base, the stepping, m1 and the fast grade, built from a clean
clone of commit ``8eb9dbd`` with the changed stage scripts, gave hand-off
DEFs equal to run R14's (``make check-released-layouts``, 18 minutes).

Result::

   PASS  frozen       1 of 1 items passed
   PASS  slack        42 of 42 items passed, 262 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=23679 core_area_um2=22288 cell_area_um2=8910 wire_length_um=4.9251e+05
   power_mw=75.708 period_ns=0.833 setup_slack_ns=0.029306 hold_slack_ns=0.006929 ...
   SIGNOFF PASS crocodile_dmx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are a period of at most 0.833 ns and a die area of at most
23,700 um2 (23,679 um2). The frozen check holds every pin on the base's
edge in the base's order. The IR check fed the M7 straps at this outline's
M8 crossings: 1.24% on VDD (8.67 mV at a clock leaf buffer at (99.4,
100.2) um, 10.8 um north of the last VDD M8 strap), 1.03% on VSS, within
the block's 2% share.

Stages: placement setup WNS +8.4 ps; clock tree +22.8 ps, hold +5.8 ps
(fast corner); global route -10.2 ps before repair, +21.3 ps after, with
19 gcell edges 26 tracks over the adjusted capacity, all with free tracks;
routed +28.6 ps, 0 router violations; the hold recovery took out 1,010 of
3,435 hold cells and left fast-corner hold at +1.5 ps; the last ECO added
187 hold cells and resized 6 (hold +8.6 ps).

Setup endpoints by class
------------------------

``make VARIANT=compact timing-classes`` (slow corner; routed with the
hand-off's slow SPEF), against the fast grade's netlist in this outline
with the fast grade's settings (run R15). Each cell: failing / within 3% of
the period / worst slack in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - R15, clock tree
     - R17, clock tree
     - R15, routed
     - R17, routed
   * - Port budgets
     - 8 / 233 / -4.5
     - 0 / 4 / +20.8
     - 0 / 0 / +30.9
     - 0 / 5 / +19.0
   * - SRAM inputs
     - 0 / 1 / +16.8
     - 0 / 1 / +22.8
     - 0 / 0 / +36.2
     - 0 / 0 / +53.3
   * - Inside a unit
     - 0 / 0 / +26.6
     - 0 / 0 / +25.5
     - 0 / 0 / +27.0
     - 0 / 0 / +34.2
   * - Across units
     - 0 / 0 / +36.3
     - 0 / 0 / +49.5
     - 0 / 0 / +45.2
     - 0 / 0 / +45.2

Clock skew at the SRAMs, SRAM outputs and other: none within 15% of the
period at any stage. With the reference register chosen after the
parasitics the port budgets count from the mean arrival, so the
``fab_out_ready`` paths now bind the routed timing rather than passing by
30 ps: the budget is the same, it was the reference that moved.

Congestion
----------

``make congestion`` after the clock tree: 25 tracks over the adjusted
capacity on 18 gcell edges (R15: 33 on 20), 16 of them in the tile over
change FIFO 5 at the APB gap's west end, none over the real capacity
(setup on the global routes -16.6 ps before repair).
``r17_compact_congestion.png`` is the heat map of this clock-tree stage.

Worst paths at sign-off
-----------------------

Setup, ``func`` at SS (binding corner), from sign-off's
``timing/func/SS/setup.rpt``: ``fab_out_ready`` into a skid register of the
streamer, counted from the reference register's arrival::

   Startpoint: fab_out_ready (input port clocked by core_clk)
   Endpoint: u_rx_streamer.skid_write[2]$_SDFFE_PP0P_
                    0.0285    0.0009    0.2839 ^ u_rx_bank_2.g_entry[2].data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.4165    0.7004 v input external delay
        7    5.2384    0.0128    0.0204    0.7256 v input307/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2254    0.0147    0.0232    0.7487 v _047172_/Y (OR2x2_ASAP7_75t_SL)
        5    9.1399    0.0177    0.0225    0.7712 v rebuffer5513/Y (BUFx6f_ASAP7_75t_SL)
        ... 4 more stages ...
        1    1.0093    0.0218    0.0599    0.9883 v _067864_/Y (OA211x2_ASAP7_75t_R)
                                           0.9885   data arrival time
                    0.0272    0.0008    1.0646 ^ u_rx_streamer.skid_write[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0294    1.0352   clock uncertainty
                             -0.0174    1.0178   library setup time
                                           0.0293   slack (MET)

Hold, ``func`` at FF (binding corner), from ``timing/func/FF/hold.rpt``: a
register to register path inside the sampler, from a leaf of tap 3 north
to the compare data behind its clock gate on tap 2 north::

   Startpoint: u_tx_sampler.beat_data[231]$_DFF_P_
   Endpoint: u_tx_sampler.compare_data[231]$_DFF_P_
                    0.0127    0.0004    0.1511 ^ u_tx_sampler.beat_data[231]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.5726    0.0160    0.0318    0.1829 ^ u_tx_sampler.beat_data[231]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    2.0720    0.0145    0.0103    0.1932 v _064858_/Y (INVx1_ASAP7_75t_R)
                                           0.1936   data arrival time
                    0.0160    0.0011    0.1819 ^ u_tx_sampler.compare_data[231]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1899   clock uncertainty
                                -0.0084    0.1815   clock reconvergence pessimism
                                 0.0052    0.1867   library hold time
                                           0.0069   slack (MET)

This path has no hold cell. The recovery keeps 8 ps by its own timing and
the last ECO 2 ps at the fast corner; sign-off read 6.9 ps, the same path
as the ``shift`` mode's worst.

Cost against the fast grade
---------------------------

Sign-off figures of this run and of the fast grade's run R13. Cells and the
Vt mix by ``scripts/check_slvt.py`` on each final netlist; hold cells by
``make hold-causes`` on each one's hand-off views; leakage by the router's
``report_power`` at the slow corner with the hand-off's slow SPEF (both
revisions the same way); clock figures by ``make check-backend`` on the
hand-off SPEF, slow corner. Power is at the workload (``+test=workload`` at
0.833 ns, typical corner), with 3 mW charged to each SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade (R13)
     - Compact (R17)
     - Change
   * - Die area
     - 29,654 um2
     - 23,679 um2
     - -20.1%
   * - Placed cells (taps and macros aside)
     - 54,888
     - 53,563
     - -1,325 (-2.4%)
   * - Standard-cell area
     - 9,018.2 um2
     - 8,910 um2
     - -1.2%
   * - Hold cells
     - 4,206 (293.0 um2)
     - 2,612 (202.0 um2)
     - -38%
   * - Wire length
     - 503,950 um
     - 492,510 um
     - -2.3%
   * - Leakage (slow corner, standard cells)
     - 0.507 mW
     - 0.481 mW
     - -5.1%
   * - Total power at the workload
     - 75.93 mW
     - 75.71 mW
     - -0.3%
   * - of which outside the SRAMs
     - 9.91 mW
     - 9.69 mW
     - -2.2%
   * - Vt mix (LVT / RVT / SLVT)
     - 18,642 / 35,525 / 721 (1.3%)
     - 18,145 / 35,054 / 364 (0.7%)
     - SLVT -357
   * - Static IR drop (VDD)
     - 1.07% (7.46 mV)
     - 1.24% (8.67 mV)
     - +0.17 points
   * - Clock insertion, latest and mean (slow)
     - 285.5 ps, 260.1 ps
     - 276.2 ps, 257.4 ps
     - -9.3 ps latest
   * - Clock skew (slow, typical, fast)
     - 36.6, 33.6, 33.9 ps
     - 41.3, 31.9, 28.3 ps
     -

The derivative costs nothing but IR drop, which rises with the load per
area and with the longer unfed ends of the M8 grid at this height. The
wire length falls only 2.3% with 20% less area, because the base's logic
already sat in the middle band and its east region was sparse (run R13's
picture); the compact outline removes that space. Fewer hold cells make
most of the cell and area saving.

``r17_compact_final.png`` is the routed compact derivative of this run,
drawn by ``flow/picture.tcl`` from its final DEF.

Not checked in this run: the hand-off folder and the abstract check, which
the release run writes and runs.
