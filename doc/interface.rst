Crocodile-DMX interface
=======================

This page gives what you see at the ports and registers of ``crocodile_dmx``,
fully enough to build a testbench or a far-end model from. The words of the
function are defined in the plan (see the *Function* section there). All
numbers on this page are exact.

Four functions share this page. The base and the stepping have the same
function and differ only in their clock. Revision m1 is made from the
stepping's layout by a change in metal alone, and differs from the other two
in exactly two points: the revision byte of ``ID`` and the clearing of
``ERR_COUNT`` (see *Revisions* below). The fast grade and the compact and
low-power derivatives have m1's function. Revision wd is made from the
low-power derivative's layout by a functional change, and adds a credit
watchdog to m1's function (register ``CREDIT_TIMEOUT`` and the cause
``CREDIT_TIMEOUT``) with its own revision byte. Revision p512 has wd's
function for 512 signal words instead of 1,024, for the sixteen-port link
chip. Where p512 differs, this page says so in place, and *Revisions* lists
the points.

Ports
-----

Every port is single-cycle on its clock. Inputs are sampled on the rising
edge, and every output comes straight from a register of its clock, apart
from ``scan_out`` in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 0.980 ns (base), 0.943 ns (stepping and m1) or
       0.833 ns (fast grade, compact and low-power derivatives, wd and p512)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through
       a two-flop synchronizer
   * - ``apb_pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low, released through a two-flop synchronizer
   * - ``fab_in_data[255:0]``
     - in
     - core
     - Outgoing signal words, beat k carries words 8k to 8k+7, lane i in
       bits 32i+31 to 32i
   * - ``fab_in_valid``
     - in
     - core
     - Beat valid
   * - ``fab_in_last``
     - in
     - core
     - Marks the last beat of an emulation cycle (see *Fabric input*)
   * - ``fab_in_ready``
     - out
     - core
     - The block takes the beat in this cycle if ``fab_in_valid`` is high
   * - ``fab_out_data[255:0]``
     - out
     - core
     - Committed receive state, beat k carries words 8k to 8k+7
   * - ``fab_out_valid``
     - out
     - core
     - Beat valid
   * - ``fab_out_last``
     - out
     - core
     - Marks the last beat of the stream-out
   * - ``fab_out_ready``
     - in
     - core
     - The fabric takes the beat in this cycle if ``fab_out_valid`` is high
   * - ``pcs_tx_data[255:0]``
     - out
     - core
     - Link word to the far end
   * - ``pcs_tx_valid``
     - out
     - core
     - High for exactly the words of a frame
   * - ``pcs_rx_data[255:0]``
     - in
     - core
     - Link word from the far end
   * - ``pcs_rx_valid``
     - in
     - core
     - High for exactly the words of a frame
   * - ``ctl_stall``
     - out
     - core
     - Holds the emulation clock controller
   * - ``ctl_credit_out``
     - out
     - core
     - One-cycle pulse for each frame of the far end that has landed
   * - ``ctl_credit_in``
     - in
     - core
     - One-cycle pulse from the far end for each frame of this end that
       has landed there
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb
     - APB control, as in AMBA APB (version 3 signals). The block opens an
       access on ``apb_psel`` in the setup phase and answers in the access
       phase at the earliest, so ``apb_penable`` is not read
   * - ``apb_paddr[12:0]``
     - in
     - apb
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - apb
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - apb
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - apb
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - both
     - Scan shift enable; low in functional mode
   * - ``test_mode``
     - in
     - static
     - High in scan modes; bypasses the reset synchronizers
   * - ``scan_in[31:0]``
     - in
     - both
     - Scan chain inputs; chain 31 is the APB domain's
   * - ``scan_out[31:0]``
     - out
     - both
     - Scan chain outputs; the chains invert (the scan flops shift out
       their inverted output)

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Outside the block, share of the clock period
   * - ``pcs_*``
     - 35%
   * - ``fab_*``
     - 50%
   * - ``ctl_*``
     - 55%
   * - ``apb_*``
     - 4 ns of the 10 ns APB period

The shares are the same in every revision, p512 included, and apply to the
revision's own period. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF. Both clocks run at 10 ns in scan shift.

Fabric input
------------

An emulation cycle is 128 beats, in order from beat 0, and its last beat is
beat 127. In revision p512 the partition has words 0 to 511, so a cycle is
64 beats and its last beat is beat 63. A beat is taken on each rising edge
with ``fab_in_valid`` and ``fab_in_ready`` both high. ``fab_in_ready`` is
low:

- while the core is in reset or initializing;
- while the transmit side is not running: from the frame boundary at which
  a cleared ``CTRL.TX_EN`` takes effect (see *Transmit and receive
  enables*), while TX is idle, and while the scheduled map is being built
  after ``CTRL.TX_EN`` was set;
- from the cycle after the last beat has been taken until the marker of that
  cycle's frame has been sent;
- while the link has stopped on an error (``STATUS.LINK_ERR``).

With the marker on ``pcs_tx_data`` in cycle m, ``fab_in_ready`` rises in
cycle m+2 unless another of these conditions holds.

The block counts beats itself. ``fab_in_last`` is only checked: when it is
high on any beat but the last, or low on the last beat,
``ERR_CAUSE.FAB_LAST`` is set and the beat is taken as the block counts it.
Words are compared as 32-bit values with the block's shadow copy, which
holds zeros after initialization.

Fabric output
-------------

After a frame of the far end has been committed, the block streams the whole
committed state out in as many beats as an emulation cycle has (64 in p512),
beat 0 first, with ``fab_out_last`` on the last beat. ``fab_out_valid`` stays
high once set until the beat is taken, unless a core reset or initialization
cuts the stream-out; the data holds while ``fab_out_ready`` is low. Word w of
the stream is the value of word w of the far end's partition in the emulation
cycle of that frame.

Frame n of the far end (the frame of its emulation cycle n) is streamed out
only once all of these hold:

- frame n has landed, and all its entries have been written to the receive
  banks;
- the stream-out of frame n-1 has finished;
- this end has taken the last beat of its own emulation cycle n.

The last rule keeps the far end's values of cycle n from reaching this
partition before it has stepped past cycle n-1 (see the plan, *Lockstep
rules*). Beat 0 of the stream-out of frame n is valid 8 to 18 cycles
(RX_WBUF_DEPTH + 8) after the latest of three events: the ``ctl_credit_out``
pulse of frame n, this end taking the last beat of its cycle n, and the fabric
taking the last beat of the stream-out of frame n-1.

Link
----

A frame is the run of link words during which ``pcs_tx_valid`` (at the far
end, ``pcs_rx_valid``) is high. Between two frames the valid is low for at
least one cycle. A frame holds, in order:

1. ``S_tx`` scheduled link words (register ``TX_SLOTS``);
2. zero or more overflow link words;
3. one marker.

The transmitter sends one word every cycle from the first word to the marker.

Scheduled link word
~~~~~~~~~~~~~~~~~~~

Scheduled word s is built from entry s of the TX slot table. For bank b (0
to 3) the entry holds:

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Meaning
   * - 9b+6 to 9b
     - row k of bank b
   * - 9b+7
     - half 0 valid: lane 2b carries word 8k+2b
   * - 9b+8
     - half 1 valid: lane 2b+1 carries word 8k+2b+1
   * - 63 to 36
     - zero; ignored by the hardware

Lane i (bits 32i+31 to 32i) of the link word carries the selected word, or
zero where its valid bit is clear. The word's current value is sent whether
it changed or not.

In revision p512 the row is bits 9b+5 to 9b. Bit 9b+6 is stored and read
back like the rest of the entry, but the hardware ignores it, so an entry
whose row field is 64 or more addresses row (field mod 64). The TX side
sends that row and the RX side writes it, so both ends of a p512 link treat
the entry alike. Write rows below 64.

Overflow link word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 255 to 252
     - count c, 1 to 6
   * - 42t+41 to 42t, for t below c
     - slot t: word index (10 bits) above the word's value (32 bits)
   * - other bits
     - zero

An overflow word holds at most two words of any one bank (bank =
``index[2:1]``). Its slots hold the words in ascending lane order (lane =
``index[2:0]``), one word for each granted change FIFO. Revision p512 keeps
the 10-bit index field and sends indices below 512 only, so bit 9 of every
index it sends is zero.

The change FIFOs are taken in ring order from a ring pointer, which is at
FIFO 0 after initialization. A FIFO takes part in an overflow word if it
holds a word and its bank has room at the far end. Where a bank has room for
one more word and both of its lanes hold words, the two lanes take the place
in turn, the even lane first after initialization. Each overflow word grants
the first six FIFOs that take part. The pointer then moves to the first FIFO
that took part and was left out by the limit of six, and otherwise stays
where it is, across frames too. For example, a frame in which only FIFOs 0
and 1 hold words leaves the pointer where it was, say at FIFO 6, and the
first overflow word of a following frame in which all eight FIFOs hold words
then grants FIFOs 6, 7 and 0 to 3. A FIFO that holds words waits at most two
overflow words in a row.

Marker
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 255 to 252
     - ``4'hF``
   * - 251 to 32
     - zero
   * - 31 to 16
     - frame sequence number, 0 for the first frame after initialization,
       then counting up by one and wrapping at 65,535
   * - 15 to 0
     - number of overflow link words in this frame, at most 1,024 (512 in
       p512), because each carries at least one word and a frame sends a
       word at most once

Receive checks
~~~~~~~~~~~~~~

The receiver drops link words while the core is in reset or initializing,
while ``CTRL.RX_EN`` is clear or RX is idle, after the link has stopped on an
error, and from a reset or enable until ``pcs_rx_valid`` has been low for one
cycle. It takes the first ``S_rx`` words of a frame (register ``RX_SLOTS``) as
scheduled words, decoding them with entry s of the RX slot table, which must
equal the far end's TX slot table. Each of the following is a framing error:

.. list-table::
   :header-rows: 1

   * - Case
     - ``ERR_CAUSE`` bit
   * - A word after the scheduled section whose top four bits are not 1 to 6
       or F
     - ``HEADER``
   * - An overflow word with three or more words for one bank
     - ``BANK``
   * - A marker whose overflow count or sequence number is not the one
       expected
     - ``MARKER``
   * - ``pcs_rx_valid`` falling before the marker, or a frame that ends
       within its scheduled section
     - ``SHORT``
   * - A word after the marker within the same run of ``pcs_rx_valid``
     - ``LONG``
   * - A frame that starts before the previous frame has been committed
     - ``EARLY``
   * - An entry that would take its bank's write buffer past RX_WBUF_DEPTH
       entries under the buffer law (see the plan, *Write buffers and their
       law*)
     - ``OVERRUN``
   * - Revision p512 only: an overflow word with an index of 512 or more
       (index bit 9 set) in any slot below its count
     - ``INDEX``

Slots at and above an overflow word's count are not checked, in any
revision. The other revisions take every 10-bit index.

The parser checks a frame in arrival order, and the first fault stops the
link, so nothing after it is checked or reported. ``SHORT`` (the fall of
``pcs_rx_valid``) and ``LONG`` (a word after the marker) are found in cycles
that carry no other check and are reported alone. A ``LONG`` error belongs to
the frame whose marker it follows, which is neither credited nor committed. A
word with several faults sets every cause found in it, and ``ERR_COUNT``
counts one error. The first word of an early frame can thus set ``EARLY``
together with ``HEADER``, ``BANK``, ``MARKER`` or ``INDEX``, and an overflow
word can set ``BANK`` and ``INDEX`` together. ``OVERRUN`` is set only for a
word with no other fault, because the entries of a faulty word never reach a
write buffer.

On a framing error the frame is not committed and its pending bits are
cleared, no credit is returned, ``ERR_COUNT`` counts it, the cause is set in
``ERR_CAUSE`` and ``STATUS.LINK_ERR`` is set. A framing error in the word on
``pcs_rx_data`` in cycle t sets ``LINK_ERR`` from cycle t+5. The committed
state is intact. A frame that landed before the error (it was credited) is
still committed and streamed out once its own rules allow; an ``EARLY`` frame
is stopped at its first word and changes nothing.

A link error (a framing error, a ``CREDIT`` error, or in revisions wd and p512
a watchdog error) stops the link until initialization. From the cycle after
``LINK_ERR`` is set, ``fab_in_ready`` is low and ``ctl_stall`` is high, so
``ctl_stall`` can still be low in the first cycle of ``LINK_ERR``. Further
link words are dropped. With ``LINK_ERR`` set from cycle e, a frame of this
end whose first word is due by cycle e+7 (e+8 with ``S_tx`` at 0; see
*Credits and stall*) is still sent in full with its marker, and no later frame
starts. ``TX_IDLE`` and ``RX_IDLE`` may read either value until
initialization.

Credits and stall
-----------------

``ctl_credit_out`` is high for one cycle for each frame of the far end that
has landed: its marker has been checked, the run of ``pcs_rx_valid`` has ended
with it, and every one of its words is in a write buffer. If the marker is on
``pcs_rx_data`` in cycle t (taken on the edge that ends cycle t),
``ctl_credit_out`` is high in cycle t+6 exactly. The credit never waits for a
bank.

``ctl_credit_in`` is ignored until this end has sent a marker since its last
reset or initialization. After that, a credit pulse returns the credit of the
last frame sent. A credit pulse with no frame outstanding sets
``ERR_CAUSE.CREDIT`` and ``STATUS.LINK_ERR`` and is otherwise ignored. A
``CREDIT`` error by a pulse in cycle c sets ``LINK_ERR`` from cycle c+3. A
frame of the far end whose marker is on ``pcs_rx_data`` by cycle c still
lands, a framing error in a word up to cycle c is still recorded and counted,
and later words are dropped. ``ctl_credit_in`` is a pulse: a level held high
for several cycles counts as several credits.

A frame of this end starts when its emulation cycle has been sampled and
the credit of the previous frame has returned, so at most one frame in each
direction is unacknowledged. Its first word is on ``pcs_tx_data`` 13 cycles
after the last beat of that cycle has been taken, or 10 cycles after the
``ctl_credit_in`` pulse of the previous frame if that is later, and one
cycle more in either case with ``S_tx`` at 0.

``ctl_stall`` is high:

- while the core is in reset or initializing;
- while TX or RX is not running (enable clear, idle, or the scheduled map
  being built), and while the link has stopped on an error;
- from the cycle after beat 0 of an emulation cycle is taken until that
  cycle's frame has been sent, its credit has returned, and the far end's
  frame of the same cycle has been streamed out in full.

Otherwise it is low. ``ctl_stall`` rises in the cycle after beat 0 is taken,
and falls two cycles after the event that clears the last condition (the
``ctl_credit_in`` pulse, or the fabric taking the last beat of the
stream-out). When the scheduled map build is the last condition to clear,
with RX running, ``ctl_stall`` falls in the cycle in which ``fab_in_ready``
rises.

Credit watchdog
~~~~~~~~~~~~~~~

Revisions wd and p512 only. A far end that stops returning credits would
otherwise leave ``ctl_stall`` high for ever. While ``CREDIT_TIMEOUT`` holds a
non-zero value T, the block counts the core cycles that a frame of this end
waits for its credit, and stops the link with a link error when the wait
reaches T.

Let cycle m be the cycle in which the frame's marker is on ``pcs_tx_data``.
``STATUS.CREDIT_OUT`` is set from cycle m+1. The wait count is 0 in cycle
m+1 and rises by one in each later cycle while ``CREDIT_OUT`` stays set.

- A ``ctl_credit_in`` pulse in any cycle from m+1 to m+T-1 returns the credit
  in time, and the watchdog does not fire for this frame. (A pulse in cycle m
  is the previous frame's credit.)
- Otherwise the watchdog fires in cycle m+T, the firing cycle. From cycle
  m+T+2 on, ``ERR_CAUSE.CREDIT_TIMEOUT`` is set, ``ERR_COUNT`` has counted
  the error and ``STATUS.LINK_ERR`` is set. The link then stops as on a
  framing error: link words are dropped, ``fab_in_ready`` stays low and
  ``ctl_stall`` stays high until initialization. As after any link error,
  ``fab_in_ready`` falls one cycle after ``LINK_ERR`` is set, in cycle
  m+T+3.
- A ``ctl_credit_in`` pulse in the firing cycle or later does not undo the
  error. The first such pulse is taken as the credit of the waiting frame:
  ``CREDIT_OUT`` clears two cycles after it and no ``CREDIT`` cause is set.
  A further pulse is a ``CREDIT`` error, as for any credit with no frame
  outstanding.

After a firing in cycle m+T, a frame of the far end whose marker is on
``pcs_rx_data`` by cycle m+T-1 still lands, and a framing error is recorded
and counted only for a word up to cycle m+T-3. A framing error in the word
of cycle m+T-3 falls in the firing cycle, sets both causes and adds one to
``ERR_COUNT`` together with the watchdog error.

With T = 1 the watchdog fires in cycle m+1 for every frame, since no credit
can arrive in time. The count is held at 0 while ``CREDIT_TIMEOUT`` is 0,
while the link has stopped on an error, and during a core reset or
initialization, so the watchdog never fires then. A write of T to
``CREDIT_TIMEOUT`` in core cycle w restarts the count at 0 in cycle w+1, as
a marker in cycle m does in cycle m+1, and the watchdog then fires in cycle
w+T if ``CREDIT_OUT`` stays set. The largest value, 65,535, waits 65,535
cycles.

Registers
---------

Registers are 32 bits wide, at byte addresses. Accesses to addresses not
listed get ``PSLVERR`` and change nothing. Writes to read-only registers are
ignored and complete without error. Every access gets ``PSLVERR``, and
changes nothing, while the core is in reset or initializing; an access in
flight when that starts is ended the same way.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x444D58`` in bits 31 to 8; the revision in bits 7 to 0 (``0x01``
       in the base and the stepping, ``0x02`` in revision m1 and the
       derivatives with its function, ``0x03`` in revision wd, ``0x04`` in
       revision p512)
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``TX_EN``, bit 1 ``RX_EN``, bit 8 ``INIT`` (write 1 to
       initialize; reads 0). Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``TX_IDLE``, bit 1 ``RX_IDLE``, bit 2 ``INIT_BUSY`` (reads 0,
       since no access completes while it is set), bit 3 ``LINK_ERR``, bit
       4 ``MAP_BUSY``, bit 5 ``CREDIT_OUT`` (a frame of this end awaits its
       credit), bit 6 ``STALL`` (the level of ``ctl_stall``)
   * - 0x00C
     - ``TX_SLOTS``
     - RW
     - ``S_tx``, bits 8 to 0, 0 to 256; a write whose 32-bit data is
       above 256 stores 256. In p512, 0 to 128; a write whose 32-bit data
       is above 128 stores 128
   * - 0x010
     - ``RX_SLOTS``
     - RW
     - ``S_rx``, as ``TX_SLOTS``
   * - 0x014
     - ``ERR_CAUSE``
     - RO
     - sticky causes: bit 0 ``HEADER``, 1 ``BANK``, 2 ``MARKER``, 3
       ``SHORT``, 4 ``LONG``, 5 ``EARLY``, 6 ``OVERRUN``, 7 ``CREDIT``, 8
       ``FAB_LAST``, 9 ``CREDIT_TIMEOUT`` (revisions wd and p512; reads 0
       in the others), 10 ``INDEX`` (revision p512; reads 0 in the others)
   * - 0x018
     - ``ERR_COUNT``
     - RO
     - framing errors, and in revisions wd and p512 also credit watchdog
       errors, 16 bits, saturating; ``INIT`` clears it in the base and the
       stepping, not in the other revisions
   * - 0x01C
     - ``TX_FRAMES``
     - RO
     - markers sent, 32 bits, wrapping
   * - 0x020
     - ``RX_FRAMES``
     - RO
     - frames committed, 32 bits, wrapping
   * - 0x024
     - ``CREDIT_TIMEOUT``
     - RW
     - revisions wd and p512 only: bits 15 to 0, the credit watchdog's
       limit in core cycles, 0 (off) to 65,535 (see *Credit watchdog*).
       Other bits read 0 and are ignored on a write. In the other revisions
       the address is not listed and gets ``PSLVERR``
   * - 0x800 + 8e
     - TX slot table, entry e, bits 31 to 0
     - RW
     - see below
   * - 0x804 + 8e
     - TX slot table, entry e, bits 63 to 32
     - RW
     - see below
   * - 0x1000 + 8e
     - RX slot table, entry e, bits 31 to 0
     - RW
     - see below
   * - 0x1004 + 8e
     - RX slot table, entry e, bits 63 to 32
     - RW
     - see below

Entry e runs from 0 to 255, and from 0 to 127 in revision p512 (see *Slot
tables*).

Reset values are zero for ``CTRL``, ``TX_SLOTS``, ``RX_SLOTS``,
``CREDIT_TIMEOUT`` and the error and frame registers. The slot tables have no
reset.

``CREDIT_TIMEOUT`` can be written at any time that an access completes
without ``PSLVERR``, that is whenever the core is out of reset and not
initializing, whether the link runs or not. Like the other configuration
registers it lives in the core domain: the APB bridge holds the write data
stable while its request crosses to the core clock through the two-flop
synchronizer, and the core takes the data only after it has seen the
request (see the plan, *Clocking*).

A write of ``CTRL`` with ``INIT`` set completes without error, and
initialization starts once the core has seen the write's request fall (see
*Where requests meet*), which can be some core cycles before the APB master
samples ``PREADY``. The core then writes zeros to every row of the transmit
shadow and of both receive copies (128 cycles, 64 in p512), clears the
scheduled and spill maps, the change FIFOs, the write buffers and the
copy-select and pending bits, clears ``TX_EN``, ``RX_EN``, ``ERR_CAUSE``,
``ERR_COUNT`` (only in the base and the stepping), ``TX_FRAMES``,
``RX_FRAMES`` and the frame sequence numbers, and forgets any outstanding
credit. ``TX_SLOTS``, ``RX_SLOTS``, ``CREDIT_TIMEOUT`` and the slot tables
keep their values. The other bits of that write are ignored. Initialization
cuts a frame and a stream-out in flight: ``pcs_tx_valid`` and
``fab_out_valid`` fall, the latter possibly on a beat that the fabric has not
taken.
A core reset does the same initialization, and also clears ``TX_SLOTS``,
``RX_SLOTS`` and ``CREDIT_TIMEOUT``, and ``ERR_COUNT`` in every revision.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Revision
     - ``ID``
     - ``ERR_COUNT``
   * - base (1.02 GHz) and stepping (1.06 GHz)
     - ``0x444D5801``
     - cleared by a core reset and by ``INIT``
   * - m1 (1.06 GHz), and the fast grade, compact and low-power
       derivatives (1.20 GHz)
     - ``0x444D5802``
     - cleared by a core reset only; ``INIT`` leaves it, so that it counts
       every framing error since the core reset
   * - wd (1.20 GHz)
     - ``0x444D5803``
     - as m1, and it also counts credit watchdog errors. Register
       ``CREDIT_TIMEOUT`` and ``ERR_CAUSE.CREDIT_TIMEOUT`` exist in wd and
       p512 alone. With ``CREDIT_TIMEOUT`` at 0, wd behaves as the
       low-power derivative cycle for cycle, apart from the ``ID`` byte and
       the access to 0x024
   * - p512 (1.20 GHz)
     - ``0x444D5804``
     - as wd. ``INDEX`` errors are framing errors and are counted as such

The first framing error stops the link, and the parser reports no further
error until an initialization. In the base and the stepping, the restart
therefore clears the count, and ``ERR_COUNT`` can only read 0 or 1. For
example, after two framing errors, each followed by the restart sequence of
*Restart sequence*, ``ERR_COUNT`` reads 1 after the second error in the base
and the stepping, and 2 in revision m1.

Revision p512 has wd's function for words 0 to 511. It differs from wd in
these points, each given in its section:

- The emulation cycle has half the beats, in and out (*Fabric input*,
  *Fabric output*), and initialization takes half the cycles.
- The slot tables have half the entries, and ``TX_SLOTS`` and ``RX_SLOTS``
  half the range (*Registers*, *Slot tables*).
- The top bit of each row field of a slot entry is ignored (*Scheduled link
  word*).
- Overflow indices stay below 512 in both directions, and a received index
  of 512 or more is the framing error ``INDEX`` (*Overflow link word*,
  *Receive checks*).
- The revision byte of ``ID``.

The link format, the link rate, the fabric bus, the other registers, the
credits, the stall and the credit watchdog are as in wd.

Bits 7 to 0 of ``ID`` are metal-programmable: each bit is driven by one of a
tie-high and a tie-low cell that are both placed, so that a metal-only
revision can change the value.

Transmit and receive enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL`` write that leaves ``TX_EN`` or ``RX_EN`` at its value changes
nothing on that side.

Setting ``TX_EN`` makes TX leave idle: the block builds the scheduled map from
TX slot table entries 0 to ``S_tx``-1 (``MAP_BUSY`` is set meanwhile, for at
most ``S_tx`` + 8 core cycles from the cycle in which the core sets ``TX_EN``,
which is 264 cycles at most, or 136 in p512), then takes beats. Clearing
``TX_EN`` takes effect at a frame boundary: if beat 0 of a cycle has been
taken, TX goes idle after that cycle's marker has been sent, otherwise at
once. ``TX_IDLE`` is set from then on, and ``fab_in_ready`` stays low until TX
runs again and the map has been rebuilt. Setting ``TX_EN`` again before
``TX_IDLE`` is set cancels the stop, and TX goes on taking beats with the
map that it has.

Setting ``RX_EN`` makes RX leave idle; it lands frames that start after
``pcs_rx_valid`` has been low for a cycle. Clearing ``RX_EN`` takes effect
once no frame is being received; ``RX_IDLE`` is then set. A landed frame may
still wait for its commit then, because the commit waits for this end's own
emulation cycle, which a stopped TX never takes. It is committed and
streamed out once TX runs again. A frame that is being streamed out is
streamed out in full. In a schedule change the two ends can therefore stop
one frame apart, and each direction still changes between two of its own
frames.

Slot tables
~~~~~~~~~~~

Each table entry is 64 bits, reached as two 32-bit words. A write to the low
word is held in a staging register of that table; a write to the high word
writes the high word together with the staged low word into the entry. Write
the low word first, then the high word of the same entry. A read of either
word reads the entry.

A table and its ``*_SLOTS`` register accept accesses only while that side
is idle (``TX_IDLE`` or ``RX_IDLE`` set); any access at another time gets
``PSLVERR`` and changes nothing.

In revision p512 each table has 128 entries. The addresses of entries 128
to 255 (0xC00 to 0xFFC in the TX table, 0x1400 to 0x17FC in the RX table)
are not listed, so an access to one of them gets ``PSLVERR``, whether the
side is idle or not, and changes nothing, the staging register included.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB access to a slot table against the table's use by the link
     - Cannot meet: the table is reachable only while its side is idle;
       otherwise ``PSLVERR``
   * - ``TX_EN`` cleared in mid-frame, then a table write
     - The write gets ``PSLVERR`` until ``TX_IDLE`` is set, which happens
       after the marker of the frame in flight; the far end receives the
       whole frame
   * - A drain write and a stream-out read of the same row of one receive
       macro in one cycle
     - The stream-out discards that read and reads the row again in the
       next cycle; the beat carries the committed values
   * - ``ctl_credit_in`` in the same cycle as a core reset or ``INIT``
     - Reset and initialization win; the credit is forgotten
   * - ``ctl_credit_in`` in the cycle the marker leaves
     - The credit is for the previous frame, which cannot be outstanding
       then, so it is a ``CREDIT`` error. For the first marker after a reset
       or initialization the pulse is ignored, as every pulse before it
   * - Core reset during an APB access
     - The access ends with ``PSLVERR``; the core starts no access until the
       APB side has lowered its request
   * - APB reset during an access
     - The access is lost on the APB side. Its request stays high until the
       core has answered it, exactly once, and its answer is discarded. A
       new access waits (``PREADY`` low) until the core's acknowledge has
       fallen, at any ratio of the two clocks and with the core clock held
   * - Write of ``CTRL.INIT``
     - The write completes without error; initialization starts after the
       core has seen the request fall
   * - Two slot table writes from the APB in a row
     - Served in order; APB carries one access at a time

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The whole core domain is cleared and initialized as by ``INIT``, and
       ``TX_SLOTS`` and ``RX_SLOTS`` are cleared. ``ctl_stall`` is high and
       ``fab_in_ready``, ``fab_out_valid``, ``pcs_tx_valid`` and
       ``ctl_credit_out`` are low from the reset until the link runs again.
       The APB side answers every access with ``PSLVERR`` until
       initialization ends.
   * - ``apb_presetn`` alone
     - Only the APB bridge's response is reset. The core keeps running,
       and its registers keep their values. An access in flight is lost on
       the APB side; a write in flight lands at most once. The first access
       after the reset completes once the core has finished the lost one.

Restart sequence
~~~~~~~~~~~~~~~~

After a core reset at either end, or after a framing error, the two ends are
out of step and are restarted together:

1. Keep the emulation clock controller stopped (both ends hold
   ``ctl_stall`` high).
2. At each end, write ``CTRL`` with ``INIT`` set and wait until an access
   completes without ``PSLVERR``.
3. Load the slot tables and ``*_SLOTS`` if they changed (every table after a
   core reset).
4. Wait until no link word or credit sent before the initializations can
   still be in flight. Both sequence numbers restart at zero, so the block
   cannot tell an old frame 0 or an old credit from a new one.
5. Set ``RX_EN`` at both ends, then ``TX_EN`` at both ends.
6. Both fabrics then send the same emulation cycle from beat 0. When the
   reset came, one partition may have been a cycle ahead of the other, which
   the block cannot detect, so the emulation controller chooses the cycle.
   Both ends start from zero images, so the first frame carries every word
   that is not zero.

Schedule change
~~~~~~~~~~~~~~~

1. Clear ``TX_EN`` at both ends, and wait until both show ``TX_IDLE`` and
   neither shows ``CREDIT_OUT``.
2. Clear ``RX_EN`` at both ends, and wait until both show ``RX_IDLE``.
3. Write the new TX table and ``TX_SLOTS`` at one end and the same values
   into the RX table and ``RX_SLOTS`` at the other, in both directions.
4. Set ``RX_EN`` at both ends, then ``TX_EN`` at both ends.
