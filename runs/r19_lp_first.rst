R19: the compact derivative's power by cause, and a first low-power layout
========================================================================

Measurement
-----------

``make power-report SIGNOFF_OUT=build/signoff/crocodile_dmx_compact
NETLIST=build/crocodile_dmx/compact/final/final.v`` on the sign-off folder of
run R17 (``scripts/power_report.py``, commit ``c671382``). Power is sign-off's,
at the typical corner, on the locked workload at 0.833 ns, with 3 mW for each
SRAM. The instance sums equal sign-off's groups within 0.01%.

.. list-table:: Compact derivative (run R17), power by cell class
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Flops
     - 13,726
     - 5.154
     - 0.175
     - 5.368
   * - Clock tree
     - 1,102
     - 1.329
     - 2.137
     - 3.469
   * - Other logic
     - 29,835
     - 0.100
     - 0.226
     - 0.334
   * - Repair buffers
     - 5,576
     - 0.029
     - 0.156
     - 0.188
   * - Spare cells
     - 588
     - 0.147
     - 0.000
     - 0.148
   * - Clock gates
     - 124
     - 0.095
     - 0.022
     - 0.117
   * - Hold cells
     - 2,612
     - 0.019
     - 0.045
     - 0.065

Logic is 9.69 mW of the 75.71 mW: clock 3.59, sequential 5.52,
combinational 0.59, leakage 0.055. Nine tenths of it is the clock: the flops'
clock pins and the tree that drives them. The 82 register clock gates hold
10,800 flops for 0.99 mW; the 2,840 ungated flops take 4.37 mW, and six
register groups clocked on every edge take 2.50 mW of that while their data
change on 1.5 to 4.6% of the edges::

   register group                       flops  clock share  data share     mW
   u_tx_sampler.push_data                 312       100.0%        4.6%  0.508
   u_rx_streamer.fab_out_data             256       100.0%        3.6%  0.403
   u_tx_sampler.beat_data                 256       100.0%        3.6%  0.399
   u_tx_frame_builder.pcs_tx_data         256       100.0%        1.5%  0.397
   u_tx_frame_builder.link_data           256       100.0%        1.5%  0.395
   u_rx_parser.a_data                     256       100.0%        1.5%  0.393
   u_change_fifo_0.pop_data                39       100.0%        0.2%  0.057  (each of eight)

These are pipeline and port registers that take a word on every edge and
hold it through the idle cycles of the workload. The layout cannot remove
that: the registers have no enable to gate. Hold cells (0.07 mW) and repair
buffers (0.19 mW) are too small to reach the 1.69 mW that the target asks.

Change
------

Six switches of the RTL (commits ``23db99d`` to ``9dea7fe``), one for each
register group, put a clock gate on each lane (32 bits, 39 for the push and
FIFO registers) whose enable is the lane's next value differing from the
value held, so the next state is the same on every edge. 56 gates for
1,904 flops, set only by ``make VARIANT=lp``.

Result
------

``make VARIANT=lp views`` at commit ``9302760`` (eight threads, 1.7 minutes),
then ``signoff run signoff/crocodile_dmx_lp.toml -j 7`` (22 minutes).

- Synthesis: 45,542 cells against 42,835 for m1 (+6.3%, the comparators).
- Placement +19.3 ps; clock tree +10.5 ps (slow), spread 32.0 ps; routed
  +35.8 ps, 0 violations; the last ECO added 852 hold cells (fast +9.1 ps).
- Power estimate at the clock tree (``make power-estimate``, placement
  wires): 6.01 mW of logic. Sign-off on the routed layout: 6.62 mW, so the
  estimate read 9% low.
- Sign-off: every check passed but ``record``. 72.62 mW (clock 3.02,
  sequential 2.88, combinational 0.70); setup +41.8 ps, hold +8.2 ps,
  IR 1.09%, skew 29.9 ps, 55,430 cells.
- The sign-off draw left one of its 30 mutants alive in the new logic:
  ``u_change_fifo_7.pop_data[16] inverted in 'read_word[38:0] != pop_data'``.
  No bench run offers a read word that differs from the held one in that
  bit alone. The proof ``lp_gates`` (``tests/proofs``) now fails on it.
- ``make VARIANT=lp equivalence`` (placed netlist against m1's RTL, gates as
  enables): INCONCLUSIVE after 12 minutes, "no relation between the
  registers was found", with the 56 new gates listed as registers without a
  partner. With the resets named, INCONCLUSIVE again after 17 minutes. The
  same netlist against the low-power RTL itself proved EQUIVALENT in 11 s.

The layout met the power target, but its function could not be shown equal
to m1's by the checker. Run R20 keeps the enables and lets synthesis make the
gates.
