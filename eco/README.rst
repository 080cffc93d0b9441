Stepping ECO
============

The 1.06 GHz stepping of Crocodile-DMX is the frozen base database with timing
edits on it. After netlist freeze the function, macro placement, pins and clock
tree stay as the base has them, so the stepping is reached by ECO rounds on the
routed base that resize cells, swap threshold voltage within the SLVT cap and
insert or remove buffers (block specification, section Late change). This
folder holds those rounds. The stepping's sign-off configuration is
``signoff/crocodile_dmx_eco.toml``.

What a round does
-----------------

A round starts from a routed layout: the base revision's final database for the
first round, and the checkpoint of the round before for the others.

1. Sign-off times the layout at 0.943 ns with ``--only slack`` and leaves its
   extracted parasitics (``SS.spef`` and ``FF.spef``) and its slack figures.
2. The router reads the layout with those parasitics, one file for each corner,
   and the functional constraints at 943 ps with ``scan_en`` and ``test_mode``
   left free, so that hold is seen in both modes (``analyze.tcl``). It lists
   every setup path under the setup margin, up to 20 for one endpoint, and
   every hold endpoint under the hold margin. Each cell on those paths gets every
   other master of its family in place, one at a time, and the slack through
   the cell and through the cells that drive it is read before the original
   master goes back. Each hold endpoint gets a delay buffer in front of it in
   the same way.
3. ``selection.py`` chooses the edits and writes them as a change list,
   ``changes.tsv``.
4. The router applies the list (``apply.tcl``). A threshold swap keeps outline,
   pins and wires, so a round of swaps alone moves nothing and routes nothing.
   A resize that changes the outline, or a new buffer, is legalized with every
   other cell locked and set back afterwards. Only the nets of those cells are
   routed again, globally and in detail, and then the rows are filled and the
   supplies connected. The round saves its checkpoint (``final.odb``,
   ``final.def`` and ``final.v``).
5. The equivalence checker proves the round's netlist equal to the frozen RTL,
   with ``scan_en`` held at 0 and the scan outputs taken off. Any point left
   unproved fails the round.
6. ``report.py`` writes the round's report and fails the round if it is over
   the budget or the SLVT cap, or if the edits take hold under its margin.

The rounds stop after three, or as soon as a selection finds every endpoint
with its margin (``met``) or no edit that helps (``stuck``). The rounds after
that one are carried over without a run. Sign-off then times the final layout
once more, unless a round stopped and so timed it already, and
``summary.txt`` fails the stepping if setup is negative, or hold is not
positive, in any mode or at any corner.

Selection
---------

The selection walks the setup paths from the worst, and takes edits on each
path until its estimated slack reaches the margin. The estimate is the path's
slack plus the gain of every chosen edit on it, where a gain is the change of
the worst setup slack through the cell that the router measured. The edit
kinds are tried in passes, and a later pass may replace an earlier choice on
the same cell with a better one.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Pass
     - Edits allowed
     - Cost
   * - 1
     - swap to LVT (from RVT)
     - none
   * - 2
     - swap to SLVT
     - one cell against the SLVT cap
   * - 3
     - resize whose new outline fits the free sites to its right
     - none, the cell stays in place
   * - 4
     - resize that needs a new place
     - one moved instance against the budget

An edit is refused when it lowers the hold slack through the cell or its
drivers to under the hold margin plus a reserve of 5 ps, kept for other edits
on the same hold path, or when a path through the cell's driver would lose its
setup margin. Each hold endpoint under the hold margin gets the smallest delay
buffer that mends it without taking its setup under the margin, at the cost of
one added instance. Registers, clock gates, tie cells and every cell of the
clock network are never edited. When no edit can be taken for an endpoint,
the best refused ones are written to ``selection.txt`` with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Limit
     - Value
     - Set in
   * - Setup margin
     - 5 ps
     - ``ECO_SETUP_MARGIN`` in ``eco/eco.mk``
   * - Hold margin
     - 2 ps
     - ``eco_hold_margin`` in ``flow/backend_settings.tcl``
   * - Budget of added and moved instances
     - 3% of the base
     - ``eco_budget_share`` in ``flow/backend_settings.tcl``
   * - SLVT cap
     - 32% of the standard cells
     - ``slvt_share_cap`` in ``flow/settings.tcl``

Budget
------

The budget is counted from the DEF components of the frozen base
(``build/crocodile_dmx/final/final.def``) and of the round's output, every
instance besides fill and tap cells. An instance whose name is new is added,
one whose place or orientation changed is moved, one with another master of
another drive is resized, one that changed threshold flavour alone is
Vt-swapped, and one that is gone is removed. Added and moved instances count
against the budget, cumulatively from the base, so a neighbour that
legalization displaced counts as well. Vt swaps count against the SLVT cap
instead. Each round counts what the rounds before it spent before it
chooses, so the budget holds for all rounds together.

Running the rounds
------------------

``make step-eco`` builds the base first if it is out of date, runs the rounds
into ``build/crocodile_dmx/step/eco/`` and copies the last round's database to
``final.odb``, from which ``make step`` writes the stepping's hand-off views.
Each stage is redone only when the content of its inputs changes. A sign-off
run of the layout takes about 15 minutes and 15 GB, and the rounds run one at
a time. ``THREADS`` sets the threads of the router, sign-off and the
equivalence checker.

To run the rounds on a base built elsewhere, name its folders on the command
line and keep make from rebuilding it::

    make step-eco BUILD=/scratch/crocodile_dmx FINAL=/builds/r04/final VIEWS=/builds/r04/views \
      ECO_REFERENCE=/builds/r04/synth THREADS=4 -o /builds/r04/final/final.def

``ECO_REFERENCE`` is the synthesis folder whose RTL reference the rounds are
proved against. ``ECO_SETUP_MARGIN`` (ps) and ``ECO_ROUNDS`` (a list, ``1 2
3``) can be set the same way.

Outputs
-------

Each round folder ``build/crocodile_dmx/step/eco/roundN`` holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``signoff/``
     - sign-off's parasitics and ``report.json`` of the round's input
   * - ``timing/``
     - the router's tables: ``summary.tsv``, ``endpoints.tsv``,
       ``stages.tsv``, ``options.tsv``, ``buffers.tsv``
   * - ``changes.tsv``
     - the change list: action (``swap``, ``resize``, ``buffer``), instance,
       master, new master, load pin and place of a new buffer
   * - ``selection.txt``
     - each edit taken or refused, and the status line
   * - ``next``
     - the decision for the next round
   * - ``layout/``
     - the checkpoint, ``timing.tsv`` of the router after the edits, and
       their reports, or a link to the input when the round made no edit
   * - ``report.txt``
     - the round's report
   * - ``equivalence/``
     - the equivalence job and its log

``closing/`` holds the last sign-off timing, and ``summary.txt`` one line for
each round and the final figures.

Checks of the scripts
---------------------

``make eco-selftest`` runs ``selftest.py``, which builds small inputs of its
own and checks that:

- an SLVT swap at the cap is refused and one under it is taken,
- a resize that moves a cell, and a delay buffer, are refused once the budget
  is spent, and the same resize is taken with one instance left,
- a round with nothing left to take stops as ``stuck``,
- an LVT swap that meets the margin is taken before SLVT or a resize,
- a swap that leaves too little hold is refused, and one that leaves a short
  hold path as it was is taken,
- added and moved instances are counted from two layouts, and a layout with
  4 of 100 instances added or moved fails the 3% budget, as does one with 33
  of 103 cells in SLVT.

With the selection's budget test or cap test taken out, or the report's budget
test, the self-test fails.

In a round, a stage fails when sign-off leaves no parasitics or report, when
the change list names an instance or master that the layout lacks, or a swap
that would change pins or outline, when routing violations remain, when
placement is illegal, when the equivalence checker does not prove the netlist,
and when the report finds the budget or the cap broken.

Results on R04
--------------

The rounds were run on the routed base of run R04 in a scratch build, with its
views and its synthesis folder as the equivalence reference (``make step-eco``
with the variables above and ``THREADS=4``). The runs at 30 and 60 ps took over
the stages of earlier runs whose inputs had not changed, so their run times
add up the times of the stages. R04's base has most logic on RVT
(44,163 RVT, 16,341 LVT and 164 SLVT of 60,668 cells), so the swaps go from
RVT to LVT and the SLVT cap is far away. The budget is 1,820 added or moved
instances, 3% of the base's 60,690.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 12 12 12

   * - Setup margin
     - Rounds
     - Edits
     - Setup, sign-off, before and after
     - Hold after
     - Added or moved
     - Run time
   * - 5 ps
     - 1, met
     - none
     - +13.7 ps, unchanged
     - +11.6 ps
     - 0
     - 14 min 38 s
   * - 30 ps
     - 2, met in the second
     - 6 Vt swaps, RVT to LVT
     - +13.7 ps, +31.1 ps
     - +11.6 ps
     - 0
     - 32 min
   * - 60 ps
     - 3, and the closing timing
     - 339 Vt swaps, RVT to LVT (301, 35 and 3)
     - +13.7 ps, +38.2 ps, +60.0 ps, +60.0 ps
     - +11.6 ps
     - 0
     - 65 min

With the default margin of 5 ps the base already meets 0.943 ns, so the
first round stops and the stepping is the base database. The runs at 30
and 60 ps show the rounds at work. The 30 ps run's first round timed its input
in 52 s, chose in a few seconds, applied the swaps in 16 s and proved the
netlist equal to the RTL in 34 s. Sign-off's timing of each layout took 13 to
16 minutes, which is most of every round. Hold stayed at +11.6 ps (fast
corner) and +30.0 ps (slow corner) in both modes.

The placement and routing of a round were run on their own, outside the
rounds, with a change list of two resizes, one swap and one delay buffer on
R04's base. The three cells placed anew were legalized with every other cell
locked (largest move 0.6 um), their six nets were routed again with no
violation, and the whole stage took 32 s. The equivalence checker proved that
netlist equal to the RTL, and refused a copy in which one AND gate had been
made an OR gate.

Limitations
-----------

- Buffer removal is allowed but never chosen. A removed buffer joins two nets
  whose wiring the router can time only after it is routed again, so its gain
  cannot be read before it is made.
- Setup is mended by swaps and resizing alone. A buffer is only inserted in
  front of a hold endpoint.
- No round on R04 needed a resize or a delay buffer, so those edits have run
  only in the stage test above. The delay-buffer trials of the timing stage
  have run only on a scratch copy of it with the hold margin raised to 13 ps,
  where they tried 156 endpoints and left the timing as they found it.
- Gains are measured one cell at a time and added along a path, and the hold
  reserve is a fixed allowance, not a path-by-path sum. The next round's
  sign-off timing is what judges a round.
- After a round that moves wires the router's timing uses the kit's
  extraction rules, which read a few ps worse than sign-off's. It is reported
  as an estimate.
