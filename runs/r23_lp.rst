R23: the low-power derivative, signed off
========================================

``make VARIANT=lp views`` in the main checkout at commit ``58ec259``, eight
threads, then ``signoff run signoff/crocodile_dmx_lp.toml -j 7 --record``
(22 minutes), which wrote the revision's rows of ``runs/signoff.csv``. Final
DEF SHA-256 ``78adaccd...``. Against run R21 the synthesis gates take the
scan enable (RV-25) and the route stage holds the port buffers through its
repairs (run R22).

Result::

   PASS  frozen       2 of 2 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 184 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1050 s
   figures: ... die_area_um2=23679 core_area_um2=22288 cell_area_um2=9272.1 wire_length_um=5.0376e+05
   power_mw=72.932 period_ns=0.833 setup_slack_ns=0.024087 hold_slack_ns=0.009023 ...
   SIGNOFF PASS crocodile_dmx-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are a period of at most 0.833 ns, a die area of at most
23,700 um2 and a power of at most 74.0 mW (72.93 mW). The frozen check
holds the compact derivative's pins, pin shapes and outline. The mutant
draw's survivors are the two that the existing proofs cover in every
revision; none lies in the new logic.

The project's own checks on this layout: equivalence of the placed netlist
with m1's RTL (EQUIVALENT), the plan check, ``make VARIANT=lp
check-backend`` (insertion and skew below, SLVT 1.3%, 70.0% placed
utilization), the scan shift of all 32 chains of the final netlist, the
four-state reset check of the lp RTL, and ``make proofs`` with the
``lp_gates`` proof.

Power
-----

``scripts/power_report.py --compare`` of run R17 (compact derivative, A)
and this run (B), at the workload at 0.833 ns, typical corner, 3 mW for
each SRAM::

   group            A mW    B mW  change mW  change
   total          75.708  72.932     -2.776   -3.7%
   logic           9.690   6.914     -2.776  -28.6%
   clock           3.587   3.366     -0.221   -6.2%
   sequential      5.516   2.862     -2.653  -48.1%
   combinational   0.587   0.685     +0.098  +16.7%
   internal        6.873   4.431     -2.443  -35.5%
   switching       2.780   2.440     -0.340  -12.2%
   leakage         0.055   0.062     +0.007  +12.9%

   class           A cells  B cells   A mW   B mW  change mW  change
   flops             13726    13726  5.368  2.715     -2.653  -49.4%
   clock tree         1102      997  3.469  3.169     -0.301   -8.7%
   other logic      29835    32190  0.334  0.409     +0.074  +22.2%
   repair buffers    5576     4891  0.188  0.202     +0.015   +7.8%
   clock gates        124      180  0.117  0.197     +0.080  +68.0%
   spare cells        588      588  0.148  0.148     -0.000   -0.0%
   hold cells        2612     2680  0.065  0.074     +0.009  +14.2%

The 1,904 gated flops take 0.29 mW where they took 2.95 mW; the comparators
cost 0.07 mW of other logic and the 56 gates 0.08 mW. The tree takes
3.17 mW against 2.89 mW in run R21; the cause of that difference between
the two builds was not traced. The power estimate at the clock tree (``make VARIANT=lp
power-estimate``) read 6.80 mW of logic in run R20, within 1% of sign-off's
6.74 mW for that layout; in run R19 it read 6.01 mW against 6.62 mW, 9% low.

Timing
------

``make VARIANT=lp timing-classes CLASS_STAGE=final`` (slow corner, hand-off
slow SPEF) against the compact derivative's final layout. Each cell:
failing / within 3% of the period / worst slack in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - R17 compact
     - R23 lp
   * - Port budgets
     - 0 / 5 / +19.0
     - 0 / 0 / +31.1
   * - SRAM inputs
     - 0 / 0 / +53.3
     - 0 / 0 / +46.8
   * - Inside a unit
     - 0 / 0 / +34.2
     - 0 / 0 / +35.6
   * - Across units
     - 0 / 0 / +45.2
     - 0 / 0 / +33.7

Setup, ``func`` at SS (binding corner), from sign-off's
``timing/func/SS/setup.rpt``: a fabric input into the enable of its beat
lane's new gate, against sign-off's reference register::

   Startpoint: fab_in_data[218] (input port clocked by core_clk)
   Endpoint: clockgate$_39
                              0.4165    0.7029 v input external delay
     1    0.8866    0.0133    0.0015    0.7044 v fab_in_data[218] (in)
                    0.0169    0.0000    0.9352 v clockgate$_39/ENA (ICGx8DC_ASAP7_75t_L)
                                        0.9352   data arrival time
                    0.0261    0.0012    1.0485 ^ clockgate$_39/CLK (ICGx8DC_ASAP7_75t_L)
                             -0.0294    1.0191   clock uncertainty
                             -0.0598    0.9593   library setup time
                                        0.0241   slack (MET)

Hold, ``func`` at FF (binding corner), from ``timing/func/FF/hold.rpt``: a
scan link between two lanes of the link input register behind their gates::

   Startpoint: u_rx_parser.a_data[211]$_DFFE_PP_
   Endpoint: u_rx_parser.a_data[115]$_DFFE_PP_
     2    4.1422    0.0057    0.0090    0.1547 ^ clockgate$_55/GCLK (ICGx8DC_ASAP7_75t_L)
                    0.0133    0.0007    0.1683 ^ u_rx_parser.a_data[211]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0208    0.0005    0.2021 v u_rx_parser.a_data[115]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2021   data arrival time
                    0.0137    0.0004    0.1941 ^ u_rx_parser.a_data[115]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0090   slack (MET)

Cost against the compact derivative
-----------------------------------

Sign-off figures of runs R17 and R23; cells and the Vt mix by
``scripts/check_slvt.py``, hold cells by ``make hold-causes``, clock figures
by ``make check-backend`` on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 compact
     - R23 lp
   * - Power at the workload
     - 75.71 mW (logic 9.69)
     - 72.93 mW (logic 6.91)
   * - Placed cells
     - 53,563
     - 55,252 (+3.2%)
   * - Standard-cell area
     - 8,910 um2
     - 9,272 um2 (+4.1%)
   * - Flops, clock gates
     - 13,726, 124
     - 13,726, 180
   * - Hold cells
     - 2,612
     - 2,680
   * - Clock insertion, slow (most; mean)
     - 276.2 ps; 257.4 ps
     - 290.6 ps; 262.1 ps
   * - Clock skew (check at slow; sign-off)
     - 41.3 ps; 40.7 ps
     - 41.7 ps; 40.7 ps
   * - Setup, hold slack
     - +29.3, +6.9 ps
     - +24.1, +9.0 ps
   * - Wire length
     - 492,508 um
     - 503,756 um (+2.3%)
   * - Vt mix (LVT, RVT, SLVT)
     - 18,145, 35,054, 364 (0.7%)
     - 18,543, 36,011, 698 (1.3%)
   * - Leakage (typical)
     - 0.055 mW
     - 0.062 mW
   * - IR drop, VDD
     - 1.24% (8.67 mV)
     - 1.04% (7.31 mV)

The hold cell recovery took out 1,674 of 3,582 hold cells and the last ECO
put 771 back at the fast corner, since the recovery judges each removal by
the removed cells' own delays.

``r23_lp_final.png`` is the routed low-power derivative of this run, drawn
by ``flow/picture.tcl`` from its final DEF.
