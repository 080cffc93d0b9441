Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and a setup uncertainty of 3% of the period
but at least 29.4 ps; before the clock
tree it is taken with ideal clocks. Overflow is global-route overflow, and
DRC counts the router's violations. Area is the placed standard-cell area
without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Period (ns)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - eb80f1a
     - placement
     - 0.980 / 0.943
     - +75.5 / +39.7
     - 0 / 0
     - +18.6
     - not run
     - not run
     - 8,723
   * - R02 (depth 10)
     - ee590b2, depth trial
     - placement
     - 0.980 / 0.943
     - +45.2 / +23.8
     - 0 / 0
     - +18.2
     - not run
     - not run
     - see record
   * - R03 base
     - 36072f3
     - sign-off
     - 0.980
     - +37.2
     - 0
     - +11.8
     - 0
     - 0
     - 9,514
   * - R03 stepping
     - 36072f3
     - sign-off, stopped after DRC
     - 0.943
     - +18.7
     - 0
     - +11.8
     - 0
     - 0
     - 9,514
   * - R04 base
     - ff69864
     - sign-off, SIGNOFF PASS
     - 0.980
     - +32.2
     - 0
     - +11.6
     - 0
     - 0
     - 9,478
   * - R04 stepping
     - ff69864 (c1aa679 for its sign-off)
     - sign-off, FAIL on sdc uncertainty
     - 0.943
     - +14.8
     - 0
     - +11.6
     - 0
     - 0
     - 9,478
   * - R05 base
     - 193cb8c
     - sign-off, SIGNOFF PASS
     - 0.980
     - +43.1
     - 0
     - +12.6
     - 0
     - 0
     - 8,900
   * - R05 stepping
     - 193cb8c
     - sign-off, SIGNOFF PASS
     - 0.943
     - +16.8
     - 0
     - +12.6
     - 0
     - 0
     - 8,900
   * - R06 base and stepping
     - 8a6fe10
     - sign-off with the release bars, SIGNOFF PASS
     - 0.980 / 0.943
     - +43.1 / +16.8
     - 0 / 0
     - +12.6 / +12.6
     - 0
     - 0
     - 8,900
   * - R07 base with spares (trial)
     - 9904842
     - hand-off database, not signed off
     - 0.980 / 0.943
     - +55.2 router / not run
     - 0
     - +14.1 router
     - 0
     - 0 (router)
     - 8,703 placed
   * - R08 base
     - 1c09bad
     - sign-off, SIGNOFF PASS
     - 0.980
     - +69.1
     - 0
     - +12.6
     - 0
     - 0
     - 9,038
   * - R08 stepping
     - bab8c04
     - sign-off, SIGNOFF PASS
     - 0.943
     - +42.2
     - 0
     - +12.6
     - 0
     - 0
     - 9,038
   * - R08 m1
     - 2271240
     - sign-off, SIGNOFF PASS
     - 0.943
     - +42.2
     - 0
     - +12.6
     - 0
     - 0
     - 9,038
   * - R09 base and stepping
     - 78f23e1, clean checkout
     - make signoff with the release bars, SIGNOFF PASS
     - 0.980 / 0.943
     - +69.1 / +42.2
     - 0 / 0
     - +12.6 / +12.6
     - 0
     - 0
     - 9,038
   * - R09 m1
     - 78f23e1, clean checkout
     - sign-off ended by the OOM killer in make signoff; then sign-off with the release bars on the same build, SIGNOFF PASS
     - 0.943
     - +42.2
     - 0
     - +12.6
     - 0
     - 0
     - 9,038
   * - R10
     - 3122f6d, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping and m1, 18 of 18 own checks
     - 0.980 / 0.943 / 0.943
     - +69.1 / +42.2 / +42.2
     - 0 / 0 / 0
     - +12.6 / +12.6 / +12.6
     - 0
     - 0
     - 9,038
   * - R11
     - 51f7f97, clean checkout
     - make signoff of main after release 1.1, with the release bars, SIGNOFF PASS for the three revisions (m1 with its planted faults), 18 of 18 own checks; layouts as R10
     - 0.980 / 0.943 / 0.943
     - +69.1 / +42.2 / +42.2
     - 0 / 0 / 0
     - +12.6 / +12.6 / +12.6
     - 0
     - 0
     - 9,038
   * - R12 (base netlist)
     - 3e7f268, scratch build folder
     - clock tree: the base's netlist and settings at 0.833 ns, endpoints by class
     - 0.833
     - +15.4
     - 0
     - +7.6
     - not run
     - not run
     - not taken
   * - R12 fast
     - d9c2953
     - sign-off of the fast grade's first layout: frozen pins and pin order FAIL (pins placed by the placer), record missing, 28 other checks PASS
     - 0.833
     - +45.5
     - 0
     - +11.7
     - 0
     - 0
     - 9,045
   * - R13 fast
     - c93d275
     - fast grade with the base's pins, sign-off with --record, SIGNOFF PASS
     - 0.833
     - +40.1
     - 0
     - +9.8
     - 0
     - 0
     - 9,018
   * - R14
     - 77ce07f, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping, m1 and the fast grade, 25 of 25 steps; three layouts as R11, the fast grade's as R13
     - 0.980 / 0.943 / 0.943 / 0.833
     - +69.1 / +42.2 / +42.2 / +40.1
     - 0 / 0 / 0 / 0
     - +12.6 / +12.6 / +12.6 / +9.8
     - 0
     - 0
     - 9,038 / 9,038 / 9,038 / 9,018
   * - R15 compact
     - 57e2758 with an empty compact_backend.tcl
     - the fast grade's netlist and settings in the compact outline (23,679 um2) to sign-off: IR FAIL (the base's feed points), record missing, 28 other checks PASS
     - 0.833
     - +38.0
     - 0
     - +14.1
     - 0
     - 0
     - 8,999
   * - R16 (builds b to f)
     - a61a4e6, build folders of their own
     - hold cells by cause and five back-end settings, judged on the hand-off views: 4,348 hold cells to 2,612
     - 0.833
     - flow +28.6 (f)
     - 0
     - flow +8.6 (f)
     - 0
     - 0
     - not taken
   * - R17 compact
     - 9dc8cac
     - compact derivative, sign-off with --record, SIGNOFF PASS
     - 0.833
     - +29.3
     - 0
     - +6.9
     - 0
     - 0
     - 8,910
   * - R18
     - 6efa6ef, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping, m1, the fast grade and the compact derivative, 30 of 30 steps; four layouts as R14, the compact derivative's as R17
     - 0.980 / 0.943 / 0.943 / 0.833 / 0.833
     - +69.1 / +42.2 / +42.2 / +40.1 / +29.3
     - 0 / 0 / 0 / 0 / 0
     - +12.6 / +12.6 / +12.6 / +9.8 / +6.9
     - 0
     - 0
     - 9,038 / 9,038 / 9,038 / 9,018 / 8,910
   * - R19 lp
     - 9302760
     - low-power derivative, six register groups gated by clock gates in the RTL: sign-off all but record, 72.62 mW; own equivalence with m1's RTL INCONCLUSIVE
     - 0.833
     - +41.8
     - 0
     - +8.2
     - 0
     - 0
     - 9,276
   * - R20 lp
     - d17bbcc
     - the same registers loaded by enable and gated by synthesis: equivalence with m1's RTL proved (21 s); sign-off 72.77 mW, failed electrical (one hold cell's slew after the recovery)
     - 0.833
     - +33.1
     - 0
     - +8.4
     - 0
     - 0
     - 9,249
   * - R21 lp
     - c481808
     - low-power derivative with the slew repair after the recovery, sign-off with --record, SIGNOFF PASS, 72.77 mW
     - 0.833
     - +33.1
     - 0
     - +8.4
     - 0
     - 0
     - 9,257
   * - R22 lp
     - 361e9ac
     - the synthesis gates given the scan enable (R21's scan shift had failed 17 chains): 32 chains pass; sign-off failed electrical (a port buffer taken out by the setup repair)
     - 0.833
     - +44.3
     - 0
     - +9.3
     - 0
     - 0
     - 9,284
   * - R23 lp
     - 58ec259
     - low-power derivative with the port buffers held, sign-off with --record, SIGNOFF PASS, 72.93 mW
     - 0.833
     - +24.1
     - 0
     - +9.0
     - 0
     - 0
     - 9,272
   * - R24
     - cf74ebc, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping, m1, the fast grade, the compact derivative and the low-power derivative, 38 of 38 steps; five layouts as R18, the low-power derivative's as R23
     - 0.980 / 0.943 / 0.943 / 0.833 / 0.833 / 0.833
     - +69.1 / +42.2 / +42.2 / +40.1 / +29.3 / +24.1
     - 0 / 0 / 0 / 0 / 0 / 0
     - +12.6 / +12.6 / +12.6 / +9.8 / +6.9 / +9.0
     - 0
     - 0
     - 9,038 / 9,038 / 9,038 / 9,018 / 8,910 / 9,272
   * - R25 wd
     - 80b2c24 (layout), 6b22cca (sign-off)
     - revision wd by functional patch on R23/R24's lp layout, sign-off with --record, SIGNOFF PASS, 72.97 mW, 0.93% of lp's cells changed
     - 0.833
     - +23.1
     - 0
     - +9.0
     - 0
     - 0
     - 9,302
   * - R26
     - 92640f4, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping, m1, the fast grade, the compact derivative, the low-power derivative and revision wd, 45 of 45 steps; six layouts as R24, wd's as R25
     - 0.980 / 0.943 / 0.943 / 0.833 / 0.833 / 0.833 / 0.833
     - +69.1 / +42.2 / +42.2 / +40.1 / +29.3 / +24.1 / +23.1
     - 0 / 0 / 0 / 0 / 0 / 0 / 0
     - +12.6 / +12.6 / +12.6 / +9.8 / +6.9 / +9.0 / +9.0
     - 0
     - 0
     - 9,038 / 9,038 / 9,038 / 9,018 / 8,910 / 9,272 / 9,302
   * - R27 wdflow
     - 734a473 (2c6deb8 with the comparison build, which was removed from the tree after R27)
     - comparison only: wd's RTL by lp's whole flow, sign-off fails only the record check (no record for a comparison), 72.76 mW, 99.85% of lp's cells not kept as placed
     - 0.833
     - +33.9
     - 0
     - +10.0
     - 0
     - 0
     - 9,365
   * - R28 p512
     - 921dae5, band at c2b33b6
     - trial to placement and global route of revision p512 in its proposed 2:1 die of 200.34 x 100.17 um; the trial's one M2 track over capacity (+22.8 ps placed, -100.9 ps on the global routes) cleared by a fill limit of 75% on the crossing band under the FIFO row during global placement; plan check and early sign-off PARTIAL with every judged check passed, equivalence proved on the trial's netlist only; -42.3 ps (reset bound) on the global routes
     - 0.833
     - +15.8
     - 0
     - +13.0
     - 0 (global-route probe)
     - not run
     - 7,454
   * - R29 wd
     - 2fc40f2 (layout), 0f39ce1 (sign-off)
     - revision wd patched again from the mended RTL on lp's rebuilt R23/R24 layout, sign-off with --record, SIGNOFF PASS, 72.97 mW, 0.97% of lp's cells changed; a whole run before it failed faults (two stale patches) and record (synthesis cells)
     - 0.833
     - +22.8
     - 0
     - +9.0
     - 0
     - 0
     - 9,301
   * - R30
     - 28265d1, clean checkout
     - make signoff with the release bars, SIGNOFF PASS for the base, the stepping, m1, the fast grade, the compact derivative, the low-power derivative and revision wd, 45 of 45 steps; six layouts as R24, wd's as R29
     - 0.980 / 0.943 / 0.943 / 0.833 / 0.833 / 0.833 / 0.833
     - +69.1 / +42.2 / +42.2 / +40.1 / +29.3 / +24.1 / +22.8
     - 0 / 0 / 0 / 0 / 0 / 0 / 0
     - +12.6 / +12.6 / +12.6 / +9.8 / +6.9 / +9.0 / +9.0
     - 0
     - 0
     - 9,038 / 9,038 / 9,038 / 9,018 / 8,910 / 9,272 / 9,301
