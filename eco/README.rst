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
   the same way. When no endpoint is under either margin, the script instead
   lists the LVT logic cells that could go to RVT in place, with the worst
   slack through each and the logic depth of the longest path through it, and
   swaps the six most loaded cells of each master to RVT in turn to measure
   the setup slack that one swap takes.
3. ``selection.py`` chooses the edits, or the cells for leakage recovery, and
   writes them as a change list, ``changes.tsv``.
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

A round whose input meets both margins recovers leakage (``recovered``, see
below) if a round follows it and no round before it has done so. Otherwise
the rounds stop after three, or as soon as a selection finds every endpoint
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

Leakage recovery
----------------

A layout that meets both margins at 943 ps has setup slack that the stepping
does not need, and LVT cells that could leak less. In such a round the
selection swaps LVT logic cells to their RVT twins. A twin has the same
outline and pins, so no cell moves and no net is routed again. In the slow
library (100 C) an RVT NAND2x1 leaks 1.0 nW against 7.2 nW for the LVT one,
taken as the mean over its input states.

Registers, clock gates, tie cells and hold cells are never swapped, and
neither are macros, taps, fill, spares (``spare_*``), the revision ties
(``u_config_regs.u_revision_ties.*``), fixed or dont-touch cells, cells of
the clock network (on a clock net, or named ``clock*``, ``clkbuf*``,
``clkload*`` or ``cts*``) and any cell on a net with a port.

Threshold
~~~~~~~~~

A swap slows the cell itself and, through its slower output slew, the stage
after it. It cannot slow the cells that drive it, because every RVT input
pin of the kit has 1.9% to 6.2% less capacitance than its LVT twin in the
slow library, rising and falling alike. A path therefore loses setup slack
only through the swapped cells on it, at most the sum of their swap delays,
and every other path stays as it was or gets faster. For a cell c of master m the selection uses:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Term
     - Meaning
   * - F
     - the floor: the worst setup slack of the round's input at either
       corner, as the router times it with sign-off's parasitics, and never
       less than the setup margin
   * - k
     - the number of logic cells on the longest path through c, counted from
       a register, macro or port to the next one
   * - d
     - the swap delay of m: the largest setup slack lost when one of its six
       most loaded cells (by fanout) was swapped in place
   * - S
     - the worst setup slack through c, from any of its outputs

The cell is swapped only if S >= F + k d. To see that this holds every
path, take any path P whose slack is s and on which n cells are swapped.
The slack through each of those cells is at most s, and n is at most the k
of each, so each swap costs at most (s - F) / n and all of them together at
most s - F. P keeps a slack of at least F. The worst setup slack of the
layout therefore stays where it was in the estimate, and no cell on a path
near the worst one is taken.

One threshold for the whole layout, from the largest swap delay and the
longest logic depth, would be too coarse to use. On R08 it would be 28.7 ps
plus 22 cells times 59.2 ps (FAx1), 1.33 ns, which is more than the period.
The depth through each cell and the delay of its own master keep the bound
while leaving room for short paths.

A swapped cell also needs a hold slack through it of at least the hold
margin, and through its drivers of at least the hold margin and the reserve
of 5 ps, because the drivers see less load and get slightly faster.

Convergence
~~~~~~~~~~~

The setup passes only ever swap towards LVT or SLVT, and recovery only
towards RVT, so the rounds cannot swing between the two. Recovery runs at
most once: a round whose input already holds an LVT cell of the base as RVT
does not recover again, and the last round of ``ECO_ROUNDS`` never recovers,
because no round after it would check the result. The round after a
recovery times the swapped layout with sign-off. If a path has fallen under
the setup margin there, that round's setup passes mend it, and the first of
them can take the same cell back to LVT. With the three rounds, a base that
meets the margins is recovered in round 1 and checked in round 2, and
round 3 and the closing timing follow the usual rules.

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
       ``stages.tsv``, ``options.tsv``, ``buffers.tsv``, and for recovery
       ``recovery.tsv`` (the LVT cells) and ``swap_delays.tsv`` (the timed
       swaps)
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
     - the round's report, with the recovered cells and a leakage estimate
   * - ``equivalence/``
     - the equivalence job and its log

``closing/`` holds the last sign-off timing, and ``summary.txt`` one line for
each round and the final figures: sign-off's slack, the edits against the
base with the budget and the SLVT cap, and the leakage estimate.

The leakage estimate sums the standard cells of a layout with the slow
library's figures (``ECO_LEAKAGE_LIBS``). A cell without a total figure is
taken as the mean of its state-dependent figures, so the sum is an estimate
without activity, and the SRAMs, which have no leakage in their views, are
left out and counted.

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
  of 103 cells in SLVT,
- recovery takes an LVT cell whose slack clears its threshold, and keeps on
  LVT a cell under its threshold, a cell that would clear it at a smaller
  depth, one with too little hold through it or its drivers, and one whose
  master has no timed swap,
- the selection's own check of a recovery passes on that result and fails
  on a change list that also takes the cell under its threshold,
- leakage is the mean of a cell's state figures, cells without a figure are
  counted, and an LVT-to-RVT swap counts as recovered.

With the selection's budget test or cap test taken out, or the report's budget
test, the self-test fails. So it does with the threshold test taken out of
the recovery, or with the depth taken out of the threshold (4 checks fail in
each case).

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

Leakage recovery on R08
-----------------------

The rounds were run on the routed base of run R08, with spare cells and the
5.4 um M5 straps, in a scratch build that held copies of its synthesis,
views, placement and final folders (``make step-eco`` with ``BUILD`` naming
that build, ``-o`` on its ``final.def`` and ``THREADS=8``). That base meets
0.943 ns, so round 1 recovered leakage and round 2 timed the result, found
it met and stopped.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value on R08
   * - LVT logic cells listed
     - 706 of 55,701 standard cells
   * - Longest logic depth
     - 22 cells
   * - Swaps timed
     - 238 in 48 masters, from 6.8 ps (NOR2x1) to 59.2 ps (FAx1)
   * - Floor F, router with sign-off's parasitics
     - 28.7 ps
   * - Cells swapped to RVT
     - 118 (54 OAI21, 41 INV, 6 OAI22, 5 BUF and 12 others)
   * - Setup at sign-off, before and after
     - +42.2 ps, +42.2 ps
   * - Hold at sign-off, fast corner, before and after
     - +12.6 ps, +12.6 ps
   * - Leakage estimate, slow library
     - 496.81 uW before, 495.58 uW after (-1.23 uW, -0.25%)
   * - Added or moved instances
     - 0
   * - Equivalence with the frozen RTL
     - proved
   * - Sign-off's frozen check on round 1's layout
     - pass, 118 cells resized, none added, removed or moved, no net routed
       again
   * - Run time
     - 17 min 50 s; round 1 took 480 s of sign-off timing, 23 s of timing,
       13 s of edits and 20 s of equivalence

The worst slack did not move, as the threshold intends. The gain is small
because most of R08's logic is RVT already (38,276 RVT against 17,197 LVT
cells, of which 13,852 are scan flops), and the flops give 71% of the
estimated leakage. The other 588 LVT logic cells had less setup slack than
their thresholds.
Only sign-off's slack and frozen checks were run on the result, not a whole
sign-off of the stepping.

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
- The swap delay of a master is measured on its six most loaded cells only.
  A less loaded cell on a long wire can lose more, and the losses of several
  swaps on one path are added, not timed together. The sign-off timing of
  the next round is what judges a recovery.
- Recovery swaps LVT logic to RVT and nothing else. The scan flops, which
  are LVT and leak most, and the SLVT cells are left as they are.

Metal-only revision m1
----------------------

Revision m1 is the stepping's routed layout with a functional change made in
metal and via layers alone. Its RTL is the stepping's with the define
``CROCODILE_DMX_M1``, which makes two changes (*Crocodile-DMX interface*,
section Revisions):

- ``ERR_COUNT`` (``u_config_regs.error_count``) is cleared by the core reset
  alone, where the stepping clears it on reset or ``init_busy``.
- The revision byte of ``ID`` reads 0x02. Bit 0 moves from its tie-high cell
  to its tie-low cell and bit 1 the other way. Both cells of every bit are
  placed, so only wires change.

Every cell of the stepping, fill included, keeps its master and place. The
new logic is made from the spare cells that the placement stage spread over
the core, and the spare map of the stepping's hand-off folder lists them.
The sign-off configuration of m1 is ``signoff/crocodile_dmx_m1.toml``.

How the edits are found
~~~~~~~~~~~~~~~~~~~~~~~

``metal_edits.py`` reads the stepping's netlist, its DEF and the cell
functions of the Liberty, and traces the next-state cones of the 16 counter
registers back to registers, ports and tie cells. A net of those cones is a
clear net if its function is ``init_busy`` ORed with a reset function R of
other sources, or the complement of that. R is taken from the clear net with
the fewest sources and must be the same for every clear net. In the
synthesized netlist the clear is an OR2 of the reset and ``init_busy``
followed by an inverter, and the layout adds buffers to both.

1. Every cone pin that reads a clear net is listed. If ``init_busy`` reaches a
   cone cell in any other way, the script stops, because no edit of the
   listed kinds would then give the m1 function.
2. A cell whose function changes and whose output also feeds other registers
   is shared. It gets a copy, and the counter's side of its fan-out moves to
   the copy. The copy is mapped to the cheapest circuit of spare kinds
   (NAND2, NOR2, AOI22, XOR2, INV, BUF and the cluster's tie-low). A copy
   whose function is already on a net, such as an inverter behind a copied
   gate mapped as NAND2 and INV, needs no cell.
3. Pins that read the clear move to a new net ``m1_reset``, driven by a spare
   buffer, and pins that read its complement move to ``m1_reset_n``, driven
   by a spare inverter. Each of the two spares reads the nearest net that
   carries R.
4. Each revision bit whose value differs moves its net to the other tie cell.

Each spare is the free spare of the needed kind nearest to the cells it
joins (the centroid of the pins it drives, or the copied cell), and the log
states that distance. A spare is free when all its inputs sit on a tie net
and nothing reads its output. Before it writes the list, the script applies
it to the netlist in memory and simulates both netlists on 4,096 random
patterns. Each counter input must then take the stepping's next state with
``init_busy`` idle, every other register input or output behind an edited
cell its stepping function, and each revision net its new value. The
equivalence checker still judges the result.

The edit list ``edits.tsv`` has one row for each pin: the action
(``disconnect`` or ``connect``), the instance, the pin, the net and the reason.

Spare flops in the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops stand on clock leaves with D, SI and SE on their cluster's
tie net, outside the chains. When the edits use a spare flop, the script
links it into a chain in the same edit list and writes ``scan_chains.txt``
for the edited netlist, in the format of the clock tree stage. A change that
uses no spare flop, m1 among them, gets the input chain file unchanged.

The spare follows a chain flop on its own clock leaf. Of those, the script
takes the nearest one to the spare (by the distance between cell centres,
then by name) whose two nets that gain a pin lie on ``M1_LAYERS`` in the
input DEF: the net into its next element, and its SE net. The nearest flop
keeps the two new links short, and a flop of the same leaf keeps the clock
skew across them at the leaf's own. The wiring test is needed because
``metal_apply.tcl`` routes a net that gains pins again whole and stops if it
has wiring above M4. The next element is the next flop's SI or, after the
last flop, the input of the buffer in front of the chain's ``scan_out``
port. The link is cut at that pin, so a hold buffer on the old link stays in
front of the spare. A link is six rows of the edit list. Here the spare
follows flop ``u_b``, whose old link reached ``u_c`` through the hold buffer
output ``hold_b``, and the change drives ``m1_flag`` from the spare (the
reason column, which names the spare, the chain and the flop it follows, is
left out)::

    disconnect  spare_00_flop_1  SI  spare_00_low
    connect     spare_00_flop_1  SI  hold_b
    disconnect  spare_00_flop_1  SE  spare_00_low
    connect     spare_00_flop_1  SE  scan_en_leaf
    disconnect  u_c              SI  hold_b
    connect     u_c              SI  m1_flag

The SDFH flops have QN only, so every stage of a chain inverts and the chain
file gives the polarity by the length alone. A link makes the chain one flop
longer and turns its polarity. Before it writes the files, the script checks
that every changed chain, as listed, is the shift path of the edited netlist
from ``scan_in`` to ``scan_out``, through buffers and inverter pairs only,
with SE on a net that is not tied. The functional simulation above leaves
out a ``scan_out`` port that a link feeds from the spare.

The script stops on a spare flop that is listed in a chain, whose D, SI or
SE is off its tie net in the input netlist, whose SI or SE the change has
taken (the scan mux used as a data mux, for example), or whose output the
change leaves unread. It also stops when no chain flop is on the spare's
leaf, and when every chain flop there has a net that fails the wiring test.

Layout, views and checks
~~~~~~~~~~~~~~~~~~~~~~~~

``metal_apply.tcl`` reads the stepping's routed database and applies the
list through the database, creating the new nets. The spares, their tie nets
and the revision ties are dont-touch: the script lifts that on the edited
cells and nets and sets it again afterwards. It sets nothing else.

The change is held to M1 to M4 and V1 to V3, so that the masks from V4 up are
reused. A net that only loses pins keeps its wiring. The script decodes the
wire into segments, vias and patches, removes those that touch a lost pin,
and then removes each element left joined at one point only, back to the
junction where the branch met the rest of the net. An element on V4 or above,
or joined to one, is never removed: where a branch rose to the upper layers,
its via and the M4 stub under it stay on the old net. The cut is checked
before it is written. Every kept pin must still be joined, and the branch
must lie on M1 to M4. A net whose cut fails either test is routed again whole,
and only if its wiring lies on M1 to M4. The cuts are made before the
incremental router starts, so that these nets keep their guides.

A net that gains pins, and every new net, is routed again whole with the
signal layers limited to M2 to M4, and the script stops if one of them held
wiring above M4 or is routed above it. The router clears the stubs that the
cuts leave, as dead ends, and merges the segments beside them, which would
change V4 and M5. The script therefore writes back each cut net's elements on
V4 and above, and the stubs under them, after the route, and checks the
layout again with the router. It stops on any violation other than those dead
ends, or if any cell differs in master, place or orientation from the input.
Nets left without a pin, the outputs of the revision ties that are no longer
read, are removed.

The hand-off views are then written as the stepping's (``flow/finish.tcl``
and ``flow/timing_view.tcl`` at 943 ps). The hand-off stage checks every
spare and revision tie against the placement's list. The edit stage
therefore writes ``spare_cells.txt``, that list with the use of each moved
revision tie swapped.

The equivalence checker proves the hand-off netlist equal to the synthesis of
the m1 RTL, with ``scan_en`` held at 0 and the scan outputs taken off, as in
a stepping round. ``metal_report.py`` compares the DEF of the stepping with
that of m1. It fails when a cell was added, removed, moved or given another
master, when the supply wiring changed, when a layer outside ``M1_LAYERS``
changed, or when the equivalence was not proved.

Running it
~~~~~~~~~~

``make m1`` builds the stepping first if it is out of date, then the m1
synthesis in ``build/crocodile_dmx/m1/synth``, the edits, the layout, the
hand-off views, the equivalence check and the report. To start from another
routed layout, name its hand-off folder and the placement's spare list::

    make m1 BUILD=/scratch/m1 M1_INPUT_DIR=/builds/r07/final SPARE_LIST=/builds/r07/place/spare_cells.txt

The input folder must hold ``final.odb``, ``final.def``, ``final.v`` and
``spare_map.csv`` of one hand-off stage. The chains come from ``M1_CHAINS``,
the clock tree stage's ``scan_chains.txt`` of the same build unless you name
another file. The script also writes ``linked_spares.txt``, the spare flops that it
linked, one a line (empty for m1). The scan shift check fails a spare flop
in a chain unless that list names it, and fails a listed spare that no
chain holds::

    make scan-shift SCAN_NETLIST=build/crocodile_dmx/m1/final/final.v \
      SCAN_CHAINS=build/crocodile_dmx/m1/scan_chains.txt \
      SCAN_LINKED=build/crocodile_dmx/m1/linked_spares.txt

m1's hand-off folder carries its own chain file.

``make m1-selftest`` builds a small netlist with one spare cluster and
checks that:

- the complement of the clear and the clear itself move to the two new reset
  nets, and the shared enable gate is copied into spares while the register
  that shares it keeps it,
- the counter takes the stepping's next state with ``init_busy`` idle, the
  other register keeps its function and the revision reads 0x02, by
  exhaustive truth tables,
- the script's own check refuses an edit list that leaves one clear pin,
- the derivation fails when ``init_busy`` reaches a cone gate outside the
  clear term, and when no free spare is left,
- with the chains given, the edit list is the same and the chain file is
  written unchanged.

A second small netlist holds a chain of three flops on one leaf (the last
link through a hold buffer), an APB chain through an inverter pair and a
spare cluster with one flop on that leaf and one on another. With a change
that uses the first spare flop, the self-test checks that:

- the link follows the nearest chain flop of the leaf and gives the six rows
  above, or moves the ``scan_out`` buffer when the spare is nearest the last
  flop,
- the chain file lists the spare in its place, and a bit-level shift of the
  edited netlist matches the new length and polarity (and not the old),
- a chain flop whose link net has wiring on M5 is passed over, a leaf with
  no chain flop left is refused, and the wiring reader gives each via its
  layers and refuses an unknown via,
- the script's chain check refuses a description with the spare in the
  wrong place, an edit list that leaves the next flop on the old link and
  one that leaves the spare's SE tied,
- the functional simulation leaves out the ``scan_out`` port fed by the
  spare, and fails without that exception,
- a spare flop on a leaf without chain flops, one already in a chain, one
  whose SI is on a chain net, one whose SI the change has taken and one
  whose SE is not tied are each refused.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/crocodile_dmx/m1``
     - Contents
   * - ``edits.tsv``, ``edits.log``
     - the edit list, and the derivation with each spare and its distance
   * - ``spare_cells.txt``
     - the placement's spare list with the moved revision ties swapped
   * - ``scan_chains.txt``
     - the chains of the edited netlist, with each used spare flop linked
   * - ``linked_spares.txt``
     - the spare flops linked into a chain, one a line
   * - ``layout/``
     - the edited database, DEF and netlist, the nets routed again, the
       router's violations and a timing estimate by the kit's extraction
   * - ``final/``
     - the hand-off views: GDS, DEF, netlist, LEF, SPEF, Liberty, SDC and
       the spare map
   * - ``equivalence.done``, ``equivalence/``
     - the verdict, and the job and log of the equivalence checker
   * - ``report.txt``
     - spares used, nets changed, wire length and shapes by layer, cells
       added, removed and moved

Results on R07
~~~~~~~~~~~~~~

The chain has run on the routed base of run R07, the first layout with spare
cells, in a scratch build (``make m1`` with ``M1_INPUT_DIR`` and
``SPARE_LIST`` naming R07's hand-off folder and placement list). That layout
is the base at 1.02 GHz, since R07 has no stepping. The m1 synthesis, the
edits, the hand-off views, the equivalence check and the report took 3 min
41 s on 8 threads, and the edits with their routing 32 s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value on R07
   * - Clear pins moved
     - 12 to ``m1_reset_n``, 1 to ``m1_reset``
   * - Shared cells copied
     - 1 AND2 (as NAND2 and INV); the inverter behind it needs no cell
   * - Spares used
     - 4 in one cluster (BUFx4, two INVx2, NAND2x1), 1.5 to 3.4 um from
       the cells they drive
   * - Edits
     - 64 (34 connect, 30 disconnect), 4 nets created
   * - Nets cut back at the moved pins
     - 5 (``net6597``, ``net5692``, ``_017801_``, ``_017804_``,
       ``spare_33_tie``)
   * - Nets routed again
     - 10, with 0 router violations; 2 neighbours moved by the router on M2
       to M4
   * - Router check with the held wiring put back
     - 4 dead ends at the stubs of ``net6597``, no other violation
   * - Wire length added
     - 19.4 um
   * - Layers touched
     - M1 to M4 and V1 to V3
   * - Cells added, removed or moved
     - 0 of 427,699 (fill and taps included)
   * - Equivalence with the m1 synthesis
     - proved
   * - Timing estimate (kit extraction, 943 ps)
     - setup +18.2 ps, hold +14.1 ps; paths through the new nets +237 ps

Sign-off's ``frozen``, ``equiv`` and ``drc`` checks were run on that result
with a scratch configuration like ``signoff/crocodile_dmx_m1.toml`` whose
start was R07's DEF. R07 names each spare cluster's tie cell and its net alike
(``spare_00_tie``), which sign-off's netlist reader refuses, so the check read
copies of both DEFs with the tie nets renamed. All three checks passed. Base
layers, placement, clock tree, pins, pin order, outline and every layer from
V4 to M9 were unchanged, with 0 cells added, removed, resized or moved. Every
register, output and macro input was proved equal to the m1 synthesis. The
DRC deck found 0 judged violations, but it ran on 65 of the die's 325
windows, and the run did not show whether those windows cover the edited
cluster near (35 um, 72 um).

Results on R08
~~~~~~~~~~~~~~

Run R08 made m1 from the stepping of the release, with ``make m1``. The
edits were the same in kind: 64 edits, four spares of cluster 33 (2.0 to
3.6 um from the cells they join), five nets cut back at the moved pins, ten
routed on M2 to M4 with 0 router violations and no dead end left, 26.0 um of
wire added, and M1 to M4 with V1 to V3 touched. The equivalence checker
proved the result equal to the m1 synthesis, and the whole sign-off of m1,
LVS and DRC included, is in the run's record.

Trial of a spare flop link
~~~~~~~~~~~~~~~~~~~~~~~~~~

Since m1 uses no spare flop, a link was tried outside ``make`` on the routed
base of run R10 (commit ``3122f6d``). A stand-in change drove a spare inverter
from ``spare_33_flop_2``, and the script's link put that flop into chain 30
behind ``u_tx_frame_builder.reading$_SDFFE_PP0P_``, 5.8 um away. Of the 17
chain flops on its leaf, 8 were passed over for their wiring.
``metal_apply.tcl`` applied the nine edits to a copy of the database with one
thread, and the scan shift check ran on its netlist with the new chain file.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Nets routed again
     - 3 (the spare's output, the old link net ``_012039_`` and the SE net
       ``net1416``), 0 router violations, every route on M1 to M4
   * - Tie net cut back
     - ``spare_33_low``, 66 of 70 wiring elements kept, no dead end
   * - Cells added, removed or moved
     - 0 of 426,684 (fill and taps included)
   * - Timing estimate (kit extraction, 943 ps)
     - setup +20.5 ps, hold +14.3 ps, scan paths included
   * - Scan shift, new chain file and the list of linked spares
     - chain 30 with 441 flops (inverting) and the 31 other chains pass,
       32 passed and 0 failed. Without the list, the membership test fails
       because a spare flop is in a chain
   * - Scan shift, old chain file
     - chain 30 fails, 670 of 896 bits wrong

Sign-off, equivalence and the hand-off views were not run on the trial.

Limitations of m1
~~~~~~~~~~~~~~~~~

- A cut at a junction on V4 or above leaves a via and a short M4 stub on the
  old net. The router reports each stub end as a dead end (4 on net6597 in
  the run on R07, none on R08). They are not design-rule faults, and sign-off's DRC judges
  the layout, but the router's own count is therefore not zero.
- A net that gains pins is routed again whole, so the change fails if such a
  net has wiring above M4. The script stops in that case rather than touch
  the upper masks.
- The derivation handles a change in which the counter's clear loses one of
  its terms, and copies shared cells only where each input of a copy is an
  input of the original, the reset or another copy. It never takes a spare
  flop, so the link of a spare flop into a chain has run only in the
  self-test and in the trial below, and no revision has been signed off
  with one.
- On the routed base of run R10, 111 of the 130 spare flops can
  be linked, 0.4 to 59.8 um (median 5.7 um) from their chain flop. Fifteen
  stand on a leaf that holds no chain flop, because most flops sit behind
  clock gates on leaves of their own, and four on a leaf whose chain flops
  all have a link or SE net with wiring above M4. The script refuses those
  flops, so a change must pick another spare.
- The new link from the spare to the next element has no hold buffer of its
  own. Only the router's estimate has timed it (trial below), and shift-mode
  hold of such a revision rests on sign-off.
- The timing of m1 rests on the router's estimate until sign-off times its
  hand-off views.

Functional patch of revision wd
-------------------------------

Revision wd is the low-power derivative's routed layout with the credit
watchdog of the interface document added (RV-26). The change is taken as a
block near tapeout takes one: a patch derived from the RTL change and
applied to the routed database, with lp's flow never run again. ``make
VARIANT=wd wd`` runs every step below; the plan's section *Revision wd*
gives the reasons, and run R29 the figures.

1. Synthesis of the wd RTL (``CROCODILE_DMX_WD`` over lp's switches) with
   lp's settings. Its netlist is the source of the patch only.
2. ``functional_patch.py`` reads that netlist and lp's final netlist, DEF
   and scan chains. Registers, clock gates and macros keep their names in
   both, so every register input, clock gate enable, macro input and output
   port is a compare point. Each is settled on random and biased patterns
   first, then exactly: by truth table up to 20 inputs, by the solver
   (``z3``) above that. A point that reads a new register is changed by
   definition.
3. Each changed point takes the synthesis's cone, copied cell by cell down
   to the nets whose function lp already carries. Such a net is found by its
   patterns and used only once proved equal, by truth table or the solver
   (seven candidates were refused in run R29). Copies are named in their
   unit's hierarchy (``u_config_regs.eco_wd_cell_N``), new flops keep the
   RTL's register names and become ``SDFHx1`` scan flops, and cells that
   nothing reads any longer are removed.
4. Each new flop joins the clock leaf of the nearest lp register that the
   synthesis clocks from the same net, and follows the nearest chain flop of
   that leaf in its chain; the chain file is written for the patched
   netlist. Revision ties whose readers move swap their use in the spare
   list.
5. The script writes ``patch.tsv`` (one row for each cell added or removed
   and each pin connected or disconnected, with its reason), the patched
   netlist and the chain file. ``make VARIANT=wd wd-patch`` then compares the
   patched netlist with the synthesis once more at every point
   (``--verify``), and ``wd-patch-bad`` shows that comparison failing on a
   netlist with one register input moved.
6. ``functional_apply.tcl`` reads lp's routed database, removes the fill,
   applies the rows, and legalizes the new cells with every lp cell locked.
   It repairs slew, setup and hold with every lp cell and every net whose
   pins did not change held, destroys the wires of the nets whose pins
   changed, routes those incrementally, fills, and writes ``final.odb``,
   ``final.def`` and ``final.v``. Each step ends in a database of its own
   (``1_placed.odb``, ``2_repaired.odb``, ``3_routed.odb``, then
   ``final.odb``) for inspection; the incremental global route spans the
   steps in memory and is not held in a database, so the stage reruns whole
   from lp's database.
   It fails on a router violation or a share of changed lp cells over 3%
   (``eco_budget_share``).
7. ``frozen_except.py`` writes ``signoff/crocodile_dmx_wd_frozen.toml`` from
   the stage's ``patch_cells.tsv``: the added flops, which are new clock tree
   sinks, and each lp cell removed, moved or resized, with its reason.
   ``wd-frozen`` fails when the committed file differs from the stage's.
8. The hand-off views are written as lp's, and the equivalence checker
   proves the final netlist equal to the wd RTL and, with the watchdog held
   off, to lp's final netlist (``tools/start_equivalence.py``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File in ``build/crocodile_dmx/wd``
     - Contents
   * - ``patch/patch.tsv``, ``patch/patch.log``, ``patch/verify.log``
     - the patch, its derivation and the second comparison
   * - ``patch/patched.v``, ``patch/scan_chains.txt``, ``patch/spare_cells.txt``
     - the patched netlist, its chains and the spare list
   * - ``eco/``
     - the step databases, the routed database, DEF and netlist, ``patch_cells.tsv``,
       ``patch_summary.txt``, ``rerouted_nets.txt``, timing and clock
       reports before and after, and ``report.txt``
   * - ``equivalence/``, ``equivalence_lp/``
     - the two equivalence jobs and their logs

Limitations of the patch: it copies a whole cone below a changed point
where no proved routed net carries the function, so it removes and adds
more cells than a change made by hand; it never takes a spare cell; it
handles registers added, not registers removed: it refuses a synthesis
that has a clock gate lp lacks or lacks a register of lp.

