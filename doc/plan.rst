Crocodile-DMX plan
==================

Crocodile-DMX is one port of the emulation link chip. In every emulation
cycle it samples the 1,024 outgoing 32-bit signal words of your partition,
sends the scheduled words and the changed words to the far end in one frame,
lands the far end's frame in its own banked state, and streams the committed
state back into your partition. Two blocks, one at each end of a link, keep
the two partitions in lockstep through a cycle-done credit and a stall output
to the emulation clock controller.

The block is one flat level, ``crocodile_dmx``, in ASAP7, with 22 SRAM macros
and about 50,000 placed cells. The base revision runs ``core_clk`` at
1.02 GHz (0.980 ns), and the stepping at 1.06 GHz (0.943 ns) is reached by
timing ECO rounds on the frozen base database. Revision m1 is the stepping
with a functional change made in metal alone, on the spare cells and the
revision ties that the base carries (see *Spare cells and revision ties*).
The RTL builds it under the define ``CROCODILE_DMX_M1``, and the base and the
stepping build without it; the interface gives the behaviour of each
revision. Revision p512 is the same block sized for 512 words, for a
sixteen-port link chip (see *Revision p512*). What you see at the ports and
registers, and the bit layout of every word, is specified in *Crocodile-DMX
interface*. This page specifies how the block produces it, and derives the
floorplan, clocking and power grid.

The transmit path runs along the north half of the die from the fabric pins
at the east to the PCS pins at the west, and the receive path runs along the
south half the other way.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Place
     - Job
   * - ``tx_sampler``
     - northeast
     - Compares each fabric beat with the shadow copy and queues changed
       words
   * - ``change_fifo`` (8)
     - north macro row
     - Changed words of one lane, with their row
   * - ``overflow_arbiter``
     - middle band, below the FIFOs
     - Grants up to six FIFO pops a cycle against the far-end buffer model
   * - ``tx_frame_builder``
     - northwest
     - Sends the scheduled section, the overflow words and the marker
   * - ``rx_parser``
     - southwest
     - Finds frames, reads the RX slot table, decodes headers, checks the
       marker
   * - ``rx_word_router``
     - middle band
     - Carries received words to the write buffer of their bank
   * - ``rx_bank`` (4)
     - south bank channels
     - Write buffer, copy-select and pending bits, drain into the macros
   * - ``rx_streamer``
     - southeast
     - Commits a landed frame and streams the committed state out
   * - ``lockstep_control``
     - east, middle
     - Credits and stall
   * - ``apb_bridge``, ``config_regs``
     - north, middle
     - APB access, registers, counters, slot table access

Function
--------

Word w lives in row k = w / 8, lane i = w mod 8, bank b = i / 2 and half
j = i mod 2. Fabric beat k carries row k, and every 128x64 image (shadow,
receive state, landing) holds row k of bank b as {word 8k+2b+1, word 8k+2b}.

Sampler
~~~~~~~

``tx_sampler`` registers each fabric beat at the east edge, reads row k of
the four shadow banks, compares the eight words with their shadow copies and
writes the new values back. The shadow is the image that the far end holds
of this partition, so a word is changed when it differs from the value that
was last sent. Each changed word is classified by two maps:

- A word in the scheduled map (1,024 bits) needs nothing more, because its
  slot carries its current value in every frame. The map is built by
  hardware from TX slot table entries 0 to S_tx-1 whenever TX leaves idle
  (``MAP_BUSY``).
- Any other changed word is pushed into change FIFO i with its row. The
  FIFOs are empty at beat 0, so once lane i has pushed 64 words in the cycle
  its FIFO is full, and each further changed word of that lane sets its bit
  in the spill map instead.

The sampler takes a new cycle only after the previous frame's marker has been
sent, so the shadow read port is used by the sampler, the scheduled section
and the sweeper in turn and never by two of them at once.

Change FIFOs
~~~~~~~~~~~~

Each of the eight ``change_fifo`` instances wraps one 64x64 macro with its
pointers, a registered occupancy count and a registered not-empty flag. FIFO i
holds the changed words of lane i as {row[6:0], value[31:0]}. The unused data
bits and the write mask are tied off at the wrapper. FIFOs 2b and 2b+1 are the
only sources of overflow words for bank b.

Spill and sweep
~~~~~~~~~~~~~~~

The spill map has one bit per word, so only the words that changed are resent
(see DR-4 in *Crocodile-DMX design review*). A lane spills only after 64
pushes, and it pushes at most one word per row, so only rows 64 to 127 can
hold a spilled word. The map therefore holds those 64 rows only (512 bits),
and an assertion in the sampler checks that no word of rows 0 to 63 spills.

During the overflow section a sweeper reads the spilled words from the shadow,
which still holds the sampled values, and pushes them into their FIFOs. In
each cycle it picks, for each bank, the lowest row with a spilled word whose
FIFO has room, and reads that row through the bank's shadow read port, so all
four read ports serve the sweeper together. Each spilled word of the row whose
FIFO has room is pushed, and its bit is cleared. A FIFO has room while its
count is at most 58. The room flag is registered and does not see the pushes
still in the sweeper's pipeline, so the six entries above 58 keep those pushes
from overfilling the FIFO. No changed word is lost: each one is either
scheduled, queued or spilled.

Scheduled section
~~~~~~~~~~~~~~~~~

The scheduled section follows the time-division network interface of *Argo:
A Real-Time Network-on-Chip Architecture With an Efficient GALS
Implementation* (section *Network Interface*). A slot counter walks the TX
slot table, and each entry holds, instead of a channel pointer, the valid
bits and the row address of each of the four banks. Frequently changing
signals therefore get guaranteed slots without arbitration. Scheduled word s
carries the current value of each selected word, changed or not. The entry
layout is in *Crocodile-DMX interface*, section *Scheduled link word*.

Overflow arbiter and the far-end buffer model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``overflow_arbiter`` grants up to six FIFO pops a cycle, round robin over the
eight FIFOs. Grant, pop and the not-empty update close in one cycle from the
FIFOs' registered not-empty flags, so a FIFO can pop in every cycle. This loop
is the one that the requirements flag, and it is kept to one cycle by design.

The arbiter also keeps an exact model of the far end's four receive write
buffers. The model follows the buffer law below: an entry is counted in the
cycle its link word is sent (scheduled row entries included), and one entry
drains each cycle while the count is not zero. In each cycle the arbiter
grants a bank no more entries than the room its modelled buffer will have
after that cycle's drain. The model is exact as long as the far end sees the
same words in the same cycles, shifted by a constant link latency. The PCS
must therefore deliver a frame's words on consecutive cycles and must never
shorten the gap between frames (see *Crocodile-DMX integration notes*).

Because a bank takes at most two entries from an overflow word and every
bank drains one entry a cycle, at least one word can be granted in every
cycle while any FIFO holds data. An overflow word is then never empty, and
bank skew only lowers the number of words per overflow word.

Frame builder
~~~~~~~~~~~~~

``tx_frame_builder`` starts a frame when the cycle has been sampled and the
credit of the previous frame has returned. It reads TX slot entry s one cycle
ahead, reads the four shadow banks at the entry's rows and sends scheduled
word s. Before the scheduled section ends it starts the overflow pipeline, so
the first overflow word follows the last scheduled word without a bubble. It
packs the granted {index, value} pairs of a cycle into the slots of one
overflow word in ascending FIFO order, so slot 0 holds the word of the
lowest granted FIFO. The
marker is sent in the cycle after the last overflow word, once the FIFOs and
the spill map are empty. The link word goes out through a PCS output register
at the west edge, and ``pcs_tx_valid`` is high for the frame's words only.

Parser
~~~~~~

``rx_parser`` registers ``pcs_rx_data`` at the west edge. A frame is the run
of words while ``pcs_rx_valid`` is high, so frame starts are found without
reading content, and words are dropped after any reset or enable until
``pcs_rx_valid`` has been low for a cycle. The parser counts the frame's
words, reads RX slot entry s+1 while word s arrives, and takes the first S_rx
words as scheduled words. It decodes each later header, and checks the
marker's overflow count and sequence number. The framing errors and their
causes are listed in *Crocodile-DMX interface*, section *Receive checks*.

Router
~~~~~~

``rx_word_router`` carries each received word, in arrival order, in two
pipeline stages across the middle band to the write buffer of its bank. A
scheduled word gives each bank at most one row entry ({row, both halves, two
valid bits}). An overflow word gives each bank at most two word entries,
with bank = index[2:1], half = index[0] and row = index[9:3]. A third word
for one bank is a framing error (``BANK``).

Write buffers and their law
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``rx_bank`` has a write buffer of RX_WBUF_DEPTH entries. In every cycle
t the buffer obeys one law, which the far end's model repeats:

   occupancy(t+1) = occupancy(t) + inserts(t) - drain(t),
   with inserts(t) at most 2, and drain(t) = 1 if occupancy(t) > 0, else 0.

An entry inserted in cycle t drains at the earliest in cycle t+1. The drain is
never blocked, and an insert never waits. An insert that would take a buffer
past its depth is a framing error (``OVERRUN``), which a far end with the
same depth never causes. The parser keeps an exact copy of the four
occupancies, which the banks follow two cycles later, so an overrun is found
there in word order, before the frame's landing is decided.

Copy-select and pending bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each word has two copies, one in the receive state macro and one in the
landing macro of its bank. ``rx_bank`` holds, for its 256 words, a copy-select
bit C and a pending bit P. C names the committed copy (0 the state macro, 1
the landing macro). When an entry is inserted, P is set for each of its
words. The drain writes the entry by mask into the copies that C does not
name. C is read at the drain, not at the insert, which gives the same copies
because a frame is committed only once the buffers have drained. A row entry
whose two words have different targets writes both macros in the same cycle,
each through its own write port.

Commit
~~~~~~

A frame has landed when its marker has been checked and every one of its
words is in a write buffer. The landed frame is committed once its entries
have drained into the macros, the previous committed state has been streamed
out in full, and this end has taken beat 127 of the frame's cycle (rule 5 of
*Lockstep rules*). The commit sets C to C xor P and clears P for all 1,024
words in one cycle.

On a framing error the frame is not committed. Its P bits are cleared, and
its entries still in the buffers write only uncommitted copies, so the
committed state is intact.

Stream-out and the same-row re-read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_streamer`` streams a frame out right after its commit. It reads row k
of both copies of the four banks and chooses each word by C, giving beat k.
``fab_out_data`` holds while ``fab_out_ready`` is low.

With a slow fabric consumer the next frame can drain into the uncommitted
copies during the stream-out. When the drain writes a row of one macro in the
same cycle as the streamer reads that row, the read is undefined on a
two-port macro (the simulation model returns X). The streamer then discards
that read and reads the row again in the next cycle. Each such collision
costs one beat, and their number is bounded by the entries of one frame.

Shared units
~~~~~~~~~~~~

``apb_bridge`` is the APB side of a four-phase handshake of levels, request
from the APB side and acknowledge from the core side, with each line passing
a ``sync_2ff`` into the other domain. Address, data and direction are held in
registers without reset while the request is high, and the core samples them
only after it has seen the request, so the data crossing needs no
synchronizer. Read data crosses back the same way, held by the core while its
acknowledge is high. ``config_regs`` holds the registers, counters and the slot
table access port in the core domain. ``lockstep_control`` counts the
outstanding frame, checks ``ctl_credit_in`` and drives ``ctl_stall``.

Frame format
------------

A frame is the S_tx scheduled link words, then zero or more overflow link
words, then one marker, sent one word a cycle with ``pcs_tx_valid`` high
throughout. The bit layouts of the scheduled word, the overflow word and the
marker are given in *Crocodile-DMX interface*, section *Link*.

Lockstep rules
--------------

The two ends step together under these rules:

1. The sampler takes a new cycle's 128 beats only after the previous frame's
   marker has been sent.
2. A frame starts when its cycle has been sampled and the credit of the
   previous frame has returned, so at most one frame per direction is
   unacknowledged.
3. ``ctl_credit_out`` pulses once per landed frame, on a fixed pipeline that
   waits for no bank (table below). Credit never waits for the commit, the
   drain or the stream-out.
4. A landed frame is committed once its entries have drained, the
   previous committed state has been streamed out in full, and this end has
   taken beat 127 of its own cycle of that frame.
5. Frame n of the far end is streamed out only after its entries have
   drained, the stream-out of frame n-1 has finished, and this end has taken
   beat 127 of its own cycle n.
6. ``ctl_stall`` is high from the cycle after beat 0 of a cycle is taken
   until the cycle's frame has been sent, its credit has returned, and the
   far end's frame of the same cycle has been streamed out in full.

Rule 5 is needed because the credit only says that a frame has landed, not
that the partition has stepped. A far end one cycle ahead can send its frame
n while your partition is still producing its cycle-n outputs from the far
end's cycle n-1 values. Streaming frame n out then would change your
partition's inputs before it has stepped (RC-1 in *Crocodile-DMX design
review*). Once beat 127 of cycle n has been taken, every output of cycle n
has been sampled, and the new inputs can be streamed in.

The commit rule is safe because the stream-out of frame n-1 has finished
before frame n+1 can arrive. The far end sends frame n+1 only after it has
streamed out this end's frame n. This end sends frame n only after its
partition has stepped past cycle n-1, which needs the stream-out of frame n-1
to have finished. A frame that arrives before the previous frame has been
committed is flagged as ``EARLY``.

Credit pipeline
~~~~~~~~~~~~~~~

The credit must leave within 7 cycles of the last received link word, which
is the marker. The design takes 6. Let the marker be on ``pcs_rx_data`` in
cycle t.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Stage
     - Work and place
   * - t+1
     - Marker register
     - ``pcs_rx`` input register at the west edge
   * - t+2
     - Header decode
     - Parser, southwest. The header is classified and the overflow slots of
       each bank are found
   * - t+3
     - Marker check and landing decision
     - Parser. The checked count and sequence number meet the parser's exact
       copy of the four buffer occupancies, so an overrun of the frame's last
       entries is found in order, before the frame is declared landed
   * - t+4
     - Landing register 1
     - Carries the landing toward the east edge
   * - t+5
     - Landing register 2
     - ``frame_landed`` is high
   * - t+6
     - Credit register
     - East edge, middle. ``ctl_credit_out`` is high in cycle t+6

The frame's last entries are in the word before the marker, so the router's
middle and bank registers carry them to the banks in t+3 and t+4, and they
enter the write buffers on the edge that ends t+4. Since an insert never
waits and the overrun check has passed, every entry of the frame is in a
buffer when the credit leaves. This leaves one cycle of margin to the 7-cycle limit. No stage reads a bank's
state, so bank contention cannot delay the credit. The credit latency is
measured by every bench run that lands frames (``credit_latency_cycles``), and
every run has measured 6.

Resets and sequences
--------------------

``core_rst_n`` and ``apb_presetn`` are asynchronous at the pins. Each passes
through a ``reset_sync`` of its own domain (asynchronous assert, synchronous
release), and all logic behind it uses a synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. ``test_mode`` bypasses the
synchronizers in scan.

A core reset alone clears the core domain and starts the initialization
pass, which writes zeros to every row of the shadow and of both receive
copies in 128 cycles and clears the maps, FIFOs, write buffers, C and P. Both
ends then hold the same image. The core side of the APB bridge resets its
acknowledge low and starts nothing until it sees the request low. An APB
reset alone resets only the bridge's APB response. A request in flight is
not dropped, because a core that is slow or has its clock held may not see a
short low between two requests, and would then answer the new access with
the old one's result. The request finishes its handshake as an orphan whose
answer is discarded, and a new access waits until the acknowledge has
fallen. The request is cleared only while the core is in reset or
initializing (``core_ready`` low). So a reset of either side alone can
neither create nor replay an access, at any ratio of the two clocks. The outcome at each port is listed
in *Crocodile-DMX interface*, section *Resets*.

A reset or re-initialization at one end leaves the far end's shadow out of
step with this end's receive image, so the two ends must be restarted
together. Follow *Crocodile-DMX interface*, sections *Restart sequence* and
*Schedule change*. The order in those sequences matters. Both TX sides go
idle, and no frame awaits its credit, before either RX side goes idle, so no
frame in flight is dropped (RC-4). TX goes idle only after the marker of a
cycle it has sampled, and ``fab_in_ready`` stays low until the new scheduled
map is built, so no cycle is sampled with one map and sent with another
(RC-2). After a restart the fabric sends its current cycle again from beat 0,
and ``fab_in_last`` is checked against the block's own beat count (RC-3).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 14 34

   * - Group
     - Count
     - Kit macro
     - Size (um)
     - Instances
   * - Transmit shadow state
     - 4
     - fakeregfile_128x64
     - 8.36 x 33.6
     - ``u_tx_shadow_0`` to ``3``
   * - Change FIFOs
     - 8
     - fakeregfile_64x64
     - 8.36 x 28.0
     - ``u_tx_fifo_0`` to ``7``
   * - Slot tables
     - 2
     - fakeram_256x64
     - 16.72 x 42.0
     - ``u_tx_slot_table``, ``u_rx_slot_table``
   * - Receive state
     - 4
     - fakeregfile_128x64
     - 8.36 x 33.6
     - ``u_rx_state_0`` to ``3``
   * - Receive landing buffer
     - 4
     - fakeregfile_128x64
     - 8.36 x 33.6
     - ``u_rx_landing_0`` to ``3``

The macros are reached through the wrappers ``sram_2p_128x64``,
``sram_2p_64x64`` and ``sram_1p_256x64``. Each clock pin of a two-port macro
takes ``core_clk`` through a ``clock_gate`` enabled by that port's enable.
Memory outputs are registered next to the macro. The kit ships typical
Liberty only (218 ps clock to output, 50 ps setup), so a 10% derate applies
to every macro path, and no GDS, so the macros are black boxes in DRC and
LVS. The project's simulation model of each macro returns X on a same-row
read and write. The slot tables have no reset. The TX table holds this end's
schedule and the RX table the far end's.

The kit's macro views charge 1.345 pJ per clock edge. The flow and sign-off
read run-time copies of the macro Liberty without the internal power groups,
so that each SRAM counts the specification's 3 mW (66 mW for 22 macros).
Every figure that rests on these typical-only, abstract views (macro timing,
power, IR drop) is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty
   * - core_clk
     - ``core_clk``
     - 0.980 ns base, 0.943 ns stepping and m1, 0.833 ns fast grade; 10 ns
       in shift
     - setup 3% of period but at least the base's 29.4 ps (3.1% at
       0.943 ns, 3.5% at 0.833 ns), hold 8 ps
   * - apb_pclk
     - ``apb_pclk``
     - 10 ns, asynchronous to core_clk
     - setup 0.3 ns, hold 8 ps

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(both 1). Capture is timed as ``func``. Setup is timed at SS, 0.63 V, 100 C
with 5% OCV, and hold at SS and FF. The only crossing is the APB bridge. Its
request and acknowledge lines pass two-flop synchronizers, and the held
address, data and direction registers, and the read data held by the core,
are bounded by a maximum delay of one period of the receiving clock with the
hold check removed, because the receiving side samples them at least two of
its cycles after the handshake line changes.

The RTL is pipelined for 0.943 ns. Port inputs and memory outputs are
registered next to their source, and no path crosses more than half the die
between registers. The base flow constrains 0.980 ns. Synthesis maps the logic to LVT and
takes SLVT only where timing needs it, with 20% of cells as its ceiling; the
depth trial syntheses took 1.5% to 2.4%, well under the 32% cap, so the ECO
has room to swap. Flops, clock gates and the clock tree stay on LVT. The
repair steps of the layout may use RVT, and they move most of the
combinational cells and the hold cells there where timing allows: the
routed base of run R05 holds 16,483 LVT, 37,597 RVT and 204 SLVT cells
(0.4%). The base flow
ends with one ECO round for the last violations on the routed database. That
round loads the fast corner alone, because sign-off times each corner in a
session of its own, so the port budgets count from that corner's mean clock
arrival and the hold misses at the ports show only then.

After netlist freeze the function, macro placement, pins and clock tree stay
fixed. The stepping is reached by timing ECO rounds on the routed base
database at 0.943 ns, written in ``eco/`` apart from the base's own flow
(``make step-eco``, described in the folder's README). Each round times the
layout with sign-off's parasitics, chooses Vt swaps, resizes and buffers in
Python, applies them with every other cell locked, proves the netlist
equivalent to the frozen RTL and reports its share. The 3% is counted
cumulatively against the frozen base database as instances added plus
instances moved, displaced neighbours included, which is about 1,600
instances. Vt swaps on the same footprint count against the SLVT cap. The
stepping's sign-off configuration adds the frozen netlist, clock tree,
placement, pins, pin order and outline of the base, and a goal of at most
0.943 ns on the period.

Fast grade
~~~~~~~~~~

The fast grade, ``crocodile_dmx-fast``, is a fourth revision for the PHY's
next lane rate: revision m1's function at 0.833 ns (1.20 GHz), in the base's
outline of 241.38 x 122.85 um with the base's pins in their order, so that
the chip places either grade in one footprint. It is built from the RTL with
m1's revision define (``ERR_COUNT`` kept across ``INIT``, ``ID``
0x444D5802), so the bench runs, cases, mutants and the four-state check of
m1 apply to it unchanged.

It is implemented anew, not by ECO: the same stage scripts run as a variant
of the flow (``make VARIANT=fast``) in a build folder of their own, with the
settings of ``flow/variants/fast.tcl`` over those of the base. Every stage
from synthesis on constrains 0.833 ns. The setup uncertainty keeps the
base's 29.4 ps as its floor, so the fast grade carries 3.5% of its period
rather than 3%; hold keeps 8 ps, and the port budgets keep their shares of
the period (table below) and the APB's 4 ns. The floorplan draws each pin
where the base's hand-off DEF has it, from the list in
``flow/variants/base_pins.txt`` (written by ``scripts/pin_list.py``), because
the pin placer orders each edge's pins by the netlist it places, and the
first fast layout, with placed pins, moved 1,062 of the base's 1,187 signal
pins (run R12). The sign-off configuration holds the outline, pins and pin
order against the base's final DEF.

Run R12 placed the base's own netlist with the base's settings at 0.833 ns,
as the first step, and sorted the setup endpoints by class: none failed, at
placement or after the clock tree, so no class needed a fix at its cause and
the settings stay the base's but for the period and the pins. The RTL is
unchanged. The records of runs R12 and R13 give the class tables and the
cost of the fast grade against the stepping.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative, ``crocodile_dmx-compact``, is a fifth revision for a
chip that carries more ports in the same die: the fast grade's function and
clock (m1's RTL and define, 0.833 ns) in at most 80% of the base's die
area, 23,700 um2 of 29,654 um2. It keeps the base's edges, and on each edge
the base's pins, layers and order; the outline and the pin positions are
new. It is a variant of the same stage scripts (``make VARIANT=compact``)
with the fast grade's settings and those of
``flow/variants/compact.tcl`` and ``compact_backend.tcl`` over them.

The outline follows from the areas. With the fast grade's routed cell area
(9,018 um2), the macros (6,648 um2) and the taps (about 140 um2), a 2:1 die
of 23,700 um2 inside the base's 2.16 um margins leaves a core of about
22,300 um2, which the cells and macros fill to about 71% when routed and
69% when placed. The core is 387 rows (104.49 um) high and 213.30 um wide,
so the die is 217.62 x 108.81 um, 23,679 um2 and exactly 2:1. The plan
check holds the derivative to 69% placed utilization within 3 points and to
a 2:1 die.

.. list-table:: The compact derivative's floorplan against the base's
   :header-rows: 1

   * - Item
     - Base
     - Compact
   * - Die
     - 241.38 x 122.85 um
     - 217.62 x 108.81 um
   * - Core
     - 237.06 x 118.53 um
     - 213.30 x 104.49 um
   * - Placed utilization
     - 54%
     - 69%
   * - Placement density
     - 0.62
     - 0.70
   * - North row
     - from the APB gap at the middle
     - from the west: the TX slot table one 8.64 um channel in, the APB
       gap centred at x = 118.72 um
   * - Middle band (under the FIFOs, under the shadow banks)
     - 56.9 um, 51.3 um
     - 42.9 um, 37.3 um

The macro rows keep the base's order, orientations, halos, channels and
mouth blockages, because the data flow is the same: the TX path along the
north half from the sampler at the northeast to the frame builder at the
northwest, the RX path along the south half from the parser to the
streamer. Laid from the APB gap at the middle, as in the base, the north row
would put the TX slot table 1.3 um west of the core, so it is laid from the
west, and the APB gap stands 9.9 um east of the middle. The row takes 205.6
um of the core's 213.3 um, which is what bounds the width of this
arrangement. At 0.62 the placer's target density lay below the feasible
0.629 (cells over the free core) and a revision tie ended on the TX slot
table, so the derivative places at 0.70 (run R15).

The pins are mapped from the base's list edge by edge, each edge by one
rule along it, and then put on a track of their layer in the base's order
(``scripts/pin_list.py --fit``, ``flow/variants/compact_pins.txt``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Rule along the edge
     - Why
   * - West, east
     - y' = 0.885714 y
     - the edge shrinks from 122.85 to 108.81 um; halves and the middle
       keep their pins
   * - South
     - x' = 0.901566 x
     - the test pins stay in the west half and the clock and reset at the
       southwest corner
   * - North
     - x' = x - 1.97 um
     - the APB pins keep their place in the gap, whose middle moved from
       120.69 to 118.72 um

The grid keeps the base's straps and pitches. The logic's power is the
same and the area 20% less, so the load per area is a quarter higher; at
the base's margin of the static drop (1.07% of the 2% share in the fast
grade) the same pitches leave room for that, and sign-off's IR check at the
workload decides it. The chip's M8 straps keep their 20 um pitch; centred
on the lower die, five of each net cross the block (positions in *Crocodile-DMX
integration notes*).

The back end picks the port budgets' reference register after the
parasitics, leaves hold to the clock tree stage and the routed wires, and
takes out the hold cells that the routed wires leave with 8 ps in hand
(run R16). The cost against the fast grade is in run R17's record.

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

The low-power derivative, ``crocodile_dmx-lp``, is a sixth revision and a
drop-in for the compact derivative: the same function (``ID`` 0x444D5802),
clock, die, pins and pin shapes, with its logic power recovered to at most
8.0 mW at the workload (74.0 mW with the SRAMs' 66 mW), against the compact
derivative's 9.69 mW. A chip with eight ports pays the logic power eight
times.

Nine tenths of the compact derivative's logic power is the clock: 5.37 mW in
the flops, nearly all at their clock pins, and 3.47 mW in the tree (run
R19). The registers behind the 82 clock gates take 0.99 mW, and the 2,840
ungated flops 4.37 mW, of which six pipeline and port register groups and
the eight FIFO output registers take 2.96 mW while their data change on
0.2 to 4.6% of the edges. The layout cannot gate them, since they have no
enable, and hold cells (0.07 mW) and repair buffers (0.19 mW) are too small
to matter. So the RTL gives each of these registers an enable that is its
next value differing from the value held, one switch for each group
(``CROCODILE_DMX_LP_*``, set by ``designs/crocodile_dmx_lp.json`` and
``make VARIANT=lp`` alone), and synthesis turns each 32-bit or 39-bit lane's
enable into a clock gate: 56 gates for 1,904 flops. The next state is the
same on every edge, so the netlist is proved equal to m1's RTL with the
gates as enables, and the ``lp_gates`` proof shows each unit equal with and
without its switches.

.. list-table:: Register groups gated by the low-power switches
   :header-rows: 1

   * - Switch
     - Registers
     - Flops
     - Power in the compact derivative
   * - ``CROCODILE_DMX_LP_LINK_OUT``
     - ``u_tx_frame_builder.link_data``, ``pcs_tx_data``
     - 512
     - 0.79 mW
   * - ``CROCODILE_DMX_LP_PUSH``
     - ``u_tx_sampler.push_data``
     - 312
     - 0.51 mW
   * - ``CROCODILE_DMX_LP_BEAT``
     - ``u_tx_sampler.beat_data``
     - 256
     - 0.40 mW
   * - ``CROCODILE_DMX_LP_LINK_IN``
     - ``u_rx_parser.a_data``
     - 256
     - 0.39 mW
   * - ``CROCODILE_DMX_LP_FIFO_POP``
     - ``u_change_fifo_*.pop_data``
     - 312
     - 0.46 mW
   * - ``CROCODILE_DMX_LP_FABRIC_OUT``
     - ``u_rx_streamer.fab_out_data``
     - 256
     - 0.40 mW

The streamer's output register keeps its own select, so that
``fab_out_ready``, the input of the block's worst setup path, stays out of
the gate's enable. The floorplan, grid, tree and settings are the compact
derivative's, with four changes found on the way. The floorplan gives the
synthesis gates the scan enable (RV-25). The revision tie pairs are held as
soon as they are paired, with a wider search. The route stage mends slew
after the hold cell recovery (RV-24) and holds the port buffers through its
repairs. The figures are in runs R19 to R23.

Revision wd
~~~~~~~~~~~

Revision wd, ``crocodile_dmx-wd``, is a seventh revision: the low-power
derivative with the credit watchdog of the interface document (register
``CREDIT_TIMEOUT`` at 0x024, ``ERR_CAUSE.CREDIT_TIMEOUT``, ``ID``
0x444D5803). The change came after the low-power derivative was signed
off, so it is made as a block near tapeout takes it: a functional patch on
the low-power derivative's routed database, and never a new run of its
flow. The RTL change sits under ``CROCODILE_DMX_WD`` in ``config_regs`` and
``lockstep_control`` (RV-26), which ``make VARIANT=wd`` and
``designs/crocodile_dmx_wd.json`` set, and revision p512's design with them.
The limit register hangs on the control clock gate and the
cause bit on the statistics gate, so that each new flop joins a clock leaf
that exists already. The wait counter runs on the ungated clock and holds at
0 while the watchdog is off. The limit reaches the counter inside the core
domain, because the configuration registers live there: the write data
cross from the APB bridge as for every other register (see *Clocking*), and
no new crossing is made.

The watchdog's firing sets ``link_error`` one cycle later, and a credit taken
in between would clear ``CREDIT_OUT`` and lower ``ctl_stall`` for one cycle
before the link stop reaches the stall. ``config_regs`` therefore hands the
firing itself (``watchdog_fire``) to ``lockstep_control`` in the same cycle,
and the stall holds from it. The parser hears of the stop two cycles after
the firing and can still find a framing error in those two cycles.
``config_regs`` drops such an error while the ``CREDIT_TIMEOUT`` cause is
recorded (``frame_error_counted``), so that the stop counts as one error. A
framing error that reaches ``config_regs`` in the firing cycle itself sets
both causes and counts one error. After a stop by a ``CREDIT`` error
``config_regs`` drops no framing error, so one in a word up to the pulse's
cycle is recorded and counted, as in the low-power derivative.

The patch is derived, not written by hand. ``eco/functional_patch.py``
reads the synthesis of the wd RTL and the low-power derivative's final
netlist. Registers, clock gates and macros keep their names in both, so the
script compares every register input, gate enable, macro input and output
port of the two. It first simulates both on random and biased patterns, and
then settles each point whose patterns agree exactly, by truth table where
it has at most 20 inputs and by the solver (``z3``) above that. A point
that differs takes the synthesis's cone, copied cell by cell, down to the
nets whose function the routed netlist already carries. The copies are
named in their unit's hierarchy (``u_config_regs.eco_wd_cell_N``), the
registers keep the RTL's names, and every unchanged instance keeps its name.
Cells that nothing reads any longer are removed. Each new flop is a scan
flop on the clock leaf of the nearest register that the synthesis clocks
from the same net, and follows the nearest chain flop of that leaf in its
chain. ``eco/functional_apply.tcl`` applies the list to the routed
database. It places each new cell at the centre of the pins it joins and
legalizes with every cell of the low-power derivative locked. It repairs
slew, setup and hold with every start cell and every unchanged net held,
destroys the wires of the nets whose pins changed alone, routes those
incrementally and fills. The result is held by ``[frozen]`` placement,
clock tree, pins and outline against the low-power derivative's final DEF,
with the added flops and the removed cells under ``except``, written by
``eco/frozen_except.py`` from the stage's list.

Clock-tree spread of the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spread of the low-power derivative's tree is the latest register or
macro clock arrival at the slow corner less the earliest. It is set by a
register clock gate that is not one of the 56 that synthesis makes. That gate
is ``u_tx_sampler.u_schedule_map_clock_gate``, which clocks the 1,024 flops
of the sampler's scheduled map in the east of the die. In the compact
derivative the placer puts it among those flops. From run R20 on, the placer
puts it beside its enable instead. The enable is an OR2 of ``map_busy`` and
``init_busy`` that drives only the gate, and the pair lands at x = 69 to
72 um, about 130 um west of the flops. The clock stage splits the sinks into
tap columns by their placed position, so the gate and the weight of its
1,024 registers go to the second north tap (``clock_tap_1_north``). The tree
builder then moves the gate to its flops and drives it from that tap through
one buffer, over 128 to 151 um. The gate's clock arrives at 223.0 ps in run
R21 and at 210.6 ps in run R23. In run R19 it arrived at 171.0 ps, because
there the gate hangs straight from the east north tap.

The tree builder builds one tree for ``core_clk`` (13,780 sinks in the logs
of runs R21 and R23) and balances the gated branches with the rest, so the
gated branches are not built as separate trees. It does not delay the other seven
taps far enough to match the late one. In run R21 the whole second north tap
goes late with the scheduled map: its mean arrival is 301.1 ps, against
268.2 to 282.8 ps at the other taps. The builder reported 57.0 ps of skew
against its 35 ps target and kept the tree. In runs R22 to R24 the same tap
stands at x = 66.0 um instead of 44.6 um. The branch is therefore 21 um
shorter and the tap's spine input 7.7 ps earlier, and the builder met its
target (34.2 ps). The tap moved because from run R22 on the floorplan gives
the synthesis gates the scan enable (RV-25). That change alters the global
placement from its first iterations. The cells move by 3.3 um at the median
and one cell in ten by more than 14.4 um, and the column split moves with
them.

After routing, the long branch is faster than its estimate (the scheduled
map's flops arrive 32 ps earlier in run R21). The routed extremes of run R21
are therefore on other taps: a link word lane on the third north tap
(``clockgate$_14``, 237.1 ps) and a push lane on the fourth
(``clockgate$_32``, 297.4 ps). The routed spine reaches the fourth north tap
16.5 ps after the third, where the estimate put them 3.6 ps apart. These are
the lanes that the record of run R21 named, but their gates are not the
cause. In every build each of the 56 synthesis gates stands beside its 32 or
39 flops, 1.7 to 2.1 um from their centroid at the median and 13.1 um at
most, with the same fanout as R19's gates. Their branches follow the tap
they hang on.

The cause was tested by running the clock-tree and route stages again on the
placed databases of runs R21 and R23. The trials used build folders of their
own, two threads and each run's own settings, and moved only the
schedule-map gate to the centroid of its flops. The gate then hangs straight
from the southeast tap, with its clock at 170.8 ps on R21's placement and
171.8 ps on R23's. Without the move, the same stages reproduced run R21's
figures exactly (55.4, 67.6 and 60.3 ps at the clock-tree, global-route and
routed stages). With the move, the spread falls to 30.3, 48.9 and 39.8 ps on
R21's placement, and to 36.5, 40.3 and 35.2 ps on R23's. On R23's placement
the routed insertion also falls, to 268.8 ps at most and 251.3 ps on average,
against 290.6 and 262.1 ps.

.. list-table:: Clock spread by build, slow corner
   :header-rows: 1
   :widths: 13 14 11 22 22 18

   * - Run
     - Netlist
     - Spread, clock-tree stage / routed (ps)
     - Earliest sinks (gate)
     - Latest sinks (gate)
     - What differs
   * - R19
     - clock gates in the RTL
     - 32.0 / 34.1
     - RX slot table clock pins (``u_rx_parser.u_rx_slot_table.u_clock_gate``),
       250.9 ps; routed not kept
     - RX bank 1 state write pin (``u_rx_bank_1.u_rx_state.u_write_clock_gate``),
       282.8 ps; routed not kept
     - scheduled map on the east north tap, gate clock 171.0 ps; tap means
       265.0 to 274.0 ps
   * - R20, R21
     - synthesis gates, test enable tied low
     - 55.4 / 60.3
     - ``u_tx_frame_builder.overflow_count`` on ``clock_tap_2_north``,
       260.9 ps; routed ``link_data[185]`` (``clockgate$_14``), 237.1 ps
     - the 1,024 ``schedule_map`` flops, 312.1 to 316.3 ps; routed
       ``push_data[285]`` (``clockgate$_32``), 297.4 ps
     - schedule-map gate placed at (69.4, 69.4) um on the tap at
       x = 44.6 um, gate clock 223.0 ps; builder skew 57.0 ps
   * - R22, R23, R24
     - synthesis gates, test enable on ``scan_en``
     - 35.5 / 41.6 (R22 41.5)
     - ``fab_out_data[147]`` (``clockgate$_45``), 267.5 ps; routed
       ``fab_out_data[59]`` (``clockgate$_42``), 249.0 ps
     - RX bank 2 state read pins (``u_rx_bank_2.u_rx_state.u_read_clock_gate``),
       303.0 ps; routed RX bank 0 state write pin, 290.6 ps
     - the same gate placed at (72.0, 68.6) um on the tap at x = 66.0 um,
       gate clock 210.6 ps, scheduled map 296.9 to 300.8 ps; builder skew
       34.2 ps
   * - Trial on R21's placement
     - as R21
     - 30.3 / 39.8
     - ``u_rx_word_router.middle_data`` (``u_rx_word_router.u_middle_clock_gate``),
       251.1 ps; routed ``fab_out_data[219]`` (``clockgate$_47``), 232.7 ps
     - RX bank 0 state read pins, 281.3 ps; routed
       ``u_rx_parser.expected_sequence`` on ``clock_tap_0_north``, 272.5 ps
     - schedule-map gate at its flops on the southeast tap, gate clock
       170.8 ps; builder skew 29.0 ps
   * - Trial on R23's placement
     - as R23
     - 36.5 / 35.2
     - ``u_change_fifo_0.pop_data`` (``clockgate$_19``), 252.8 ps; routed
       ``spare_14_flop_2`` on ``clock_tap_1_south``, 233.7 ps
     - RX bank 3 landing read pins (``u_rx_bank_3.u_rx_landing.u_read_clock_gate``),
       289.2 ps and routed 268.8 ps
     - schedule-map gate at its flops on the southeast tap, gate clock
       171.8 ps; builder skew 35.8 ps

The arrivals were taken from the clock-tree stage databases of runs R21 and
R23 (R24's are identical to R23's), from the routed databases of runs R21,
R23 and R24, and from run R19's clock-tree stage DEF, the only one of its
layouts that was kept. Each stage was timed with the flow's own estimate or
extraction, which reproduced the logged spread to 0.1 ps. The clock-tree
logs, the tap lists, the placed DEFs of runs R21 and R23 and of the compact
derivative, and the history of the flow scripts from commit ``9302760`` to
``cf74ebc`` were read as well. The clock stage's script did not change over
that span.

The following was not read. Run R19's placed and routed databases and its
tree builder log were not kept, so the gate's place in R19 before the tree
was built is inferred from the tap that it hangs on, and R19's routed
extremes are unknown. Run R20's clock-tree DEF is byte-identical to R21's,
and R22's logged clock figures equal R23's, so neither has a line of its own.
Why the placer moved the gate to its enable from run R20 on was not traced.
The sampler's netlist changed with the push and beat registers loaded by
enable, but which difference moved the gate was not found. The rule by which
the tree builder stops delaying the other taps is not given in its log. Only
clock figures of the trial layouts were read. Their timing and sign-off were
not run. With run R23's route settings, which hold the port buffers, the R21
trial stopped at the hold cell recovery (1,750 of 1,751 chosen cells
removed), so its routed figure uses R21's route settings. R21's own tree,
routed with R23's settings, gives 46.2 ps, so the routed spread also moves by
about 14 ps with the route stage alone.

The released layout keeps its tree. In a future build you can have the clock
stage place each register clock gate at the centroid of its flops before it
splits the taps, as the trials did.

Clock tree and insertion budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the southwest corner from the PLL beside the SerDes, so
most flops and every macro column sit far from it. The insertion cap is
350 ps, so that the eight ports balance on the chip's spine. The plan is
300 ps at the slow corner, which leaves 50 ps for the spread of the routed
tree. Skew must stay within 80 ps.

A root buffer (``BUFx24_ASAP7_75t_L``) stands at the ``core_clk`` pin. From it
a trunk of about 170 um runs on M6 and M7 to a centre buffer of the same size
in the middle of the die, with no repeater on the way. The trunk and the spine
have double spacing. They keep the least width, because the kit's width table
on these layers jumps from 0.032 to 0.16 um, so a double width would be
written as a taper and dropped by the router. From the centre buffer a spine
runs along the middle band to eight taps (``BUFx12f_ASAP7_75t_L``), one 16 um
north and one 16 um south of the middle for each of four columns. The sinks of
each half are split into the four columns by the number of registers that they
clock, and each tap stands at the median east-west position of its sinks. The
root, the trunk, the centre buffer, the spine and the taps are placed by the
flow and kept fixed.

The tree builder balances everything below the taps, with a skew target of
35 ps. The tap nets are not given to it as a list of clock nets. With that
list it built a tree behind each of the about 80 register clock gates on its
own and left those branches unbalanced (191 ps spread, 442 ps latest
insertion). Without the list it keeps the trunk and balances the gated
branches with the rest.

.. list-table:: Clock tree, measured on the trial routing
   :header-rows: 1

   * - Corner
     - Latest insertion
     - Skew
   * - Slow
     - 285 ps
     - 35 ps
   * - Typical
     - 224 ps
     - 30 ps
   * - Fast
     - 190 ps
     - 31 ps

The 42 macro clock pins are 25 fF each, against under 1 fF for a flop clock
pin (0.46 fF for an SDFH flop at SS), so one macro pin loads a leaf like about
54 flops. A macro pin on an ordinary leaf would take most of the skew budget
and break the 60 ps clock slew limit at typical (DR-3). Each macro clock pin
is therefore driven by its own clock gate (``ICGx3_ASAP7_75t_L``), placed at
the pin just outside the macro halo and sized for the 25 fF. The gates hang
on the same tree, and the tree builder balances the macro clock pins behind
them with the registers, so that skew and clock slew count the macros. The
skew and insertion figures above are measured by the project's clock script
at the register and macro clock pins.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
tree's insertion does not eat them. Every input is registered at its edge
and every output comes straight from a register at its edge. The inside
budget below is the period less the outside share and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 0.980 ns
     - Inside at 0.943 ns
     - Inside at 0.833 ns
   * - ``pcs_*``
     - 35%
     - 607.6 ps
     - 584.7 ps
     - 512.1 ps
   * - ``fab_*``
     - 50%
     - 460.6 ps
     - 443.2 ps
     - 387.1 ps
   * - ``ctl_*``
     - 55%
     - 411.6 ps
     - 396.1 ps
     - 345.5 ps
   * - ``apb_*``
     - 4 ns
     - 5.7 ns
     - 5.7 ns
     - 5.7 ns

The tightest case is a ``ctl_*`` output at 0.833 ns. A flop's clock to
output into 5 fF and a short wire is about 90 ps at SS, which leaves about
255 ps for the register's offset from the mean arrival and the wire to the
pin. The port registers are held within 30 ps of the mean clock arrival.
Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Scan and clock gating
---------------------

Full scan uses SDFH flops, whose inverted output makes every chain invert.
There are 32 chains. Chains 0 to 30 hold the core flops, about equal in
length and at most about 600 flops each, which allows up to 18,600 core flops.
The largest groups are known from the function: the scheduled and spill maps
(1,536 flops), C and P (2,048) and the write buffers (about 2,300 at depth 8,
and about 600 more at depth 10). Synthesis gives the count, and the chain
length is that count over 31. In the depth trial placement at depth 10 the
core chains hold 439 or 440 flops. Chain 31 holds the APB domain alone
(83 flops), so no chain mixes clocks. At 100 MHz a
600-flop chain shifts in 6 us. The chains are stitched by location after the
first global placement, so that the netlist of the placement stage carries
working chains, and stitched again once the clock tree is built. The second
stitching orders the core flops by the leaf of the tree that clocks them:
taps along the south row of spine columns and back along the north row, the
leaves of each tap in bands of 10.8 um, and the flops of each leaf in bands of
one scan band (2.7 um). Two flops on one leaf share their whole clock path, so
a shift link between them sees neither skew nor the derate of a separate
branch. With the chains stitched by location alone, most shift links joined
flops of different leaves, and those links took most of the hold buffers
(run R05). Reset synchronizers and the first stage of each CDC synchronizer
end no chain.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, on register
groups with a common enable (C and P bits, scheduled and spill maps, write
buffers, configuration) and on each macro clock pin. Their test enable is
``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with the long side east to west, sized so that
the placed cells (after scan and repair) and the macros fill 54% of the core.
The macro area is 6,648 um2 (twelve 128x64 at 280.9 um2, eight 64x64 at
234.1 um2 and two 256x64 at 702.2 um2). The floorplan script takes the cell
area and the flop count from synthesis, adds the growth of each flop to its
scan twin (0.0729 um2), 5% for repair and the tap cells, and rounds the
height to whole rows of 0.27 um. A core margin of 2.16 um surrounds the core.
For the depth trial placement at depth 10 (6,969.9 um2 of cells and 13,721
flops from synthesis):

   placed cells = (6,969.9 + 13,721 x 0.0729) x 1.05 = 8,368.7 um2
   core area = (8,368.7 + 147.0 taps + 6,647.9) / 0.54 = 28,081 um2
   height = sqrt(28,081 / 2) = 118.5 um, 439 rows of 0.27 um = 118.53 um
   width = 2 x 118.53 = 237.06 um

.. list-table:: Outline at depth 10 (depth trial placements)
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 237.06 x 118.53 um
   * - Die
     - 241.38 x 122.85 um
   * - Placed utilization
     - 54%

This outline was frozen with the RTL. The floorplan settings hold the core
and die as fixed figures, so that a change of synthesis tool or setting can
move neither the outline nor the macros and pins placed against it, and the
floorplan stage only prints the utilization that the netlist would give in it.
The first plan used a placeholder of 7,000 um2 of cells and no scan growth,
taps or repair, which gave about 225 x 112 um.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Macros are placed upright only, R0 or MY. All signal pins of each macro are
on M4 on one long side (the west side in R0), so two macros of a pair face
each other across one channel, the west one in MY and the east one in R0.
Halos of 1.08 um keep cells off the macro edges, and a soft blockage 4.32 um
deep sits at the mouth of each of the ten pair channels.

.. list-table:: Signal pins (from the kit's LEF)
   :header-rows: 1

   * - Macro
     - Signal pins
     - Pin spacing on M4
   * - fakeregfile_128x64
     - 210
     - 0.144 um (every third M4 track)
   * - fakeregfile_64x64
     - 208
     - 0.096 um (every second track)
   * - fakeram_256x64
     - 139
     - 0.288 um (every sixth track)

The M4 pitch is 0.048 um, and the pins take 210 of the 700 M4 tracks along a
128x64 macro's 33.6 um edge. Each pin's net enters the channel on M4 and must
turn onto a vertical layer to reach its cells or the channel mouth. The
derivation sizes the channel so that every pin has a vertical track in it,
even if all of its nets leave through the mouth:

- M5 has the M4 pitch of 0.048 um, 20.8 tracks per um.
- M3 has a pitch of 0.036 um, 27.8 tracks per um.
- 30% is held back for the M5 straps, the cells' pin access on M3 and
  detours, which leaves 0.7 x 48.6 = 34.0 tracks per um.

.. list-table:: Channel widths
   :header-rows: 1

   * - Channel
     - Pins facing it
     - Derived
     - Built
   * - Pair of 128x64 (shadow, or RX state and landing)
     - 420
     - 12.3 um
     - 8.64 um
   * - Pair of 64x64 (FIFO 2b and 2b+1)
     - 416
     - 12.2 um
     - 8.64 um
   * - 256x64 slot table
     - 139
     - 4.1 um
     - 10.69 um (TX) and 21.6 um (RX), at the west edge

The flow builds every pair channel 8.64 um wide, narrower than derived. The
derivation counts only the tracks inside the channel, but the macros'
obstructions reach up to M4 only, so a net can also leave its channel on M5
to M7 over the macros. The trial routing at this width finished with no
violation reported by the router, at the channels or elsewhere. Between the
halos a channel holds only 6.48 um of cells, so most of each bank's write
logic and C and P bits (about 1,100 flops, some 400 um2 at SDFH size) is
placed between the bank row and the middle band. No region is set for it.

The rows below are those of the depth trial placement at depth 10. Pairs and
groups stand 2.16 um (two halos) apart.

.. list-table:: North row, west to east (TX, flush with the north core edge)
   :header-rows: 1

   * - Item
     - Width
   * - West strip, frame builder and PCS output register
     - 10.69 um
   * - TX slot table (R0)
     - 16.72 um
   * - Spacing
     - 2.13 um
   * - FIFO pairs 0/1, 2/3 and 4/5, each 8.36 + 8.64 + 8.36
     - 80.40 um
   * - APB pins, bridge and registers
     - 17.23 um
   * - FIFO pair 6/7
     - 25.36 um
   * - Spacing
     - 2.16 um
   * - Shadow pairs 0/1 and 2/3
     - 52.88 um
   * - East strip, fabric input register and sampler
     - 29.49 um
   * - Total
     - 237.06 um

.. list-table:: South row, west to east (RX, flush with the south core edge)
   :header-rows: 1

   * - Item
     - Width
   * - West strip, PCS input register and parser
     - 21.60 um
   * - RX slot table (R0)
     - 16.72 um
   * - Spacing
     - 26.26 um
   * - Bank pairs 0 to 3, state (MY), channel, landing (R0), each
       8.36 + 8.64 + 8.36
     - 107.92 um
   * - East strip, streamer and fabric output register
     - 64.56 um
   * - Total
     - 237.06 um

The four bank pairs are centred on the core. The middle band is 51.3 um high
between the 128x64 rows and 34.5 um between the two slot tables. It carries
the two long crossings: the overflow path from the FIFO channels west to the
frame builder, and the router from the parser east to the four bank
channels. Each crossing has pipeline registers on the way (for the router,
its middle and bank registers), which the placer puts along the band, since
no region is set. The sampler's pushes are registered once on their way to
the FIFOs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``pcs_tx_*`` north half, ``pcs_rx_*`` south half
     - 514
     - M4, M6
   * - East
     - ``fab_in_*`` north half, ``fab_out_*`` south half, ``ctl_*`` middle
     - 521
     - M4, M6
   * - North
     - ``apb_*``, ``apb_pclk``, ``apb_presetn``, middle
     - 84
     - M5, M7
   * - South, west half
     - ``core_clk`` and ``core_rst_n`` at the southwest corner, ``scan_*``,
       ``test_mode``
     - 68
     - M5, M7

Each group is given its part of its edge, and the pin placer chooses the
tracks within it. On the west and east edges the halves are split 1 um
either side of the middle (3 um on the east, where the three ``ctl_*`` pins
sit within 2 um of the middle). The APB pins stay within the APB gap less
1 um at each side, ``core_clk`` and ``core_rst_n`` within the first 9.64 um
of the south edge, and the test pins from there to the middle of the south
edge. In the depth trial placement at depth 10 the 257 ``pcs_tx_*`` pins
took 23.8 um of the west edge, the 259 ``fab_in_*`` pins 34.9 um of the east
edge and the 84 APB pins 15.2 um of the north edge.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the rows, M5 vertical and M6 horizontal
straps, and M7 vertical straps as the block's supply pins. Each macro is
crossed by M5 straps of its own, which reach its M4 supply pins. Nothing of
the block is on M8 or M9, which carry the chip's grid. The IR analysis feeds
the M7 straps where the chip's M8 straps cross them, at the grid assumed in
*Crocodile-DMX integration notes*. Every strap level holds each net once per
pitch, with VDD and VSS alternating at half the pitch.

.. list-table:: Straps as built
   :header-rows: 1

   * - Level
     - Width
     - Pitch per net
   * - M1 and M2 rails
     - 0.018 um
     - 0.54 um (along the rows)
   * - M5, over the logic
     - 0.12 um
     - 5.4 um
   * - M5, over each macro
     - 0.12 um
     - 2.16 um
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7, supply pins
     - 0.544 um
     - 10.8 um

The M6 to M7 vias are cut at a pitch of 0.34 by 0.08 um, because the kit's
rules want these cuts 45 nm apart, wider than in the stock via arrays. In
the depth trial placement at depth 10 there are 22 M7 straps of each net,
VDD first at 4.86 um and VSS at 10.26 um from the west die edge.

The static drop limit is 3% of the supply per rail. Since the chip's drop and
the block's add, the block is designed to a share of 2% (14 mV at the
typical 0.7 V), and the chip keeps 1%. The load is an estimate:

- SRAMs: 22 x 3 mW = 66 mW.
- Logic: about 30 mW, to be replaced by the workload's power figure. The
  clock network switches about 14 pF (7 mW at 1.02 GHz), the data nets
  about 75 pF at 15% activity (6 mW), and the cells' internal power and
  leakage roughly double that sum.
- Total about 96 mW, or 137 mA in each rail at 0.7 V.

The densest load is a 64x64 macro, 3 mW on 234 um2, which is 18.3 uA/um2 at
0.7 V. The logic averages 2.0 uA/um2 over the 21,451 um2 of the core outside
the macros. The model takes 18.3 uA/um2 for the M7 and M6 levels and over
the macros, and five times the logic average (10 uA/um2) for M5 over the
logic and for the rails. Each level is a strap of sheet resistance Rs and
width w, loaded along a span L from a strip of width p and fed at both ends,
with a peak drop of J x p x (Rs / w) x L^2 / 8. The sheet resistances come
from the kit's layer resistances: M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7
0.40 ohm per square.

.. list-table:: Static drop per rail (estimates from the built straps)
   :header-rows: 1

   * - Level
     - Span
     - Under a macro
     - Under the logic
   * - M7, fed by M8 crossings
     - 20 um (M8 pitch)
     - 7.3 mV
     - 7.3 mV
   * - M6, fed by M7
     - 10.8 um
     - 1.9 mV
     - 1.9 mV
   * - M5, fed by M6
     - 5.4 um
     - 0.6 mV
     - 1.5 mV
   * - Macro vias, M5 to the M4 pins (4 straps x 19 pins, 11.8 ohm per cut)
     -
     - 0.7 mV
     -
   * - M1 and M2 rails, fed by M5
     - 5.4 um
     -
     - 0.6 mV
   * - Total
     -
     - 10.5 mV of 14 mV
     - 11.3 mV of 14 mV

The levels are added as if their worst points lined up, which overstates the
drop. The straps take about 10% of M7, 11% of M6, and 4% of M5 over the
logic and 11% over the macros.

The M5 pitch over the logic was 10.8 um up to run R05, which left one strap
of each net in an 8.64 um macro channel. The rows on the far side of that
strap then hang on up to 6 um of M1 and M2 rail, fed from one end only. The
channels of the north macro row hold the macros' clock gates and, as the
tree falls, a leaf buffer or two, so their tops carry clock current. In R05
a BUFx12f leaf buffer sat 3.2 um east of the only VDD strap of the channel
between the first two transmit shadow macros, and the worst VDD drop rose
from 1.09% (R04) to 1.37% there, with the grid, the feed points and the total
power unchanged. With that one buffer moved 8.64 um down in a copy of the
R05 layout, sign-off's IR check read 6.2 mV at that point instead of 9.6 mV.
At a pitch of 5.4 um every channel holds a strap of each net, and no row is
more than about 3.3 um of rail from a strap. The M7 level grows with the square of the M8
pitch, so the estimate stays within the share for an M8 pitch of up to about
21 um.

A strap end beyond the last crossing drops as much as a fed span twice its
length, so the outermost M8 strap of each net should lie within half its pitch
(10 um) of the block's north and south edges. The chip grid assumed in
*Crocodile-DMX integration notes* does not meet this at one end of each net.
The VDD M7 straps run about 14 um north of the last VDD crossing, and the VSS
straps about 14 um south of the first VSS crossing. By the model above such an
end drops about 14 to 15 mV on M7 alone at the macro density, which takes the
whole share, so the estimate does not show the share met there. The M5 straps
over the macros, which the model leaves out at that level, carry part of that
current. The drop is measured by sign-off's IR check at the workload's power,
which has not yet been run.

Spare cells and revision ties
-----------------------------

The base carries spare cells, so that a functional change found after the
masks are made can be put in with the metal layers alone. A fix of this
block is most likely a register or two with their next-state gates, a select
in a data path, an inverted condition or a late signal carried across the
die. Each spare cluster holds the cells for such a fix, all LVT:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Count
     - Use in a fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - A register. Its scan mux can also serve as a 2:1 mux in front of it.
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Enables, decodes and next-state terms
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - Enables, decodes and next-state terms
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - A 2:1 mux with an inverter on the select, or an AND-OR
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - A counter or compare bit
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - Polarity, and the select of the mux
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - Drives a net across the core
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Holds every input of the cluster low

A cluster has 12 cells and 1.66 um2. Its tie cell holds all 23 inputs, and
every output is left open, so no input floats and a cluster draws only
leakage. To use a cell you cut its inputs from the tie net, connect them to
their new nets and connect its output, all in metal. The cells are named
``spare_<cluster>_<kind>_<n>`` (for example ``spare_07_nand2_1``), each tie
cell ``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``. A net must
not share its name with a cell, because a netlist reader then stops. Every
script that must tell spares apart matches the prefix ``spare_``.

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters stand on a grid of 21.6 um, twice the M7 strap pitch, centred
on the core: 11 columns and 6 rows, the first point 10.53 um east and
5.27 um north of the core's southwest corner. Each point serves a square of
one pitch, so no place in the core is more than 15.3 um from its grid point.
A point that falls on a macro, its halo or a placement blockage (the channel
mouths) moves to the nearest place where the whole cluster fits clear of
them, and is dropped if that place is more than half a pitch (10.8 um)
away. The placement stage creates the clusters after the scan chains are
stitched and the constraint check has run, and before legalization, which
fits them in among the logic. It then fixes them.

.. list-table:: Spare cells in the outline (run R07, placement)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Grid points
     - 66
   * - Moved over 1 um to clear a keep-out
     - 21
   * - Dropped
     - 1, between bank pairs 1 and 2 at the south edge, where the nearest
       free place lies 13.8 um away in a pair channel
   * - Clusters
     - 65
   * - Cells
     - 780, of them 130 flops
   * - Area
     - 108.0 um2, 0.38% of the core (237.06 x 118.53 um) and 0.36% of the
       die (241.38 x 122.85 um)
   * - Placed utilization
     - 54.6%, against 54.3% without spares (R05)
   * - Distance from a placed cell to the nearest cluster
     - median 8.2 um, at most 16.7 um

The plan check holds the placed layout to this: every cluster complete and
fixed, a cluster for every grid point clear of the keep-outs, and no
standard cell more than one pitch from a cluster.

Spare flops
~~~~~~~~~~~

The clock pin of each spare flop is put on the ``core_clk`` net before the
clock tree is built. The clock tree stage takes the spare flops as sinks like
every other flop, so each ends on the nearest leaf of the built tree (130
flops on 63 leaves in R07). A spare flop that a fix uses is then clocked
without a change to the clock tree, which is frozen. D, SE and SI are tied
low and QN is open. The spare flops are in no scan chain. A fix that uses one
also links it into the chain of its leaf: the metal change's edit script puts
it behind the nearest chain flop of that leaf, joins its SE to that flop's
scan-enable net and writes the new chain file with the list of linked
spares (Stepping ECO, section Spare flops in the scan chains). The plan check
fails if a spare flop is in a chain. The scan shift check fails a spare flop
in a chain unless the list of linked spares names it.

Sign-off sees each spare flop as a sink of ``core_clk`` whose data, scan
enable and scan input are held by a tie cell, so it adds clock load but no
timed path. In run R08 the clock checks (tree, skew, slew, 16 items) and the
constraint checks (every endpoint constrained, 19 items) passed with the 130
spare flops on the tree, in both modes. A tied-off clock pin was not chosen:
using such a flop later would need a new clock connection, which the frozen
clock tree forbids, and the flop would sit outside the balanced tree.

Protection
~~~~~~~~~~

The combinational spares, the tie cells and the tie nets are set dont-touch
when they are created. The spare flops are set dont-touch only once the
clock tree is built, because the tree builder stops on a dont-touch flop
(ODB-0370). Repair, resizing, the removal of dead buffers after the second
scan stitching and the ECO rounds therefore leave every spare as placed. The
hand-off stage compares the master and place of every spare with the list
that the placement stage wrote, and stops on any difference.

Revision ties
~~~~~~~~~~~~~

The revision byte comes from 16 tie cells, a ``TIEHIx1`` and a ``TIELOx1``
for each bit (``u_config_regs.u_revision_ties.g_bit[N].u_high`` and
``u_low``), of which one drives the register read. After global placement
the open cell of each bit is put on the next site in the row of the used one,
to its right or else to its left, so that a change of the bit moves one
short connection. Both cells of every bit and their nets are dont-touch and
fixed. The hand-off stage checks that both cells of every bit are in place
and that the used one still drives the register read.

Spare map
~~~~~~~~~

The hand-off stage writes ``spare_map.csv`` from the final database, one row
for each spare and revision tie.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``
     - Instance name as in the DEF
   * - ``cell``
     - Master
   * - ``x_um``, ``y_um``
     - Origin of the cell in the DEF, in um
   * - ``cluster``
     - Cluster number, or ``revision`` for the revision ties

The stepping's map is written by the same stage from the stepping's own
final database and checked against the same list, since its ECO rounds
move no spare. Both hand-off folders carry their map, listed in
``MANIFEST.csv`` as the view ``spares``.

Cost
~~~~

The equivalence check of the placed netlist passes with the spare flops in
it, because nothing reads them.

.. list-table:: Base with spares (R07) against the base without (R05)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R05
     - R07
   * - Setup slack after placement, 0.980 ns
     - +41.5 ps
     - +60.8 ps
   * - Setup slack after the clock tree, slow
     - +7.3 ps
     - +50.9 ps
   * - Setup slack routed, slow
     - +30.2 ps
     - +55.2 ps
   * - Hold slack routed, fast
     - +14.3 ps
     - +14.1 ps
   * - Latest clock insertion routed, slow
     - 271.5 ps
     - 282.3 ps
   * - Clock skew routed, slow
     - 34.8 ps
     - 37.1 ps
   * - Routed cells, taps and macros aside
     - 54,276
     - 55,212
   * - Router violations
     - 0
     - 0

Of the 936 more routed cells, 780 are the spares. The revision ties came
with the same RTL change, so the slack differences also hold that change and
the run-to-run spread of placement.

Protocol models
---------------

Two Murphi models check the protocol (``make model``, outside CI):
``protocol/link.m`` has two ends with their partitions, frames, credits,
commit, stream-out, a core reset of either end with the restart sequence,
and the schedule change; ``protocol/landing.m`` has one receive end cycle by
cycle with its C and P bits, write buffers, commit, stream-out and the
same-row re-read. They check ownership (at most one unacknowledged frame in
each direction), data, order and deadlock. In the run that decided the
points below, the link model explored 4,390,957 states in 135 s and the
landing model 389,520 states in 104 s, on 8 threads, and each found no
error; a planted bug in each (a commit that ignores the stream permit, a
streamer that ignores collisions) is caught by ``make model-selftest``.

The link model has one signal word, at most one scheduled slot, cycles
counted modulo 4, at most one core reset per run and no APB reset. The
landing model runs at a buffer depth of 2 with two banks of two rows, and
follows the C and P bits of one row and the value of one word; router and
streamer latency are zero, and framing errors, initialization and the slot
table are left out.

The models found three faults in the first version of this specification:

- A schedule change in the documented order deadlocked. When one end had
  taken beat 0 of its cycle and the other had not, the second end's landed
  frame waited for a commit that a stopped TX never allows, so its
  ``RX_IDLE`` never rose. RX now goes idle once no frame is being received.
- A restart that did not wait for the link to empty left two frames of one
  end unacknowledged, since sequence numbers restart at zero. The restart
  sequence now waits for the link to empty before the enables.
- A restart with the partitions one cycle apart let one end commit the
  other's cycle-1 values in its own cycle 0. The restart sequence now makes
  both fabrics resume in the same cycle, chosen by the emulation controller.

The models also fix these points, which the testbench holds the design to.
The emulator steps a cycle only when the block has taken all 128 beats of
its current cycle and ``ctl_stall`` is low. The commit of a landed frame is
due once its entries are written, the previous stream-out has finished and
this end has taken beat 127 of that frame's cycle. A due commit happens
before the far end's next frame reaches the parser, because that frame needs
a whole cycle of beats at the far end first. The drain never waits: letting
it yield to the streamer in place of the re-read rule makes the buffer and
the far end's model differ after about 10 cycles, and an overrun follows.
After a link error the transmitter still sends a frame that it started
before ``LINK_ERR`` was set (*Crocodile-DMX interface*, *Receive checks*)
but starts no new one; a reset or ``INIT`` in mid-frame lowers ``pcs_tx_valid``,
and the far end sees a short frame.

Size
----

The receive write-buffer depth, RX_WBUF_DEPTH, moves the cell count most. A
deeper buffer shortens bank-skewed frames and the stall they cause, and a
shallower one saves cells. Both ends of a link must use the same depth. Any
depth from 4 to 16 is accepted, and the block uses 10 entries per bank.

The depth was chosen by the depth trial placements: runs of the same RTL in
which only the depth changed, each through synthesis and placement with
scan and repair. The runs are listed in the project's runs table. Cells are
the standard cells after placement, tap cells excluded. Slack is placed setup
slack at 0.943 ns with ideal clocks, and the stall is the bench figure
``skew_stall_cycles`` of the skewed frame.

.. list-table:: Depth trial placements
   :header-rows: 1

   * - Depth
     - Placed cells
     - Setup slack at 0.943 ns
     - Skewed-frame stall
   * - 8
     - 47,782
     - +50.9 ps
     - 121 cycles
   * - 10
     - 49,463
     - +23.8 ps
     - 119 cycles
   * - 12
     - 50,871
     - +22.9 ps
     - not recorded

Depth 10 comes nearest the planned 50,000 cells. Synthesis gave 41,175 cells
at depth 8. The first synthesis of the whole RTL gave 44,659 cells at depth
8, before the transmit side was trimmed.

Revision p512
-------------

Revision p512, ``crocodile_dmx-p512``, is the port of a sixteen-port link
chip for partitions that carry at most 512 signal words per emulation cycle.
It is this block with half the words: the same link format and link rate,
fabric bus, registers, credits and stall, with memories sized for 512 words.
Its function is revision wd's (m1's ``ERR_COUNT``, the six low-power
switches and the credit watchdog) for words 0 to 511. What differs at the
ports and registers is listed in *Crocodile-DMX interface*, section
*Revisions*. The seven released revisions are not changed by it.

It is implemented anew from the RTL at 0.833 ns (1.20 GHz) as a variant of
the flow, ``make VARIANT=p512``, with the design
``designs/crocodile_dmx_p512.json`` and the sign-off configuration
``signoff/crocodile_dmx_p512.toml``, and is handed off in the folder
``p512/``. Its clock constraints follow *Clocking* at that period, as for
the other revisions at 0.833 ns: a setup uncertainty of 29.4 ps (3.5% of the
period), 8 ps for hold, and the port budgets of the 0.833 ns column under
*Port budgets*. The pipeline is the same as in the other revisions.

Size parameter
~~~~~~~~~~~~~~

The top level has one size parameter, ``WORDS``, 1,024 by default. Only the
define ``CROCODILE_DMX_P512`` sets it to 512, and
``designs/crocodile_dmx_p512.json`` gives that define together with all of
wd's (``CROCODILE_DMX_M1``, the six ``CROCODILE_DMX_LP_*`` switches and
``CROCODILE_DMX_WD``). Every unit derives its sizes from ``WORDS``. The
wrappers ``sram_2p_128x64``, ``sram_2p_64x64`` and ``sram_1p_256x64`` keep
their names, take their port widths from ``WORDS`` and take the kit macro
from the define itself, because a macro chosen by a parameter stands in a
generate block whose name would enter every released netlist's instance
names (row PV-4). The source therefore names all five macro kinds, and
p512's design file lists all five, of which p512 builds three. Without the define every unit
must elaborate to the logic it has now, so that the released revisions
build as before. ``config_regs`` takes the revision byte 0x04 under
``CROCODILE_DMX_P512`` ahead of wd's 0x03, because p512's design sets both
defines, and the revision ties carry it as in every revision.

Sizes
~~~~~

Word w lives in row k = w / 8, now 0 to 63, with lane, bank and half as in
*Function*. Fabric beat k carries row k, so an emulation cycle is 64 beats in
and out, and every bank image holds 64 rows.

.. list-table:: Sizes that follow from WORDS
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1,024 words
     - 512 words (p512)
   * - Rows and beats, row address
     - 128, 7 bits
     - 64, 6 bits
   * - Rows of each shadow, receive state and landing image
     - 128
     - 64
   * - Scheduled map
     - 1,024 bits
     - 512 bits
   * - Change FIFO
     - 64 entries of {row[6:0], value[31:0]}
     - 32 entries of {row[5:0], value[31:0]}
   * - Rows that can spill, spill map
     - 64 to 127, 512 bits
     - 32 to 63, 256 bits
   * - Sweeper room, FIFO count at most
     - 58
     - 26
   * - C and P bits of each bank
     - 256 each
     - 128 each
   * - Slot table entries, largest ``S_tx`` and ``S_rx``
     - 256
     - 128
   * - Initialization pass
     - 128 rows, 128 cycles
     - 64 rows, 64 cycles
   * - Longest frame
     - 1,281 link words
     - 641 link words

The maps and C and P are flops, so these groups shrink from 3,584 to 1,792
flops. The commit sets C to C xor P and clears P for all 512 words in one
cycle. The streamer reads 64 rows and ends the stream-out on beat 63.

Change FIFOs, spill and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change FIFO wraps one fakeregfile_32x46 and holds the changed words of
its lane as {row[5:0], value[31:0]} in bits 37 to 0 of the 46-bit word. Bits
45 to 38 are written as zero and the write mask is tied to ones at the
wrapper. The pointers are 5 bits, and the count runs from 0 to 32.

A lane pushes at most one word per row, and the FIFOs are empty at beat 0,
so a FIFO can be full only after 32 pushes, at the end of row 31 at the
earliest. Only rows 32 to 63 can then hold a spilled word. The spill map
holds those 32 rows (256 bits), the sweeper reads shadow row 32 + r for map
row r, and the sampler's assertion checks that no word of rows 0 to 31
spills.

The room threshold follows from the sweeper's pipeline, which is the same at
both sizes. A sweep chosen in cycle t is pushed into its FIFO in cycle t+4
and is in the FIFO's count from cycle t+5. The room flag used in cycle t was
registered from the count of cycle t-1, which misses the sweeps chosen in
cycles t-5 to t-1. When the sweep of cycle t is chosen, up to six pushes of
its lane, its own included, are therefore not in the count that the room
flag saw, and the sampler pushes nothing during the overflow section. A FIFO
of D entries has room while its count is at most D - 6, so that those six
pushes fit: 64 - 6 = 58 in the other revisions and 32 - 6 = 26 in p512.

Slot tables and the row field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot table is a fakeram7_128x64 of 128 entries, addressed by 7 bits.
The entry layout is unchanged, and each bank's row field keeps its 7 bits in
the entry. The scheduled map build, the shadow read of a scheduled word and
the router's row entry use bits 5 to 0 of the field alone. Bit 6 is stored
and read back, but no logic reads it, so the TX side of an entry and the RX
side of the same entry at the far end address the same row. The address
decode in ``config_regs`` refuses entries 128 to 255 as unlisted addresses:
the access gets ``PSLVERR``, whether the side is idle or not, and changes
neither the table nor its staging register.

``TX_SLOTS`` and ``RX_SLOTS`` keep their 9-bit field and hold 0 to 128 in
p512. A write of a larger value stores 128, as the other revisions store a
value above 256 as 256, and a read then returns 128. The slot counter, the
map build and the parser compare with the stored value, so no logic
addresses an entry above 127, and an assertion in ``config_regs`` checks
that both stored values stay at most 128. A schedule written for a 1,024-word
port with more than 128 entries therefore loses its entries 128 and above
(each of those writes gets ``PSLVERR``), and the side sends or takes 128
scheduled words.

Receive side
~~~~~~~~~~~~

The router takes row = index[8:3] from an overflow slot, with bank and half
as before. The parser checks index bit 9 of every slot below the count in
the header decode stage, beside the ``BANK`` check, and a set bit is the
framing error ``INDEX`` (``ERR_CAUSE`` bit 10). The cause joins the other
causes of the word in the stage that follows, so it is reported and counted
as they are (*Crocodile-DMX interface*, section *Receive checks*). The
``BANK`` check counts every slot below the count by index[2:1], bit 9
regardless, so an overflow word with slots 0, 1 and 512 sets ``BANK`` and
``INDEX`` together, and ``ERR_COUNT`` rises by one. A faulty word forwards
no entry, so ``OVERRUN`` is never set for it, and the link stops on it as on
any framing error.
The marker is not an overflow word, and the last overflow word
is checked one cycle before the marker's landing decision, so the credit
pipeline is unchanged: a marker on ``pcs_rx_data`` in cycle t gives
``ctl_credit_out`` in cycle t+6, one cycle inside the limit of 7.

Link, lockstep and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame builder forms each overflow index as {0, row[5:0], lane[2:0]}, so
every index it sends is below 512. The overflow arbiter, the far-end buffer
model and its law are unchanged, since none of them depends on the number of
words, and RX_WBUF_DEPTH stays at 10 entries, the same at both ends of a
p512 link. The throughput stays one link word per cycle in each direction,
and the credit leaves within 7 cycles.

The lockstep rules hold with beat 63 in place of beat 127. ``ctl_stall``
falls two cycles after the fabric takes beat 63 of the stream-out, when that
is the last condition to clear. Building the scheduled map takes at most
``S_tx`` + 8 cycles, so ``MAP_BUSY`` is set for at most 136 cycles with
``S_tx`` = 128.

Every overflow word carries at least one word, and a frame sends each
changed word that is not scheduled once, so a frame holds at most
``S_tx`` + 512 + 1 link words, which is 641 with ``S_tx`` = 128, against
256 + 1,024 + 1 = 1,281 in the other revisions. The marker's 16-bit
overflow count and sequence number, the 32-bit ``TX_FRAMES`` and
``RX_FRAMES``, the 16-bit ``ERR_COUNT`` and the parser's 9-bit word counter
therefore keep their widths. The parser's 9-bit word counter counts a
frame's words up to 256 and then holds, and it compares with ``S_rx``, which
is at most 128, so every word after the scheduled section of a frame of 641
words is decoded as an overflow word or the marker. The credit watchdog counts from this end's
marker, and its limit is set by the round trip of the link, not by the
frame's length. With this end's marker on ``pcs_tx_data`` in cycle m, the
credit reaches ``ctl_credit_in`` in cycle m + L + 6 + C, where L is the link
latency from this end's ``pcs_tx_data`` to the far end's ``pcs_rx_data``
and C the latency of the credit path from the far end's ``ctl_credit_out`` to
this end's ``ctl_credit_in`` (*Crocodile-DMX integration notes*). The credit
is in time when it arrives in cycle m + T - 1 at the latest, so
``CREDIT_TIMEOUT`` must be above L + C + 6 (at least 7 with the two ends
wired back to back, L = C = 0). The shorter emulation cycle of p512 changes
neither this rule nor the watchdog.

The stall held from the watchdog's firing and the framing errors dropped
after its stop (see *Revision wd*) sit under ``CROCODILE_DMX_WD``, which
p512 sets. p512 therefore behaves as wd after a stop by the watchdog and
after a stop by a ``CREDIT`` error.

The protocol models abstract the number of words away (one signal word, two
banks of two rows in the landing model), so p512 changes nothing that they
model.

Memories of p512
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 19 13 17 22

   * - Group
     - Count
     - Kit macro
     - Size (um)
     - Wrapper
     - Instances
   * - Transmit shadow state
     - 4
     - fakeregfile_64x64
     - 8.36 x 28.0
     - ``sram_2p_128x64``
     - ``u_tx_shadow_0`` to ``3``
   * - Change FIFOs
     - 8
     - fakeregfile_32x46
     - 6.08 x 16.8
     - ``sram_2p_64x64``
     - ``u_tx_fifo_0`` to ``7``
   * - Slot tables
     - 2
     - fakeram7_128x64
     - 16.72 x 21.6
     - ``sram_1p_256x64``
     - ``u_tx_slot_table``, ``u_rx_slot_table``
   * - Receive state
     - 4
     - fakeregfile_64x64
     - 8.36 x 28.0
     - ``sram_2p_128x64``
     - ``u_rx_state_0`` to ``3``
   * - Receive landing buffer
     - 4
     - fakeregfile_64x64
     - 8.36 x 28.0
     - ``sram_2p_128x64``
     - ``u_rx_landing_0`` to ``3``

The 22 macros take 4,348.4 um2: twelve 64x64 at 234.08 um2, eight 32x46 at
102.14 um2 and two 128x64 single-port at 361.15 um2. That is 65.4% of the
base's 6,648 um2, or 2,299.5 um2 less. The two new kinds have the same
views as the others: typical Liberty only (218 ps clock to output, 50 ps
setup, 25 fF clock pins, 1.345 pJ per clock edge) and no GDS, so the 10%
derate and the black boxes in DRC and LVS apply to them as well. The project's
model of fakeregfile_32x46 returns X on a same-row read and write, as the
other two-port models do. p512's sign-off configuration charges each of the
two new kinds the specification's 3 mW, so the 22 macros count 66 mW for
power and IR, as in every revision. Figures that rest on these views are
estimates.

Revision p512: floorplan
------------------------

The data flow of revision p512 is the base's: the transmit path runs along
the north half from the fabric pins at the east to the PCS pins at the
west, the receive path along the south half the other way, APB enters at
the north and the clock at the southwest corner. The floorplan therefore
keeps the base's order of macros, their orientations, halos, channels and
mouth blockages, and only the sizes change. It is drawn by the same stage
scripts with the settings of ``flow/variants/p512.tcl`` over those of the
low-power derivative, and the plan check holds the placed layout to them.

SRAM views
~~~~~~~~~~

Every signal pin of the three kinds (208 on a 64x64, 152 on a 32x46, 138 on
a 128x64) is on M4 at the west edge in R0, at 0.096, 0.096 and 0.144 um
spacing. The obstructions reach M4 only, and the supply pins are horizontal
M4 bars, as on the base's macros. The slot table is the output of another
generator than the base's ``fakeram_256x64``, but its LEF has the same
arrangement of pins and supply bars and no units of its own (the
technology LEF's 1,000 per um apply), and its Liberty has the same units
(ns, pF, uW) and tables. The Liberty area of ``fakeregfile_32x46``
(82.4 um2) is smaller than its LEF outline (102.1 um2); the floorplan counts
the outline. The flow and sign-off read run-time copies of the three views
without internal power, in ``build/crocodile_dmx/p512/views``.

Cell area
~~~~~~~~~

The outline was sized before the RTL existed, from the low-power
derivative's synthesis of release 1.5 (run R26) counted by unit with
``scripts/unit_area.py``. That script counts each register, clock gate and
macro by its name and each gate by the units that its outputs reach. Only
the storage that follows the word count shrinks:

- The scheduled map falls from 1,024 to 512 flops and the spill map from
  512 to 256.
- C and P fall from 256 to 128 bits each in every bank, 1,024 flops in all.
- Every row address, FIFO pointer and count and slot count loses one bit,
  108 flops in all.

Each flop removed was taken to remove its unit's logic in the unit's own
ratio of logic to flops, and the watchdog was added as in wd's synthesis
(33 flops and 26.7 um2 in ``config_regs``). Run R28 then synthesized the
RTL:

.. list-table:: Synthesized area by unit (um2, flops in brackets)
   :header-rows: 1

   * - Unit
     - lp, run R26
     - p512, estimate
     - p512, run R28
   * - ``tx_sampler``
     - 1,726.0 (2,834)
     - 1,252 (2,055)
     - 1,182.7 (2,035)
   * - ``rx_bank`` (4)
     - 2,958.4 (5,628)
     - 2,395 (4,556)
     - 2,343.2 (4,556)
   * - ``change_fifo`` (8)
     - 272.7 (472)
     - 254 (440)
     - 254.7 (440)
   * - ``config_regs``
     - 140.1 (269)
     - 165 (299)
     - 162.9 (302)
   * - Other units and port gates
     - 2,235.2 (4,523)
     - 2,228 (4,509)
     - 2,195.8 (4,494)
   * - Total
     - 7,332.4 (13,726)
     - 6,294 (11,859)
     - 6,139.3 (11,827)

The placed cells are the synthesized cells with every flop grown to its
scan twin (0.0729 um2), 5% for repair, the taps and the spare clusters:

   placed cells = (6,294 + 11,859 x 0.0729) x 1.05 + 102 taps + 58 spares = 7,676 um2
   cells and macros = 7,676 + 4,348 = 12,024 um2

The same sum gives 8,970 um2 for the low-power derivative, which placed
8,959 um2 in run R26. Run R28 placed 7,573 um2 of cells.

Outline
~~~~~~~

At 70% placed utilization the core would be 17,178 um2, which as a 2:1
rectangle is 185.4 x 92.7 um. That width cannot hold the north macro row,
laid from the west as in the compact derivative:

.. list-table:: North row, west to east (TX, flush with the north core edge)
   :header-rows: 1

   * - Item
     - Width
   * - West channel, frame builder and PCS output register
     - 8.69 um
   * - TX slot table (R0)
     - 16.72 um
   * - Spacing
     - 2.13 um
   * - FIFO pairs 0/1, 2/3 and 4/5, each 6.08 + 8.64 + 6.08
     - 66.72 um
   * - APB gap
     - 17.28 um
   * - FIFO pair 6/7
     - 20.80 um
   * - Spacing
     - 2.16 um
   * - Shadow pairs 0/1 and 2/3, each 8.36 + 8.64 + 8.36
     - 52.88 um
   * - East strip, fabric input register and sampler
     - 8.62 um
   * - Total
     - 196.02 um

The macros, channels, spacings and APB gap alone take 187.4 um, so the row
and not the cell area sets the width. Revision p512 keeps the
specification's 2:1 rectangle at a lower utilization, rather than 70% in a
wider die (about 196 x 87 um of core, 2.25:1, some 7% less die area). Every
revision so far is 2:1, and the plan check holds each to its aspect. Moving
the TX slot table out of the row, under the first FIFO pair, would fit 2:1
at 70%, but it puts the table, the first FIFO channel's mouth, the frame
builder and the PCS output register into one corner, which the overflow
path already crowds.

With a 2:1 die, as for the compact derivative, the core width is twice the
core height plus the two 2.16 um margins. 355 rows give a core of
196.02 x 95.85 um and a die of 200.34 x 100.17 um (20,068 um2, 85% of the
compact derivative's die and 68% of the base's). The cells and macros were
estimated to fill 64% of the core, and run R28 placed 63.4%. The plan check
holds p512 to 64% within 3 points.

.. list-table:: Outline of revision p512
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 196.02 x 95.85 um (355 rows)
   * - Die
     - 200.34 x 100.17 um, 2:1
   * - Placed utilization
     - 64% (63.4% in run R28)
   * - APB gap centre
     - x = 105.04 um, 4.87 um east of the die's middle

Macro rows, channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north row holds the TX slot table at the northwest beside the frame
builder, six FIFOs west of the APB gap and two east of it, then the four
shadow banks towards the sampler at the northeast. The south row holds the
RX slot table one parser strip (21.6 um) in from the southwest corner and
the four bank pairs (state in MY, landing in R0), centred on the core.
Pairs face each other across one channel. Halos of 1.08 um and soft
blockages 4.32 um deep at the ten pair channel mouths stay as in the base.

The channels are sized as in the base, with one vertical track for every
pin that faces them at 34.0 usable tracks per um:

.. list-table:: Channel widths
   :header-rows: 1

   * - Channel
     - Pins facing it
     - Derived
     - Built
   * - Pair of 64x64 (shadow, or RX state and landing)
     - 416
     - 12.2 um
     - 8.64 um
   * - Pair of 32x46 (FIFO 2b and 2b+1)
     - 304
     - 8.9 um
     - 8.64 um
   * - 128x64 slot table
     - 138
     - 4.1 um
     - 8.69 um (TX) and 21.6 um (RX), at the west edge

The 64x64 pairs keep the base's 8.64 um, narrower than derived for the same
reason as in the base: their nets can leave over the macros on M5 to M7.
The FIFO channels are within 0.3 um of their derived width.

The south row runs from the RX slot table (x = 23.76 to 40.48 um) to the
bank pairs (x = 46.22 to 154.14 um), which leaves 44 um at the southeast
for the streamer and the fabric output register. The middle band is 39.9 um
high under the shadow banks, 51.1 um under the FIFOs and 52.7 um between
the slot tables, against 37.3 um under the compact derivative's shadow
banks.

The scheduled words cross from the shadow read registers at the northeast
to the frame builder's select under the west FIFOs, so the rows just below
the FIFO row carry more horizontal wires than any other part of the core.
During global placement you therefore limit the cells to 75% of the band
from x = 75.0 to 128.4 um and from y = 66.0 um up to the FIFO halos
(``place_band_limits``). At the placer's target density of 0.70 that is
52%, the mean fill of the free core. The limit is a partial blockage that
the placement script removes before repair and legalization, so the plan
check does not see it. Without it, run R28's global route had one M2 track
over capacity in that band, and with it none.

Pins
~~~~

Each edge keeps the base's pins, layers and order, mapped from the base's
list (``scripts/pin_list.py --fit``, ``flow/variants/p512_pins.txt``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Rule along the edge
     - Why
   * - West
     - y' = 0.815385 y - 1.5 um
     - the edge shrinks from 122.85 to 100.17 um; the shift keeps the last
       ``pcs_rx_*`` pin below the middle once the pins are spread to the
       base's spacing
   * - East
     - y' = 0.815385 y
     - halves and the middle keep their pins
   * - South
     - x' = 0.829977 x
     - the test pins stay in the west half and the clock and reset at the
       southwest corner
   * - North
     - x' = x - 15.65 um
     - the APB pins keep their place in the gap, whose middle moves from
       120.69 to 105.04 um

The east edge carries the 521 fabric and control pins (two 256-bit buses
with their valid, last and ready, and three ``ctl_*`` pins), 299 on M4 and
222 on M6. The 100.17 um edge has 2,087 M4 and 1,565 M6 tracks, so the pins
take 14% of them. The 259 ``fab_in_*`` pins span 26.4 um of the 46 um north
of the middle, and the 259 ``fab_out_*`` pins 22.0 um of the south half.
On the west edge the 514 PCS pins span 19.2 um (``pcs_tx_*``) and 16.4 um
(``pcs_rx_*``). Pin density bounds neither edge.

Power grid
~~~~~~~~~~

The grid keeps the compact derivative's straps but for the M7 pitch, which
is halved to 5.4 um per net. The densest load is now a change FIFO: 3 mW on
102.1 um2 is 42.0 uA/um2 at 0.7 V, 2.3 times a 64x64 macro's 18.3 uA/um2.
By the model of *Power grid* (worst points lined up, each level loaded at
the macro density across its strip):

.. list-table:: Static drop per rail at a change FIFO (estimates)
   :header-rows: 1

   * - Level
     - Compact grid
     - p512 grid
   * - M7, 20 um span between M8 crossings
     - 16.7 mV (pitch 10.8 um)
     - 8.3 mV (pitch 5.4 um)
   * - M6, span between M7 straps
     - 4.4 mV (10.8 um)
     - 1.1 mV (5.4 um)
   * - M5 over the macro, 5.4 um span
     - 1.3 mV
     - 1.3 mV
   * - Macro vias, M5 to the M4 bars (3 straps x 11 bars, 11.8 ohm per cut)
     - 1.5 mV
     - 1.5 mV
   * - Total
     - 23.9 mV of 14 mV
     - 12.2 mV of 14 mV

M7 dominates, and halving its pitch halves its drop and quarters the M6
span. A wider M7 strap at the old pitch would halve the M7 drop alone
(15.5 mV in all). The M7 straps now take 20% of M7, against 10%; the global
route of run R28 used 11.6% of M7's capacity. The block has 36 M7 straps of
each net, VDD at x = 4.86 + 5.4n um and VSS at x = 7.56 + 5.4n um
(n = 0 to 35). The chip's M8 straps keep their 20 um pitch; centred on this
die, the outermost VDD strap lies 15.1 um from the north edge and the
outermost VSS strap 15.1 um from the south edge, more than half the pitch,
as in the other revisions. The feed points in
``signoff/crocodile_dmx_p512_feed.toml`` are written by
``scripts/power_sources.py`` from the placed DEF of run R28. Sign-off's IR
check has not been run on p512.
