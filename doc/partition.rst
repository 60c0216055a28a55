Port partition microarchitecture
================================

The port partition ``pob_port`` joins one device port, running on
``port_clk``, to the top, running on ``core_clk``. Writes from the device
cross into the core clock through the inbound dual-clock FIFO, are
assembled into lines, mapped to a destination and passed through the order
tracker, which sends data at once and holds flag writes in the tag table
until their fence is answered. Lines from the top cross the other way
through the outbound FIFO to the device. The pins and their handshakes are
given in the interface manual, section Partition pins. This section gives
the units, what each pipeline stage does in each cycle, and the rules that
a model of the partition must follow.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``pob_port_ingress``
     - port
     - takes beats from ``dev_in_`` and writes them into the inbound FIFO
   * - ``pob_async_fifo`` (inbound, outbound)
     - both
     - dual-clock FIFO of ``FIFO_DEPTH`` beats with its own reset handshake
   * - ``pob_port_tx``
     - core
     - reads the inbound FIFO, assembles lines in four line slots, requests
       the top and sends half-lines
   * - ``pob_window_map``
     - core
     - eight windows, compared on the header of each complete line
   * - ``pob_order_track``
     - core
     - ordering state of the eight destinations, answer compare, fence
       tokens and token credits, the token half of the flag lane
   * - ``pob_tag_table``
     - core
     - 32 entries holding the address and beat of each waiting flag, their
       next pointers and the free vector, the flag half of the flag lane
   * - ``pob_port_rx``
     - core
     - takes half-lines from the top into two line buffers and writes them
       beat by beat into the outbound FIFO
   * - ``pob_port_egress``
     - port
     - reads the outbound FIFO and drives ``dev_out_``
   * - ``pob_port_cfg``
     - core
     - register bus, windows, counters and status

Both clocks enter through ``pob_clock_mux``, which selects ``scan_clk``
under ``test_mode``. ``core_rst_n`` passes through a ``pob_reset_sync`` on
the core clock although the top has already synchronized it, and
``port_rst_n`` through one on the port clock. Every other register resets
synchronously from these two, except the input registers described under
Pin registers. Neither reset reaches the other clock domain directly. Each
FIFO learns of the other side's reset only through the handshake described
under Dual-clock FIFOs. Wide groups that load under an
enable (FIFO entries, line slots, line buffers, tag-table entries and
window registers) are clocked through ``pob_clock_gate`` with ``scan_en``
on its test input, and hold no reset except the window registers, which
read zero after a core reset. ``scan_out`` is tied low until scan
insertion.

Pin registers
-------------

Every pin is driven by a register or goes straight into one, with one
exception. ``dev_out_ready`` enables the load of the ``dev_out_`` output
registers through one gate, because a valid that must be held until taken
cannot be advanced in the cycle after a transfer without seeing the ready
of that transfer. The path has the 450 ps device budget outside and about
500 ps inside.

The input registers load their pins in every cycle and have neither a
reset nor an enable, so the net of every input pin reaches only the D pins
of flops in the synthesized netlist. A reset in front of such a register
would put a gate between the pin and the flop. A valid must still read low
in reset and in the first cycle after it, as a cleared register would, so
it is qualified at the register's output, either by state that the reset
has cleared or by the core reset delayed one cycle in a register of its
own. Each input is used in the same cycle as with a cleared register, and
the cycle timing of every path below is unchanged.

.. list-table::
   :header-rows: 1

   * - pin
     - unit
     - qualified at the register output by
   * - ``dev_in_valid``
     - ``pob_port_ingress``
     - the register of ``dev_in_ready``, which the reset clears
   * - ``tx_grant``
     - ``pob_port_tx``
     - the count of queued slots, which the reset clears
   * - ``tok_valid``
     - ``pob_order_track``
     - the fence state, because the reset leaves no fence in flight
   * - ``tx_flag_credit``
     - ``pob_order_track``
     - the delayed core reset
   * - ``rx_valid``
     - ``pob_port_rx``
     - the delayed core reset
   * - ``cfg_valid``
     - ``pob_port_cfg``
     - the delayed core reset
   * - ``dev_in_first``, ``dev_in_header``, ``dev_in_data``, ``tok_tag``,
       ``rx_first``, ``rx_header``, ``rx_data``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``
     - ``pob_port_ingress``, ``pob_order_track``, ``pob_port_rx``,
       ``pob_port_cfg``
     - nothing, because they are read only with their valid

Header bits that the partition does not use (``dev_in_header`` bits 63:51
and ``rx_header`` bits 63:54) have no load. Clock, reset and test pins are
outside the rule. The clocks enter ``pob_clock_mux``, the two resets drive
the asynchronous clears of their ``pob_reset_sync``, and ``scan_en`` and
``test_mode`` reach the clock gates, the clock multiplexers and the reset
synchronizers.

Inbound path
------------

The device's pins are registered in every cycle, together with the ready
that the partition drove in that cycle, so a transfer is known one cycle
after it happens. In the next cycle the beat is written into the inbound
FIFO unless it is a fragment: a beat with ``first`` low while no write is
open is dropped. A write is open from its first beat until the number of
beats that its header gives (one for a flag) has been taken.
``dev_in_ready`` is a register. It is set only while the port side of the
inbound FIFO is running and the FIFO, counted against the read pointer as
last seen through the synchronizer, has room for the beat in the input
register, a beat that may be taken in the current cycle and one more.

Line assembly, map and decision
-------------------------------

The transmit unit owns four line slots. Each holds a header and four beats
and is free, filling, busy with a line in M1, M2, D or Q, queued (waiting
for its grant) or sending. Beats are popped into the fill slot. When a line
completes, the lowest free slot other than the one just filled becomes the
fill slot, and if none is free the fill slot moves to the first slot that
becomes free. Lines move through the stages below, one stage a cycle
unless stalled.

.. list-table::
   :header-rows: 1

   * - stage
     - action in the cycle
   * - P (pop)
     - If the inbound FIFO is not empty, its core side is running and the
       fill slot is free or filling, one beat is popped and written into
       the fill slot at the end of the cycle. A beat that would complete a
       line is popped only while no line is in M1, M2 or D. A first beat
       writes the header, writes the beat into position 0 and zeros into
       positions 1 to 3, and opens the line. A beat with ``first`` low continues the
       open line or, with no line open, is popped and dropped. A first
       beat while a line is open abandons the open line and starts the new
       one in the same slot. The pop of the last beat completes the line.
   * - M1 (compare)
     - The cycle after the last pop. The window map compares address bits
       47:12 of the header with every window and registers the eight
       results together with a copy of the eight window destinations.
   * - M2 (select)
     - The lowest-numbered window that hits is selected, and the hit and
       its destination are registered.
   * - D (decide)
     - The order tracker takes the line (see Decision). A data write or a
       flag released at once has its epoch and destination written into
       the slot's header, and the slot becomes queued. A held flag is
       copied into a tag-table entry and the slot becomes free. A miss is
       counted in ``MISS_COUNT`` and the slot becomes free. D stalls only
       for a held flag when no tag-table entry is free.
   * - Q (queue)
     - The decision is registered at the end of D. In Q the destination
       and epoch are written into the slot, and a queued line joins the
       grant order behind the lines queued before it. A slot that D freed
       becomes free at the end of Q.

Pops of the next line go on while a line is in M1, M2 or D, so a port
that sends four-beat writes keeps one line in the fill slot and the one
before it in the pipeline. Because the beat that completes a line waits for
an empty pipeline, at most one line is in M1, M2 or D, and two decisions
are at least four cycles apart. The address register of the window map is
loaded with every first beat, which can be popped in the M1 cycle of the
line before. M1 reads the register before that load takes effect.

A line that has entered M1 always reaches D two cycles later. Because the
destinations are copied in M1, a register write that lands between M1 and
M2 cannot give a line the compare of the old windows and the destination
of the new ones. If the core side of the inbound FIFO stops (see
Dual-clock FIFOs) while a line is open, the open line is abandoned. A complete line is kept and decided, because
its last beat has left the FIFO.

Ordering state and tag table
----------------------------

The order tracker keeps the following for each destination d.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``epoch[d]``
     - 1
     - epoch carried by the writes counted now
   * - ``count[d]``
     - 10
     - writes counted in the current epoch, modulo 1,024
   * - ``written[d]``
     - 1
     - a write has been counted in the current epoch
   * - ``fence[d]``
     - 2
     - idle, pending (the head flag waits for its token to leave) or
       flight (its token has left and the answer has not returned)
   * - ``head[d]``, ``tail[d]``
     - 5 each
     - first and last waiting flag, valid while ``fence[d]`` is not idle

The list of d is empty exactly when ``fence[d]`` is idle. The tag table
keeps the following for each tag t.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - entry store
     - 48 + 128
     - address bits 47:0 and beat 0 of the flag
   * - ``free[t]``
     - 1
     - the entry is unused. The lowest tag that was free in the previous
       cycle is allocated, which is exact because two decisions are at
       least four cycles apart.
   * - ``next[t]``
     - 5
     - the tag after t in its destination's list
   * - in use
     - 6
     - number of entries not free, shown in ``PORT_STATUS``

A held entry keeps neither its destination nor its epoch, because the
destination is the list that holds it and the epoch is taken when it is
released. Every flag leaves with beats-minus-one bits 49:48 of its header
at zero, so that the receiving bridge sends exactly one beat.

Order of events in a cycle
--------------------------

Three kinds of event change the ordering state: a token leaving (stage K),
an answer (stage A1) and a decision (stage D). All three can happen in one
cycle. They take effect in the order K, A1, D, and each sees the state left
by the ones before it. K and A1 never concern the same destination, because
K needs a pending fence and A1 a fence in flight. At most one decision and
one answer enter a cycle, so a destination gains at most two counted
writes a cycle.

Token (K). A token may leave in a cycle in which the partition holds a
token credit, some destination is pending and no released flag is in stage
A2. The first pending destination s at or after a turn pointer, counting
upwards and round from 7 to 0, is chosen, and the pointer moves to s + 1.
The token register is
loaded with destination s, tag ``head[s]``, ``epoch[s]`` and ``count[s]``
as they stand at the start of the cycle, and ``tx_flag_token_valid`` is
high in the next cycle. Then ``epoch[s]`` flips, ``count[s]`` and
``written[s]`` clear, ``fence[s]`` becomes flight and one credit is used.
Writes counted between the decision that made the fence pending and the
token leaving are therefore included in its count. A pending destination
waits at most eight token slots, because each other destination can take
at most one token before the pointer reaches it. The cycle model of the
tag-table pipeline showed that the lowest-first choice first planned here
gives no such bound: a low destination whose answers return within one
token slot can be chosen again and again while a higher one waits. The
same model confirmed that the token slot must be closed while a released
flag is in A2.

Answer (A1). The answer's tag is compared with ``head[d]`` of every
destination whose fence is in flight. An answer that matches none is
dropped. On a match for d, entry ``head[d]`` is set free, the released
flag is counted (``count[d]`` increases by one and ``written[d]`` is set),
and its header epoch is ``epoch[d]``. If ``head[d]`` equals ``tail[d]`` the
list becomes empty and ``fence[d]`` becomes idle. Otherwise ``head[d]``
becomes ``next[head[d]]`` and ``fence[d]`` becomes pending, so the next
flag's token, sent in a later cycle, counts the released flag.

Decision (D). For a line that hit window destination d:

* A data write is counted (``count[d]`` increases by one and
  ``written[d]`` is set) and carries ``epoch[d]``. Its slot is queued.
* A flag is released at once if ``written[d]`` is clear and ``fence[d]``
  is idle. It is then counted like a data write and its slot is queued.
* Any other flag is held. It takes the lowest free tag n, its address and
  beat are written into entry n at the end of the cycle, and it is
  appended to the list of d. If the list is empty, ``head[d]`` and
  ``tail[d]`` become n and ``fence[d]`` becomes pending. Otherwise
  ``next[tail[d]]`` and ``tail[d]`` become n. A held flag is not counted.

A hit is counted in ``WRITE_COUNT`` and a miss in ``MISS_COUNT`` in the
cycle after its decision is taken.

Bypasses and stalls
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - answer and decision for the same destination in one cycle
     - the decision sees the state after the answer. A new flag is held,
       because the released flag has set ``written[d]``. If the answer
       emptied the list, the new flag becomes head and tail and the
       destination becomes pending, so its token counts the released
       flag. Otherwise it is appended behind the new head. A data write
       is counted after the released flag in the same epoch.
   * - answer releasing the tail while a new flag is appended
     - covered by the case above. The list is empty after the answer, so
       no next pointer is written into the freed entry.
   * - token and decision for the same destination in one cycle
     - the decision sees the flipped epoch, a zero count and the fence in
       flight. A data write is counted in the new epoch with count one. A
       flag is held and appended.
   * - entry freed in A1, wanted by a stalled held flag
     - the entry is free from A2 and can be allocated from A3, after A2
       has read it. D stalls through A2.
   * - held flag with no free entry
     - D stalls and the state is reread in every stalled cycle. P can pop
       the beats of the next line except its last, so the port stalls once
       the fill slot holds them and the inbound FIFO is full.
   * - no free or filling fill slot
     - P stalls until a slot has been sent or freed by D.
   * - released flag in A2
     - no token leaves in that cycle, so a token never meets a flag on the
       flag lane.
   * - no token credit
     - pending destinations wait. Answers, decisions and flags go on.

Answer to flag timing
---------------------

The answer path has no stall, so its latency is fixed.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - A0
     - ``tok_valid`` and ``tok_tag`` at the pins, loaded into the input
       register at the end of the cycle
   * - A1
     - tag compare, release, entry clear and the ordering update as
       above. The release register is loaded with the tag, destination
       and epoch.
   * - A2
     - the entry store is read at the released tag and the flag's header
       is formed from the stored address, the flag bit, the destination
       and the epoch. The ``tx_flag_`` registers are loaded.
   * - A3
     - ``tx_flag_valid`` is high at the pins for one cycle

``tx_flag_valid`` is therefore high exactly three cycles after the
``tok_valid`` that released it. A flag released at once never uses the
flag lane. It is sent as a line on ``tx_``, with its beat in half-line 0.

Transmit path
-------------

``tx_req`` and ``tx_req_dest`` are registers that show the oldest queued
slot that has not been granted. With a grant at the pins in cycle g, the
grant register is high in g+1, the slot is marked sending and half-line 0
and the header are loaded into the output registers, which drive them in
g+2. Half-line 1 is loaded in g+2 and driven in g+3, and the slot is free
from g+3. ``tx_req`` leaves the granted slot in g+2, so in g+3 it shows
only whether another line is ready. ``tx_valid``, ``tx_header`` and
``tx_data`` are zero in every other cycle. A grant that finds no queued
slot is ignored.

A four-beat line holds its slot for 13 cycles from its first pop: four
pops, M1, M2, D and Q, one cycle to load ``tx_req``, one in which the top
registers its grant, and cycles g to g+2. A grant that waits for the top's
SRAM phase adds one cycle. Four slots therefore carry a line at least every
3.5 core cycles, faster than the one line every 4.25 core cycles that a
port delivers at one beat a port clock. Three slots would carry one line
every 4.33 to 4.67 cycles, and the inbound FIFO would then fill and drop
``dev_in_ready``.

Token credits are counted in a three-bit counter that is zero after a core
reset. A ``tx_flag_credit`` pulse is registered and adds one in the next
cycle.

Receive path
------------

``rx_`` pins are registered, and the two half-lines of a line are written
into one of two line buffers, which are filled alternately. The buffers
drain in the order in which they were filled. A line starts into the
outbound FIFO only while the core side of that FIFO is running, and is
written one beat a cycle while the FIFO has room, with ``first`` on beat 0
and the header (bits 53:0) in every entry. The number of beats is one for a
flag and the header's beat count otherwise. In the 1.0625 GHz grade a line
starts once both half-lines are in the buffer. The 1.125 GHz grade's design
files set ``POB_RX_SHORT_LOOP``, with which a line starts as soon as its
half-line 0 is in the buffer, because half-line 1 follows a cycle later and
beat 2 is read a cycle after that. The buffer is freed after its last beat
has been written. If the FIFO stops in the middle of a line, the line is
started again from beat 0 once the FIFO runs again, because the port side
drops the fragment. Lines for a port in reset thus wait in the line
buffers, and the top keeps the rest in its receive queue.

Each credit is a one-cycle pulse of ``rx_credit``, and the top counts each
cycle that ``rx_credit`` is high. In the 1.0625 GHz grade the partition
counts what it owes (two after a core reset, one for each freed buffer) and
pays one a pulse, never in two consecutive cycles. With the short loop a
freed buffer is paid in the next cycle and the two credits of a core reset
in the first cycles in which no buffer is paid, so pulses can come in
consecutive cycles.

With half-line 0 at the ``rx_`` pins in cycle r and the FIFO never full,
the short loop registers the line in r+1, writes it to the FIFO from r+2
(beat 0) to r+5 (beat 3) and has its credit pulse at the pins in r+6. With
the top's three cycles from a read to the pins and one to count the pulse,
the next line for the same buffer can be read ten cycles after the last,
so a partition takes at most two lines in ten cycles; the 1.0625 GHz
grade's loop takes twelve.

Outbound path
-------------

The egress unit pops the outbound FIFO into the ``dev_out_`` registers
whenever they are empty or their beat is being taken, and counts the beats
of the write in progress from its header. A beat with ``first`` low while
no write is in progress is dropped. If the port side of the outbound FIFO
stops while beats of a write remain, the beat in the output registers is
held until taken and every remaining beat is then offered with
``dev_out_abort`` high, zero data and zero header, each held until taken.
A port reset clears the egress unit and drops ``dev_out_valid`` at once.

Register bus
------------

``cfg_`` pins are registered in cycle v+1 after ``cfg_valid`` in cycle v.
The address is decoded and the read data registered, and ``cfg_ready`` is
high in cycle v+2 with ``cfg_rdata``. A register write is loaded at the end
of cycle v+2. Because stage M1 reads the windows one cycle after the last
pop, every write whose last beat is taken in or after the cycle in
which ``cfg_ready`` is high uses the new windows, and every earlier write
uses the old ones.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - register
   * - 8w + 0 to 8w + 4, w = 0 to 7
     - ``WIN_BASE_LO``, ``WIN_BASE_HI``, ``WIN_LIMIT_LO``,
       ``WIN_LIMIT_HI``, ``WIN_CTRL`` of window w
   * - 0x40
     - ``MISS_COUNT``
   * - 0x41
     - ``PORT_STATUS``
   * - 0x42
     - ``WRITE_COUNT``

Every other address reads zero and ignores writes. In ``PORT_STATUS`` the
port side is shown active while both FIFOs run on the core side, and the
fence bit of a destination is set while its fence is pending or in flight.

Dual-clock FIFOs
----------------

Each FIFO holds ``FIFO_DEPTH`` entries of one beat, the header and a
first-beat mark. Only the header bits that the partition uses are stored:
bits 50:0 inbound (bits 63:51 from the device are ignored) and bits 53:0
outbound (``dev_out_header`` drives zeros above). An inbound entry is
therefore 180 bits and an outbound one 183. Entries are written in the
write clock through one clock gate each and read through a multiplexer in
the read clock.

Pointers count modulo 2 x ``FIFO_DEPTH`` and cross in a code that changes
exactly one bit on every step, the wrap included. For depth 8 this is the
4-bit reflected Gray code. For depths 9 and 10 it is the Gray code of the
count plus 16 minus the depth, the middle section of the 5-bit reflected
Gray code, whose first and last codes differ only in the top bit. The read
side declares the FIFO empty when its own code equals the synchronized
write code. The write side converts the synchronized read code to binary
in a register and computes the fill from it. A simulation assertion checks
that every pointer step changes one bit.

Reset handshake
~~~~~~~~~~~~~~~

Either reset clears a FIFO whole. Each side of a FIFO has a four-state
machine whose state is sent to the other side through a two-stage
``pob_sync``. The state advances forward around the cycle below, except
that a request in ready steps back to clear. The codes are chosen so that
each step changes one bit, so the other side never reads a state that was
not held. A side's own request is the reset
of its own domain. The other domain's reset reaches it only as the other
side's state.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - meaning
     - leaves for
     - when
   * - run
     - 00
     - transfers allowed while the side's own request is low
     - halt
     - own request, or other side in halt or clear
   * - halt
     - 01
     - no transfers, own pointer kept
     - clear
     - other side in halt or clear
   * - clear
     - 11
     - own pointer set to the zero code on the edge that enters clear
       and held there
     - ready
     - own request ended and other side in clear or ready
   * - ready
     - 10
     - no transfers, pointer held at the zero code
     - clear
     - own request
   * -
     -
     -
     - run
     - no own request and other side not in clear

A side clears its pointer only once it is stopped and has seen the other
side stopped, and the other side no longer reads that pointer. A side runs
again only after it has seen the other side's clear. The pointer and the
state change on the same edge and cross through synchronizers of the same
length, so a bit that resolves late can show the clear state at most one
cycle before the cleared pointer. The receiving side then needs two more
edges (to ready and to run) before it reads the pointer, which covers that
cycle. The state register has no direct reset, because a
forced value could change two bits of the code while the other side reads
it. A request moves it forward instead, and an unknown value goes to halt.
A request of one cycle is enough to carry both sides through the whole
sequence. ``dev_in_ready`` and every transfer of a side require the run
state, so no transfer happens from either side until both have cleared and
both requests have ended.

Because the state and pointer registers have no reset, a side can start in
any state with any pointer, for example in clear or ready with a pointer
that was never cleared. The pointer is therefore held at the zero code in
ready as well as in clear, and a request in ready returns the side to
clear. Every request then takes its side through clear before run, from
whatever state the side started in, and a side reaches run only from
ready. A side in ready that sees a new request of its own goes back to
clear even when the other side has already left ready for run. That side
then sees clear, halts and clears again, so the whole sequence repeats
and the FIFO is still cleared whole.

Each crossing of the synchronizer takes at most three edges of the
receiving clock, and the receiving machine moves at the next edge, so one
side reacts to the other within four of its own cycles. From the first
cycle of a request on side X, with side Y running:

.. list-table::
   :header-rows: 1

   * - step
     - worst case
   * - X enters halt
     - 1 cycle of X
   * - Y enters halt, then clear in its next cycle
     - 4 + 1 cycles of Y
   * - X enters clear
     - 4 cycles of X after Y's halt
   * - X enters ready after its request ends
     - 1 cycle of X, once Y's clear has been seen
   * - Y enters ready and then run
     - 4 cycles of Y after X's clear, then 4 after X's ready
   * - X enters run
     - 4 cycles of X after Y's ready

Both sides are clear within 5 cycles of each clock (about 10 ns) of the
request reaching the partition, and both run within 9 cycles of each clock
after the last request ends, with ``dev_in_ready`` one port cycle later.
The minimum reset lengths of the interface manual (32 ``port_clk`` and 32
``core_clk`` cycles for a port reset, 64 ``core_clk`` cycles for the core
reset) cover this with room to spare: a port reset needs 3 cycles of each
clock for its synchronizer and 5 of each for the clear, and a core reset
adds the top's synchronizer and two distribution stages. The sequence also
completes after a shorter request, with ``dev_in_ready`` low throughout.

On a core reset alone the port side of the outbound FIFO stops, which
starts the abort of a write in progress at ``dev_out_``. On a port reset
alone the core side of the inbound FIFO stops, which abandons an open line
in the transmit unit, and the receive unit keeps its lines.
