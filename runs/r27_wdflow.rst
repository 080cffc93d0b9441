R27: the watchdog by a full run of the low-power derivative's flow
===================================================================

For comparison only: revision wd's RTL (``CROCODILE_DMX_WD`` over lp's
switches) built anew from synthesis to GDS by the low-power derivative's
whole flow, with lp's settings, die and pins, against revision wd, which is
lp's routed layout with the same change taken by the functional patch. The
comparison build was no revision and had no hand-off folder and no record,
and ``make signoff`` never built it.

The run was made on commit ``2c6deb8`` with three files that commit
``734a473`` then added with this record: the comparison build's settings
(``flow/variants/wdflow.mk``), its sign-off configuration
(``signoff/crocodile_dmx_wdflow.toml``) and the cell count script
(``scripts/compare_layouts.py``). It ran ``make VARIANT=wdflow
build/crocodile_dmx/wdflow/final/final.def`` on eight threads, then
``signoff run signoff/crocodile_dmx_wdflow.toml -j 7 --out
build/signoff/crocodile_dmx_wdflow``. The comparison build was removed from
the tree after this run and stands in commit ``734a473``, which you must
check out to build it again. Revision wd's figures are those of the release
run R26.

Two faults of the flow, found by this run
-----------------------------------------

The first two attempts stopped in placement, in the pairing of the
revision ties, which the low-power derivative's own netlist had never
reached: a used tie moved by a row before legalization had no row at its
y (``no row at y 63095``), and on the legal sites an open tie was put where
a later pair's used tie stayed (the legalizer's overlap check, DPL-0033).
Commit ``2c6deb8`` mends both. The base, fast, compact and low-power flows
and the stepping and m1 were built again with it and give the same final
DEFs as release 1.5; a first version of the mend, which also applied the
second rule before legalization, changed lp's layout and was set aside.

Result
------

Sign-off of the comparison build::

   figures: ... cell_area_um2=9365.3 wire_length_um=5.2363e+05 power_mw=72.764 period_ns=0.833
   setup_slack_ns=0.033917 hold_slack_ns=0.010025 ...
   SIGNOFF FAIL crocodile_dmx-wdflow (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The only failure is the record check, since ``runs/signoff.csv`` has no row
for a build that is no revision; every other check passed, the goals (period,
die area, power) included.

.. list-table::
   :header-rows: 1

   * - Figure
     - wd, functional patch (R25, R26)
     - Full run of lp's flow (R27)
   * - lp cells not kept as placed (``scripts/compare_layouts.py`` of
       commit ``734a473``)
     - 144 of 55,274 (0.26%): 142 removed, 2 moved; 369 added
     - 55,193 of 55,274 (99.85%); 81 kept
   * - Cells, as the SLVT share counts them
     - 55,479
     - 57,194
   * - Cell area
     - 9,302 um2
     - 9,365 um2
   * - Setup, SS
     - +23.1 ps
     - +33.9 ps
   * - Hold
     - +9.0 ps
     - +10.0 ps
   * - Power at the workload (``CREDIT_TIMEOUT`` 64)
     - 72.967 mW
     - 72.764 mW
   * - Clock tree power, cells
     - 3.177 mW, 997
     - 2.956 mW, 929
   * - Wire length
     - 509,300 um
     - 523,630 um
   * - Clock spread at SS, router's report
     - 41.5 ps
     - 46.1 ps
   * - Time on eight threads (stage times)
     - 16 s for the layout stage on lp's routed database, after 180 s of patch derivation (run R26)
     - 112 s from synthesis to the last-violation ECO, then the hand-off views

``scripts/power_report.py --compare`` of R26's wd sign-off (A) and this run
(B)::

   group            A mW    B mW  change mW  change
   total          72.967  72.764     -0.203   -0.3%
   logic           6.948   6.744     -0.205   -2.9%
   clock           3.375   3.156     -0.219   -6.5%
   sequential      2.888   2.893     +0.005   +0.2%
   combinational   0.686   0.695     +0.009   +1.3%

Reading. The full run meets every target with more setup margin (+10.8 ps)
and 0.2 mW less power, nearly all of it in a clock tree of 68 fewer cells.
It keeps 81 of lp's 55,274 cells where they were: its clock tree, placement
and routing are new, so the whole layout would need every check again, and
the chip's integration would take a new block rather than a change of 0.26%
of one whose clock tree and placement are held. The smaller tree is a
property of this placement, not of the change; lp's own tree spread is
traced to one RTL clock gate (plan, *Clock-tree spread of the low-power
derivative*). The full run is faster on this machine than the patch's
derivation, but its result is a new layout to sign off whole.
