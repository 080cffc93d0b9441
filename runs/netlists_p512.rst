Netlists of the released revisions after the WORDS parameter
============================================================

Revision p512 sizes every unit from one top-level parameter, ``WORDS``,
which only the define ``CROCODILE_DMX_P512`` sets to 512. Without the define
the RTL must elaborate to the logic of release 1.5, so that the seven
released layouts stay valid (PV-4 in *Crocodile-DMX design review*). This
record holds the six netlists that the build synthesizes for them to release
1.5's, byte for byte.

The six syntheses were run at commit ``43af75c``, which holds the RTL of
p512 and a merge of the flow's p512 variant (that merge changed the SRAM
derate lines of both SDC files, which every synthesis reads). The script
``scripts/released_netlists.sh`` runs them one after another with eight
threads each and compares the SHA-256 sums with
``runs/release_1.5_netlists.sha256``. That file holds the sums of run R26's
six ``synth.v`` files (the release run of release 1.5), written under this
checkout's paths by ``sha256sum`` on R26's build folder. The stepping has no
synthesis of its own, since it is an ECO of the base's database.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Revision
     - Command
     - Release 1.5 (run R26)
     - This checkout
   * - base
     - ``make synth``
     - ``d7ce50fb...27b534``
     - ``d7ce50fb...27b534``
   * - m1
     - ``make m1-synth``
     - ``cedf7c00...3dc817``
     - ``cedf7c00...3dc817``
   * - fast
     - ``make VARIANT=fast synth``
     - ``9c93f0e4...e8507f``
     - ``9c93f0e4...e8507f``
   * - compact
     - ``make VARIANT=compact synth``
     - ``9c93f0e4...e8507f``
     - ``9c93f0e4...e8507f``
   * - lp
     - ``make VARIANT=lp synth``
     - ``9333934d...df789c``
     - ``9333934d...df789c``
   * - wd
     - ``make VARIANT=wd synth``
     - ``5cc9058e...0dc790``
     - ``5cc9058e...0dc790``

All six are equal. The full sums are in ``runs/release_1.5_netlists.sha256``,
and the check ended with::

   build/crocodile_dmx/synth/synth.v: OK
   build/crocodile_dmx/m1/synth/synth.v: OK
   build/crocodile_dmx/fast/synth/synth.v: OK
   build/crocodile_dmx/compact/synth/synth.v: OK
   build/crocodile_dmx/lp/synth/synth.v: OK
   build/crocodile_dmx/wd/synth/synth.v: OK

The script ran again at commit ``f7e2e58``, which holds the stall through
the credit watchdog's firing in p512 alone, and at ``7135ebf``, which drops a
framing error found after the watchdog's stop in p512 alone, and at
``828b3c1``, a clean checkout that holds the last RTL change (``4f34eca``)
with the flow, the bench and the design file of p512. All six sums were
equal each time.

The unchanged RTL of commit ``3cdda97`` gave the same six sums before the
work began, so the synthesis is repeatable on this machine. The first small
step, ``WORDS`` passed from the top through ``change_fifo`` into
``sram_2p_64x64``, already gave the base's netlist unchanged: the netlist is
flat, and a parameter value leaves no trace in its names.

Where the parameter could not be used
-------------------------------------

A macro chosen by a parameter must stand in a generate block, and the block's
name becomes part of the instance name even at 1,024 words
(``u_tx_fifo.genblk1.u_macro`` for ``u_tx_fifo.u_macro`` in a trial of the
synthesis on a small module). So each wrapper takes its port widths from
``WORDS`` but its kit macro from the define that sets ``WORDS``. The logic
that only a 512-word port has (the ``INDEX`` check in the parser and its
cause bit in ``config_regs``) sits in generate blocks that build nothing at
1,024 words.

What was not held
-----------------

The equivalence references (``reference.v``) of the six revisions differ from
R26's. They are the RTL written word by word before any optimization, and now
carry the new wires ``u_config_regs.table_unlisted``,
``u_config_regs.index_cause`` and ``u_rx_parser.c_word_causes`` and the
comparison of the slot table address with the table size, all constant at
1,024 words. The released layouts were proved against R26's references, and
this record does not prove them against the new ones.

The check itself was run once on a bad input: with the base's line pointing
at wd's netlist, ``sha256sum --strict --check`` reported
``build/crocodile_dmx/wd/synth/synth.v: FAILED`` and exited with 1.

Revision p512
-------------

``make VARIANT=p512 synth`` gave these figures. The worst slack is taken
before any repair, with ideal clocks and wires by fan-out, at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Area (um2)
     - SLVT cells
     - Worst slack
   * - ``43af75c``
     - 37,565
     - 11,827
     - 10,238.5
     - 1,181 (3.1%)
     - -215.9 ps
   * - ``f7e2e58``
     - 37,609
     - 11,827
     - 10,238.8
     - 1,064 (2.8%)
     - -215.9 ps
   * - ``7135ebf``
     - 38,084
     - 11,827
     - 10,251.5
     - 1,355 (3.6%)
     - -215.9 ps
   * - wd, for comparison
     - 47,231
     - 13,759
     - 13,923.9
     - 1,329 (2.8%)
     - -218.1 ps

The SLVT share counts the standard cells, without the 22 macros. The gate
that ``7135ebf`` adds moved the synthesis to 475 more cells; why one gate
moved it that far was not traced. The
netlist holds twelve fakeregfile_64x64, eight fakeregfile_32x46 and two
fakeram7_128x64.

Layouts
-------

``make handoff`` on the same clean checkout of ``828b3c1`` (eight threads per
flow, build folder of its own) rebuilt the seven released revisions to their
hand-off folders. ``sha256sum --check runs/release_1.4_layouts.sha256``
gave OK for the six DEFs of release 1.4 (base, stepping, m1, fast, compact,
lp), and wd's hand-off DEF has the sum of runs R25 and R26,
``5a2a6044...789a6``. The flow's shared changes for p512 (macro list, SRAM
derate lines, south row span, fill band hook) therefore leave every released
layout as it was. The routed netlists were not proved again against the new
equivalence references; that is left to the next ``make signoff``.
