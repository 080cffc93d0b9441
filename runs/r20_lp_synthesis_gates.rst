R20: the low-power derivative with clock gates made by synthesis
===============================================================

Each low-power switch now writes its register with an enable, the lane's
next value differing from the value held, and synthesis puts a clock gate on
each lane's enable (``clock_gating_registers`` in ``flow/variants/lp.tcl``,
commits ``d60e69d`` and ``d17bbcc``). It made 56 gates for 1,904 bits, none
with a multiplexer kept. ``make VARIANT=lp views``, then ``signoff run
signoff/crocodile_dmx_lp.toml -j 7``.

- Synthesis: 45,480 cells.
- ``make VARIANT=lp equivalence``: EQUIVALENT in 21 s, the placed netlist
  against m1's RTL with the synthesis hints and the gates as enables.
- Placement +27.6 ps; clock tree +9.1 ps (slow), spread 55.4 ps; routed
  +28.9 ps; the hold recovery took out 1,592 of 3,429 hold cells and the last
  ECO added 773.
- Power estimate at the clock tree: 6.80 mW of logic; sign-off 6.77 mW
  (72.77 mW in all), within 0.5%.
- Sign-off: 28 checks passed; setup +33.1 ps, hold +8.4 ps. ``electrical``
  failed::

     fail slew/func/SS: 2 pins over; worst hold10148/A 0.3437 ns (at most 0.32), hold11488/Y 0.3437 ns (at most 0.32)

The net is an HB1xp67 hold cell driving two SRAM address pins and a buffer,
15.5 fF in all. The electrical report of the route stage shows no slew
violation after detailed routing and this one after the routed repair and the
hold cell recovery, which merges the nets of the cells it removes. The last
ECO repairs the fast corner alone and did not see it. Run R21 mends slew and
load at both corners after the recovery.

The clock tree's spread rose from 32 ps (run R19) to 55 ps. The latest sinks
are the 1,024 flops of the sampler's scheduled map behind one gate (342 ps at
the slow corner on estimated wires); why the tree builder placed them later
than in run R19 was not traced. Sign-off's skew and insertion checks passed.
