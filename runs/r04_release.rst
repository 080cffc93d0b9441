R04: both revisions signed off
===============================

``make signoff`` from a clean checkout of commit ``ff69864``, with ``build``
linked to an empty folder and ``SIGNOFF_RECORD=--record``. Before the
stepping's sign-off started, the checkout was moved to ``c1aa679``, which
changes only the stepping's sign-off configuration (its power workload at
0.943 ns). The run wrote ``runs/signoff.csv``.

.. image:: r04_final.png
   :width: 700

What changed since R03: the SRAMs' run-time Liberty copies have their
leakage zeroed (macro power 68.9 mW in R03, 66.0 mW here), the unread APB
inputs are listed with their reason, and the stepping's workload runs at
its own period.

Base revision, 0.980 ns
-----------------------

The last-violation ECO round (fast corner alone) added 136 hold buffers and
resized 134 instances. Sign-off::

   PASS  structure    7 of 7 items passed, 142 s
   PASS  slack        42 of 42 items passed, 1041 s
   PASS  gatesim      20 of 20 items passed, 1967 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  power        4 of 4 items passed, 2176 s
   PASS  ir           2 of 2 items passed, 2554 s
   PASS  clocks       16 of 16 items passed, 2966 s
   SIGNOFF PASS crocodile_dmx: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

``lock`` was not applicable only because the checkout stood where no locked
copy lies beside it; in the working tree the same files pass it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Setup slack, slow corner
     - +37.2 ps
     - +32.2 ps
   * - Hold slack
     - +11.8 ps
     - +11.6 ps
   * - Clock latency (mean, slow), skew, slew
     - 262, 26, 31.9 ps
     - 263, 23.9, 33.1 ps
   * - Placed cells, cell area
     - 61,174, 9,514 um2
     - 60,668, 9,478 um2
   * - Utilization, routed
     - 58.1%
     - 58.0%
   * - Power, macros
     - 77.4, 68.9 mW
     - 74.7, 66.0 mW
   * - Static IR drop
     - 1.415% (9.9 mV)
     - 1.088% (7.6 mV)

The worst setup path starts at ``fab_out_ready`` (50% of the period outside
the block) and ends at ``u_rx_streamer.fab_out_last`` (+32.2 ps); the next
is the 32-bit ``TX_FRAMES`` counter (+51.8 ps). Placement utilization was
54.3% (plan check, all seven items passing).
