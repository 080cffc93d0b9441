R02: write buffer depth trial
=============================

The receive write buffer depth (``RX_WBUF_DEPTH``) is the sizing parameter,
planned at 8 and accepted from 4 to 16. Three placements of the RTL of commit
``ee590b2``, with the depth alone changed in a scratch copy of the top, were
run
through synthesis, floorplan, power grid and placement with scan stitching
(``make BUILD=... RTL_LIST=... place``).

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Placed cells
     - Setup WNS at 0.980 ns
     - Setup WNS at 0.943 ns
     - Hold WNS
   * - 8
     - 41,175
     - 47,782
     - +78.5 ps
     - +50.9 ps
     - +18.6 ps
   * - 10
     - 42,890
     - 49,463
     - +45.2 ps
     - +23.8 ps
     - +18.2 ps
   * - 12
     - 44,223
     - 50,871
     - +58.8 ps
     - +22.9 ps
     - +18.4 ps

Placed cells are the standard cells after placement, scan swap and repair,
taps excluded; slack is at the slow corner with ideal clocks. Depth 10 comes
nearest the planned 50,000 placed cells and was set in ``36072f3``. The
bench's skewed-frame stall (``skew_stall_cycles``) fell from 121 cycles at
depth 8 to 119 at depth 10; it was not measured at depth 12. A synthesis at
depth 16 gave 47,487 cells, which would place at about 54,000.

The worst setup paths at depth 10 and 0.943 ns were::

   23.8  u_rx_parser.word_index[1] -> u_rx_parser.entry_zero_read
   25.6  u_rx_bank_3.head[1] -> u_rx_bank_3.write_state_enable
   27.8  fab_out_ready (port) -> u_rx_streamer.skid_count[3]

The bank path is the write buffer's head pointer, which wraps at the depth. Depth 12 was not chosen even though it
would shorten skewed frames slightly more, because it lies further from the
planned size.
