R22: the low-power derivative with the scan enable on its synthesis gates
========================================================================

The floorplan stage now gives ``scan_en`` to every clock gate whose test
enable a tie cell holds (commit ``e043ea4``): the 56 gates that synthesis
made for the low-power switches. ``make VARIANT=lp views`` at commit
``361e9ac``, then ``signoff run signoff/crocodile_dmx_lp.toml -j 7
--record`` (23 minutes).

- The first placement failed: with the held tie pairs, bit 7's open tie was
  put on the site of bit 4's (DPL-0033), since the pairs of one call were not
  yet held. Each placed pair now joins the fixed boxes at once (commit
  ``361e9ac``).
- ``make scan-shift`` of the final netlist: 32 of 32 chains pass.
- Placement +19.0 ps; routed +44.2 ps; the route stage ended with one hold
  miss at both corners (-8.9 ps slow, -9.4 ps fast) after the recovery and
  its slew repair, and the last ECO added 736 hold cells (fast +9.9 ps).
- Sign-off: 28 checks passed; 72.94 mW, setup +44.3 ps, hold +9.3 ps at every
  corner. ``electrical`` failed::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_in_last

``fab_in_last``'s buffer (``input305``) stands in the clock tree's DEF and
not in the routed one: the setup repair at the global routes took out 69
buffers, this one among them. Run R23 holds the port buffers through the
route stage's repairs.
