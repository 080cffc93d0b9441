R13: the fast grade with the base's pins, signed off
====================================================

``make VARIANT=fast views`` in the main checkout at commit ``c93d275``,
eight threads, then ``signoff run signoff/crocodile_dmx_fast.toml -j 7
--record`` (28 minutes), which wrote the fast grade's rows of
``runs/signoff.csv``. The only change from run R12's first layout is the
floorplan's pins, drawn from the base's list. The same flow in a second
build folder gave a byte-identical final DEF (SHA-256 ``62455c85...``), so
the fast grade rebuilds exactly at eight threads.

Result::

   PASS  frozen       3 of 3 items passed, 234 s
   PASS  slack        42 of 42 items passed, 301 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  gatesim      24 of 24 items passed, 1455 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=9018.2 wire_length_um=5.0395e+05 power_mw=75.927 period_ns=0.833
   setup_slack_ns=0.040098 hold_slack_ns=0.009765 ...
   SIGNOFF PASS crocodile_dmx-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stages: placement setup WNS +10.5 ps, hold +18.3 ps; clock tree +26.3 ps,
hold +7.4 ps (fast corner); routing +35.3 ps, hold +14.4 ps (fast), 0
overflow, 0 router violations; the last-violation ECO added 367 hold
cells, resized 93 and moved 1 (0.61% of the instances).

Setup endpoints by class
------------------------

``make VARIANT=fast timing-classes`` at each stage (slow corner; "within"
is within 3% of the period, 25.0 ps; routed with the hand-off's slow
SPEF). Before is the base's netlist with the base's settings at 0.833 ns,
after its clock tree (run R12).

.. list-table::
   :header-rows: 1

   * - Class
     - Before (R12, clock tree)
     - Placement
     - Clock tree
     - Routed
   * - Port budgets
     - 0 / 0 / +30.0
     - 0 / 0 / +52.0
     - 0 / 0 / +26.3
     - 0 / 0 / +40.5
   * - Clock skew at the SRAMs
     - 0 / 0 / none
     - not judged
     - 0 / 0 / none
     - 0 / 0 / none
   * - SRAM outputs
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none
   * - SRAM inputs
     - 0 / 1 / +18.5
     - 0 / 0 / none
     - 0 / 0 / +30.3
     - 0 / 0 / +49.3
   * - Inside a unit
     - 0 / 0 / +35.1
     - 0 / 0 / +40.1
     - 0 / 0 / +27.1
     - 0 / 0 / +35.3
   * - Across units
     - 0 / 0 / +48.1
     - 0 / 3 / +10.5
     - 0 / 0 / +28.8
     - 0 / 0 / +50.3
   * - Other
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none
     - 0 / 0 / none

Each cell: failing / within 3% / worst slack in ps ("none": no endpoint of
the class within 15% of the period).

Worst paths at sign-off
-----------------------

Setup, ``func`` at SS (binding corner), from sign-off's
``timing/func/SS/setup.rpt``: the increment of the 32-bit ``RX_FRAMES``
counter, a ripple of OR gates inside ``config_regs``::

   Startpoint: u_config_regs.rx_frames[0]$_SDFFE_PP0P_
   Endpoint: u_config_regs.rx_frames[30]$_SDFFE_PP0P_
                    0.0326    0.0012    0.2851 ^ u_config_regs.rx_frames[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    3.9604    0.0540    0.0849    0.3700 v u_config_regs.rx_frames[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5940    0.0154    0.0401    0.4101 v _046805_/Y (OR3x1_ASAP7_75t_L)
        4    3.0904    0.0387    0.0489    0.4590 v _046806_/Y (OR5x1_ASAP7_75t_SL)
        ... 15 more OR stages of about 32 ps ...
        1    0.5626    0.0241    0.0289    0.9916 v _046883_/Y (XOR2x1_ASAP7_75t_L)
        1    0.5763    0.0168    0.0341    1.0258 v _046884_/Y (AO32x1_ASAP7_75t_L)
                                           1.0258   data arrival time
                                 0.8330    0.8330   clock core_clk (rise edge)
                    0.0274    0.0008    1.0755 ^ u_config_regs.rx_frames[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0294    1.0461   clock uncertainty
                                 0.0365    1.0826   clock reconvergence pessimism
                                -0.0167    1.0659   library setup time
                                           0.0401   slack (MET)

Hold, ``func`` at FF (binding corner), from ``timing/func/FF/hold.rpt``: a
fabric input with its 0 ps minimum delay outside, counted from the
reference register's arrival, behind two hold cells::

   Startpoint: fab_in_data[0] (input port clocked by core_clk)
   Endpoint: u_tx_sampler.beat_data[0]$_DFF_P_
                    0.0175    0.0006    0.1623 ^ u_tx_frame_builder.pcs_tx_data[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1623 v input external delay
        1    1.3039    0.0150    0.0247    0.1890 v input49/Y (HB2xp67_ASAP7_75t_R)
        1    0.6551    0.0083    0.0159    0.2049 v hold11741/Y (HB1xp67_ASAP7_75t_R)
                                           0.2050   data arrival time
                    0.0193    0.0004    0.1808 ^ u_tx_sampler.beat_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1888   clock uncertainty
                                 0.0064    0.1952   library hold time
                                           0.0098   slack (MET)

Cost against the stepping
-------------------------

Sign-off figures of this run and of the stepping's run R11 (at 0.943 ns),
the Vt mix by ``scripts/check_slvt.py`` on each final netlist. Power is at
the workload (``+test=workload`` at the revision's period, typical corner),
with 3 mW charged to each SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping (R11)
     - Fast grade (R13)
     - Change
   * - Placed cells (taps and macros aside)
     - 55,701
     - 54,888
     - -813 (-1.5%)
   * - Standard-cell area
     - 9,038.0 um2
     - 9,018.2 um2
     - -0.2%
   * - Leakage (slow library, standard cells)
     - 0.0521 mW
     - 0.0603 mW
     - +16%
   * - Total power at the workload
     - 75.05 mW
     - 75.93 mW
     - +1.2%
   * - of which outside the SRAMs
     - 9.03 mW
     - 9.91 mW
     - +9.7%
   * - Energy of the workload
     - 942.0 nJ in 12.55 us
     - 918.8 nJ in 12.10 us
     - -2.5%
   * - Vt mix (LVT / RVT / SLVT)
     - 17,079 / 38,394 / 228 (0.4%)
     - 18,642 / 35,525 / 721 (1.3%)
     - SLVT +493
   * - Static IR drop
     - 1.06% (7.45 mV)
     - 1.07% (7.46 mV)
     -
   * - Clock insertion and skew (sign-off)
     - 272.1 ps, 28.3 ps
     - 269.1 ps, 38.5 ps
     -

The fast grade costs leakage and power outside the SRAMs rather than cells:
its repair keeps more logic on LVT and SLVT, and the same activity runs 13%
faster. It has fewer cells than the stepping, by cell family in the final
netlists: 3,633 hold cells against 4,099, 11,279 inverters against 11,972,
and 3,840 buffers against 3,472; the flops (13,852) and clock gates (124)
are the same. Why the repair at 0.833 ns placed fewer hold cells was not
examined.

``r13_fast_final.png`` is the routed fast grade of this run, drawn by
``flow/picture.tcl`` from its final DEF.
