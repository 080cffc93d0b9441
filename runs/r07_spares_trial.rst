R07: base with spare cells, trial to the hand-off database
===========================================================

The base revision built with the spare clusters and the placed revision ties
(commits ``1055eb3`` to ``9904842``, before the M5 pitch change), in a build
folder of its own, from synthesis through routing, the last-violation ECO
and the hand-off database. It decided the spare grid and showed that the
spares cost no slack. It was not signed off; the layout of release 1.1 is
rebuilt in R08.

Placement printed::

   spare: grid point (120.69, 7.42) dropped, no free place within half a pitch
   spare: 65 clusters at 66 grid points (21 moved over 1 um to clear a keep-out, 1 dropped), 780 cells, 108.0 um2
   spare: 8 revision bits, each with its open tie cell on the next site
   timing at 980 ps: setup WNS 60.8 ps, TNS 0.0 ps, hold WNS 18.5 ps
   timing at 943 ps: setup WNS 23.8 ps, TNS 0.0 ps, hold WNS 18.5 ps

and the clock tree stage::

   spare: 130 spare flops on 63 clock leaves, held from here on

.. list-table:: R07 against R05, stage reports of the router
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Setup slack after placement, 0.980 / 0.943 ns
     - +41.5 / +4.5 ps
     - +60.8 / +23.8 ps
   * - Setup slack after the clock tree, slow / hold, fast
     - +7.3 / +6.6 ps
     - +50.9 / +6.8 ps
   * - Setup slack routed, slow / hold, fast
     - +30.2 / +14.3 ps
     - +55.2 / +14.1 ps
   * - Latest clock insertion routed, slow, and skew
     - 271.5, 34.8 ps
     - 282.3, 37.1 ps
   * - Routed cells, taps and macros aside
     - 54,276
     - 55,212 (780 spares)
   * - Router violations
     - 0
     - 0

The spares take 0.38% of the core, and placed utilization rose from 54.3% to
54.6%. Every placed cell lies within 16.7 um of a cluster (median 8.2 um).
The equivalence check of the placed netlist passed with the 130 spare flops
in it, and the scan shift of the placed netlist passed on all 32 chains with
the spare flops outside them.

Seen and not examined: the APB clock's mean routed insertion at the slow
corner rose from 76.5 to 99.1 ps; no spare is on that clock. The higher setup
slack after placement comes with the same RTL change and a new placement, so
it is not a gain of the spares.
