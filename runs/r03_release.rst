R03: both revisions to GDS and whole sign-off
==============================================

``make signoff`` from a clean checkout of commit ``36072f3`` (the RTL
freeze), with ``build`` linked to an empty folder and ``SIGNOFF_RECORD=--record``.
Both revisions were built from RTL to GDS in about 6 minutes on 8 threads
(base 261 s, stepping 90 s); each whole sign-off run took about 28 minutes.

.. image:: r03_final.png
   :width: 700

Base revision, 0.980 ns
-----------------------

The base ends with one ECO round on the routed database that loads the fast
corner alone, as sign-off times it: it added 329 hold buffers, moved 1 and
resized 102 instances (0.50% of 66,347). Sign-off ended SIGNOFF FAIL with 26
checks passing and one failing::

   FAIL  structure    5 of 6 items passed, 110 s
         fail unread_input: 3 unread inputs not listed under [[allow]]
         what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
   PASS  slack        42 of 42 items passed, 509 s
   PASS  gatesim      20 of 20 items passed, 985 s
   PASS  power        4 of 4 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1251 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  clocks       16 of 16 items passed, 1666 s

The three inputs are unread by design (word-wide registers; the bridge opens
an access on PSEL in the setup phase). Commit ``fafae95`` lists them under
``[[allow]]`` with that reason and states it in the interface; the
structure check alone was then run again (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (slow corner, 0.980 ns)
     - +37.2 ps
   * - Hold slack (all corners, both modes)
     - +11.8 ps
   * - Clock latency, mean at slow
     - 262 ps
   * - Clock skew (sign-off)
     - 26 ps
   * - Clock slew at typical
     - 31.9 ps
   * - Port skew
     - 14.3 ps
   * - Placed cells, cell area
     - 61,174, 9,514 um2
   * - Utilization (cells, taps and macros over the core)
     - 58.1%
   * - Die, core
     - 241.38 x 122.85 um, 237.06 x 118.53 um
   * - Power at the workload, macros
     - 77.4 mW, 68.9 mW
   * - Static IR drop
     - 9.9 mV, 1.415%
   * - Router violations, DRC violations
     - 0, 0 (24,561 markers in rules that stock blocks break)

The worst setup paths start at ``fab_out_ready`` (50% of the period outside
the block) and end in the stream-out buffer's control (``skid_count``,
``beat``) and the output data register enables, +37 to +49 ps. The worst
hold paths are +11.8 ps (a receive data register, and a slot-table write
data path into the TX table macro).

Macro power is 66 mW from the 3 mW per SRAM that the limits configure plus
2.84 mW of leakage (129 uW per macro) that the kit's typical views still
carry in the run-time copies; the flow removes only their internal power.
The IR result therefore rests on 3.13 mW per SRAM, slightly more than the
specification's 3 mW.

Stepping, 0.943 ns
------------------

The stepping's ECO round on the base database added 13 instances and
resized 3 (0.02% of the base, against the 3% budget); the base already met
0.943 ns at most endpoints. Its sign-off met setup at 0.943 ns (+18.7 ps,
the same ``fab_out_ready`` paths) and hold (+11.8 ps), kept the frozen
netlist, clock tree, pins and outline (``frozen`` 5 of 5), and passed gate
simulation, equivalence, LVS, routing and DRC. It failed ``structure`` as the
base did, and ``power`` and ``ir``::

   FAIL  power        3 of 4 items passed, 1408 s
         fail period/core_clk: the workload test=workload runs core_clk at
         0.98 ns, and the mode func signs it off at 0.943 ns; pass the bench
         that period in power.workload
   ERROR ir           0 of 1 items passed, 1408 s

Commit ``c1aa679`` runs the stepping's workload at 0.943 ns. The run was
stopped after DRC to free the machine for R04, so its clocks, SDC,
constraint and exception checks were not reached; R04 repeats all of it.
