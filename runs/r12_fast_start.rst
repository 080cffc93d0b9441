R12: the fast grade's start at 0.833 ns
=======================================

The first step of the fast grade (1.20 GHz, 0.833 ns), in the main checkout
at commits ``3e7f268`` and ``d9c2953``, eight threads, with
``make timing-classes`` sorting the setup endpoints of each stage by class
(``flow/timing_classes.tcl``; slow corner, 5% OCV, 29.4 ps setup
uncertainty, scan flops, clock gates and spare cells in place; at placement
with ideal clocks, later with the propagated tree). A class's worst slack is
taken over the endpoints within 15% of the period; "within" counts those
within 3% (25.0 ps).

1. The base's netlist with the base's settings at 0.833 ns
----------------------------------------------------------

The base's synthesized netlist (synthesized at 0.980 ns), placed and given
its clock tree by the base's stage scripts with the period set to 833 ps in
a scratch build folder. Placement reported setup WNS +22.0 ps, TNS 0, hold
+18.5 ps; the clock tree stage +15.4 ps setup and +7.6 ps hold (fast
corner).

.. list-table:: Setup endpoints by class, the base's netlist at 0.833 ns
   :header-rows: 1

   * - Class
     - Placement: failing / within 3% / worst
     - Clock tree: failing / within 3% / worst
   * - Port budgets
     - 0 / 0 / +37.8 ps (``fab_out_ready`` to ``u_rx_streamer.skid_count[3]``)
     - 0 / 0 / +30.0 ps (``fab_out_ready`` to ``u_rx_streamer.fab_out_data[1]``)
   * - Clock skew at the SRAMs (over 20 ps)
     - not judged with ideal clocks
     - 0 / 0 / none within 15%
   * - SRAM outputs
     - 0 / 0 / none within 15%
     - 0 / 0 / none within 15%
   * - SRAM inputs
     - 0 / 0 / +91.1 ps (``u_rx_parser.word_index[1]`` to the slot table's ``ce_in``)
     - 0 / 1 / +18.5 ps (same path)
   * - Inside a unit
     - 0 / 0 / +41.1 ps (``u_rx_parser``)
     - 0 / 0 / +35.1 ps (``u_tx_sampler``)
   * - Across units
     - 0 / 1 / +22.0 ps (``u_tx_frame_builder.entry_valid`` to ``u_overflow_arbiter.occupancy[3]``)
     - 0 / 0 / +48.1 ps (``u_config_regs.init_busy`` to a clock gate's enable in ``u_tx_sampler``)
   * - Other (reset recovery, bounded crossings)
     - 0 / 0 / none within 15%
     - 0 / 0 / none within 15%

No endpoint failed in any class, at placement or after the clock tree.
No class had a cause to fix, so the fast grade keeps every setting of the
base but the period: synthesis target, Vt use, sizing, placement density,
clock tree and repair settings. No RTL change is called for (no placed
report at 0.833 ns shows a path that these cannot close).

2. The fast grade's first layout
--------------------------------

``make VARIANT=fast views``: m1's RTL synthesized at 0.833 ns (42,835
cells, SLVT 2.4% at synthesis), then the base's stage scripts at 0.833 ns,
with pins placed by the pin placer as in the base.

- Placement: setup WNS +17.0 ps, hold +18.3 ps. Clock tree: +16.2 ps, hold
  +7.1 ps (fast). Routing: +46.3 ps, hold +12.8 ps (fast), 0 overflow,
  0 router violations. The last-violation ECO added 25 hold cells and
  resized 3.
- Setup endpoints by class: after the clock tree 0 failing; 6 port-budget
  endpoints within 3% (worst +22.1 ps, ``fab_out_ready``), 1 SRAM input
  (+16.2 ps); routed (slow SPEF of the hand-off) 0 within 3%, worst +43.4 ps
  (``fab_out_ready`` to ``u_rx_streamer.fab_out_data[1]``).

Sign-off, ``signoff run signoff/crocodile_dmx_fast.toml -j 7`` (27
minutes)::

   FAIL  frozen       1 of 3 items passed, 214 s
           fail pins: 1062 changes: apb_prdata[3] (was M5 115.104 122.766 115.128 122.85,
           is M5 115.2 122.766 115.224 122.85), ...
           fail pin_order: 1030 changes: ...
   PASS  slack        42 of 42 items passed, 268 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for crocodile_dmx-fast: run once with --record, and commit it
   figures: ... power_mw=75.927 period_ns=0.833 setup_slack_ns=0.045537 hold_slack_ns=0.011708 ...
   SIGNOFF FAIL crocodile_dmx-fast (not signed off): 28 passed; failed: frozen, record

Every other check passed (bench, gate simulation, mutants, equivalence,
DRC, LVS, IR at 1.07%, clocks, goals). The pin placer orders each edge's
pins by the netlist that it places, so m1's netlist at 0.833 ns gave the
same pins in another order on the same edges. Decision: the fast grade's
floorplan draws each signal pin from a list taken from the base's hand-off
DEF (``scripts/pin_list.py``, ``flow/variants/base_pins.txt``, commit
``a2f23f6``). Run R13 is the layout with it.

3. Reference pins of the hand-off constraints
---------------------------------------------

The fast grade's constraints were written for each mode and corner in a
session with that corner alone (commit ``d9c2953``). Against sign-off's own
constraints of the same layout (``timing/func/*/effective.sdc``) the
reference pin of the core-clock budgets differs, since sign-off extracts
its own parasitics, which put the tree about 7 ps later than the router's
SPEF. Arrivals at the two registers, by the router's timing of this layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hand-off file's register
     - Sign-off's register
     - With the hand-off SPEF
     - With sign-off's SPEF
   * - Slow
     - ``u_rx_streamer.middle_data[107]``
     - ``u_rx_bank_1.g_entry[3].data[57]``
     - 266.07 and 266.14 ps (mean 266.1)
     - 273.28 and 273.75 ps (mean 273.8)
   * - Fast
     - ``u_tx_sampler.push_data[179]``
     - ``u_tx_sampler.g_shadow_data[3].bank_data[59]``
     - 171.02 and 171.47 ps (mean 171.0)
     - 177.21 and 177.48 ps (mean 177.5)

Each file's register lies nearest its corner's mean by the parasitics that
go with the hand-off, and the two registers differ by 0.5 ps at most, so a
budget read from the file differs from sign-off's by under 0.5 ps. The
integration notes say so.
