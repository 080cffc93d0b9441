R21: the low-power derivative, signed off, and its scan miss
===========================================================

Sign-off passed this layout, but the project's scan shift check failed it
afterwards (section *Scan miss*), so runs R22 and R23 replaced it. Its figures stand
for the comparison they were taken for.

``make VARIANT=lp views`` in the main checkout at commit ``c481808``, eight
threads (2.4 minutes), then ``signoff run signoff/crocodile_dmx_lp.toml -j 7
--record`` (18 minutes), which wrote the revision's rows of
``runs/signoff.csv``. The same settings in another build folder gave a
byte-identical DEF (SHA-256 ``76a621f4...``). The settings are those of run
R20 with the slew repair after the hold cell recovery (RV-24), which mended
one net (7 cells resized, 1 buffer).

Result::

   PASS  frozen       2 of 2 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        42 of 42 items passed, 226 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... die_area_um2=23679 core_area_um2=22288 cell_area_um2=9257 wire_length_um=5.1121e+05
   power_mw=72.766 period_ns=0.833 setup_slack_ns=0.033149 hold_slack_ns=0.008435 ...
   SIGNOFF PASS crocodile_dmx-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are a period of at most 0.833 ns, a die area of at most
23,700 um2 and a power of at most 74.0 mW (72.77 mW). The frozen check
holds the compact derivative's pins, pin shapes and outline. The mutant
draw's survivors are the two that the existing proofs cover in every
revision; none lies in the new logic.

The project's own checks on this layout: equivalence of the placed netlist
with m1's RTL (EQUIVALENT, 21 s), the plan check (70.2% placed utilization,
49 spare clusters, every cell within 15.7 um of one), ``make VARIANT=lp
check-backend`` (insertion and skew below, SLVT 1.3%), the scan shift of all
32 chains of the final netlist, the four-state reset check of the lp RTL
(9 passed), and ``make proofs`` with the ``lp_gates`` proof.

Power
-----

``scripts/power_report.py --compare`` of run R17 (compact derivative, A)
and this run (B), at the workload at 0.833 ns, typical corner, 3 mW for
each SRAM::

   group            A mW    B mW  change mW  change
   total          75.708  72.766     -2.942   -3.9%
   logic           9.690   6.744     -2.946  -30.4%
   clock           3.587   3.177     -0.410  -11.4%
   sequential      5.516   2.867     -2.649  -48.0%
   combinational   0.587   0.700     +0.113  +19.3%
   internal        6.873   4.195     -2.678  -39.0%
   switching       2.780   2.509     -0.270   -9.7%
   leakage         0.055   0.062     +0.007  +12.6%

   class           A cells  B cells   A mW   B mW  change mW   change
   flops             13726    13726  5.368  2.719     -2.649   -49.3%
   clock tree         1102      736  3.469  2.892     -0.578   -16.6%
   other logic      29835    32243  0.334  0.427     +0.092   +27.7%
   clock gates         124      180  0.117  0.285     +0.168  +142.8%
   repair buffers     5576     4960  0.188  0.205     +0.018    +9.3%
   spare cells         588      588  0.148  0.148     +0.000    +0.1%
   hold cells         2612     2713  0.065  0.068     +0.003    +4.8%

The 1,904 gated flops take 0.29 mW where they took 2.95 mW; the comparators
cost 0.09 mW of other logic and the 56 gates 0.17 mW. The power estimate at
the clock tree (``make VARIANT=lp power-estimate``) read 6.80 mW of logic
for the same netlist and tree (run R20), within 1% of this run's 6.74 mW;
in run R19 it read 6.01 mW against 6.62 mW, 9% low.

Timing
------

``make VARIANT=lp timing-classes CLASS_STAGE=final`` (slow corner, hand-off
slow SPEF) against the compact derivative's final layout. Each cell:
failing / within 3% of the period / worst slack in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - R17 compact
     - R21 lp
   * - Port budgets
     - 0 / 5 / +19.0
     - 0 / 0 / +36.4
   * - Clock at macros
     - none within 15%
     - 0 / 0 / +108.4
   * - SRAM inputs
     - 0 / 0 / +53.3
     - 0 / 0 / +77.4
   * - Inside a unit
     - 0 / 0 / +34.2
     - 0 / 0 / +28.9
   * - Across units
     - 0 / 0 / +45.2
     - 0 / 0 / +34.2

Setup, ``func`` at SS (binding corner), from sign-off's
``timing/func/SS/setup.rpt``: the frame counter's carry inside the
configuration registers::

   Startpoint: u_config_regs.rx_frames[2]$_SDFFE_PP0P_
   Endpoint: u_config_regs.rx_frames[31]$_SDFFE_PP0P_
                    0.0174    0.0000    1.0280 v u_config_regs.rx_frames[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0280   data arrival time
                    0.0274    0.0005    1.0712 ^ u_config_regs.rx_frames[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0294    1.0418   clock uncertainty
                              0.0361    1.0779   clock reconvergence pessimism
                             -0.0168    1.0611   library setup time
                                        0.0331   slack (MET)

Hold, ``func`` at FF (binding corner), from ``timing/func/FF/hold.rpt``: a
scan link from a PCS output flop behind its new gate to a FIFO pointer::

   Startpoint: u_tx_frame_builder.pcs_tx_data[243]$_DFFE_PP_
   Endpoint: u_change_fifo_4.write_pointer[0]$_SDFFE_PP0P_
       32   21.4767    0.0188    0.0158    0.1390 ^ clockgate$_8/GCLK (ICGx8DC_ASAP7_75t_L)
                    0.0193    0.0015    0.1406 ^ u_tx_frame_builder.pcs_tx_data[243]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.6677    0.0211    0.0347    0.1753 v u_tx_frame_builder.pcs_tx_data[243]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0211    0.0003    0.1756 v u_change_fifo_4.write_pointer[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.1756   data arrival time
                    0.0212    0.0011    0.1727 ^ u_change_fifo_4.write_pointer[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0084   slack (MET)

Cost against the compact derivative
-----------------------------------

Sign-off figures of runs R17 and R21; cells and the Vt mix by
``scripts/check_slvt.py``, hold cells by ``make hold-causes``, clock figures
by ``make check-backend`` on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 compact
     - R21 lp
   * - Power at the workload
     - 75.71 mW (logic 9.69)
     - 72.77 mW (logic 6.74)
   * - Placed cells
     - 53,563
     - 55,146 (+3.0%)
   * - Standard-cell area
     - 8,910 um2
     - 9,257 um2 (+3.9%)
   * - Flops, clock gates
     - 13,726, 124
     - 13,726, 180
   * - Hold cells
     - 2,612
     - 2,713
   * - Clock insertion, slow (least, mean, most)
     - 276.2 ps most
     - 237.0, 257.9, 297.4 ps
   * - Clock skew (check at slow; sign-off)
     - 41.3 ps; 40.7 ps
     - 60.3 ps; 60.8 ps
   * - Setup, hold slack
     - +29.3, +6.9 ps
     - +33.1, +8.4 ps
   * - Wire length
     - 492,508 um
     - 511,214 um (+3.8%)
   * - Vt mix (LVT, RVT, SLVT)
     - 18,145, 35,054, 364 (0.7%)
     - 18,076, 36,339, 731 (1.3%)
   * - Leakage (typical)
     - 0.055 mW
     - 0.062 mW
   * - IR drop, VDD
     - 1.24% (8.67 mV)
     - 1.11% (7.76 mV)

The clock tree's spread is 60 ps at the slow corner against 41 ps. The
earliest sinks are link word flops behind their new gates (237.0 ps) and the
latest push register flops behind theirs (297.4 ps); in run R19, with the
gates instantiated in the RTL, the spread was 34 ps. The tree builder's
handling of the 56 synthesis gates was not traced further. The hold cell
recovery took out 1,592 of 3,429 hold cells and the last ECO put 876 back,
since the recovery judges each removal by the removed cells' own delays.

``r21_lp_final.png`` is the routed low-power derivative of this run, drawn
by ``flow/picture.tcl`` from its final DEF.

Scan miss
---------

``make scan-shift`` on this run's final netlist with its chain file failed
17 of the 32 chains, every bit unknown::

   chain 1: 440 flops, non-inverting: FAIL: 896 of 896 bits wrong, first at bit 0: expected 0, seen x
   15 passed, 17 failed

The 56 gates that synthesis made have their test enable (``SE``) tied low,
so in shift the flops behind them get no clock; the gates that the RTL
instantiates take ``scan_en``. Sign-off does not trace the chains. The
floorplan stage now gives ``scan_en`` to every clock gate whose test enable
a tie cell holds (commit ``e043ea4``; none in the released revisions).
