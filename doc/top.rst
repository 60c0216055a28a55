Top-level microarchitecture
===========================

``pob_top`` joins the eight port partitions to the socket link. It grants
the partitions' lines into eight transmit destination queues, sends them on
the link under the peer's credits, writes the peer's lines into eight
receive destination queues and delivers them to the partitions. The fence
unit counts the received writes, answers the peer's fence tokens and
returns the peer's answers to the partitions. The register port reaches the
top's own registers and, over the ``cfg_`` bus, those of the partitions.
Everything in the top runs on ``core_clk`` except the front end of the
register port, which runs on ``reg_clk``.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_link_rx``
     - ``pob_link_rx``
     - input registers of the four link lanes, at the pins
   * - ``u_link_tx``
     - ``pob_link_tx``
     - output registers of the four link lanes, at the pins
   * - ``u_tx_queue``
     - ``pob_tx_queue``
     - grants, flag staging, transmit SRAMs, link credits and link schedule
   * - ``u_rx_queue``
     - ``pob_rx_queue``
     - receive SRAM writes, delivery to the partitions, credit return
   * - ``u_fence_unit``
     - ``pob_fence_unit``
     - write counters, held tokens, answers, control lane, start exchange,
       token buffers, returned answers
   * - ``u_csr``
     - ``pob_csr``
     - register port, top registers, partition register bus
   * - ``u_port0`` to ``u_port7``
     - ``pob_port``
     - port partitions

Each queue holds its SRAMs as ``u_data0`` to ``u_data3`` (``pob_sram_256x128``)
and ``u_header`` (``pob_sram_256x64``), and each wrapper holds its macro as
``u_macro``. The ten macros are therefore ``u_tx_queue/u_data0/u_macro`` to
``u_rx_queue/u_header/u_macro``.

Clocks and resets
-----------------

``core_clk`` and ``reg_clk`` enter the top's registers through
``pob_clock_mux`` (``u_core_clock_mux`` and ``u_reg_clock_mux``), which
selects ``scan_clk`` while ``test_mode`` is high. The partitions receive
``core_clk``, their port clocks and ``scan_clk`` straight from the pins and
select their own clocks.

``core_rst_n`` passes through one ``pob_reset_sync`` on ``core_clk`` and
then two register stages. The first stage is shared, and the second has one
register for each partition's ``core_rst_n`` pin and one for the top's own
logic, so the top and the partition pins leave reset in the same cycle. The
distribution registers are scan flops, so the top holds its own reset
inactive under ``test_mode`` after the last stage, and each partition does
the same in its own reset synchronizer. A partition leaves reset three
cycles after its pin. The top therefore pays the first token credits only
when its start is due, 256 cycles after release, and the register port
starts an access no earlier than eight cycles after release. ``reg_rst_n``
passes through a ``pob_reset_sync`` on ``reg_clk``, and ``core_rst_n``
through a second one there (``u_reg_core_reset_sync``) for the register
port front end.

Every register of the top resets synchronously. Data registers that a valid
bit qualifies have no reset.

SRAMs
-----

Each SRAM wrapper registers the chip enable, write enable, address and
write data beside the macro pins and registers the read data as it leaves
the macro, before any logic. A request presented to a wrapper in cycle t
reaches the macro pins in cycle t+1, and read data leave the wrapper in
cycle t+3. Write data can be loaded ahead of the request and are then held
until it comes. The write data and read data registers are clocked through
``pob_clock_gate``.

Each direction holds 256 lines, one line per address. The address of a line
is its destination times 32 plus its slot, so each destination queue is a
ring of 32 lines. Half-line 0 is stored in macros 0 (bits 127:0) and 1
(bits 255:128), half-line 1 in macros 2 and 3, and the header in the header
macro.

Every macro alternates between a write cycle and a read cycle. The phases
count from the end of the core reset and are seen at the macro pins:

.. list-table::
   :header-rows: 1

   * - phase at the macro pins
     - macros 0 and 1, header macro
     - macros 2 and 3
   * - A
     - write half-line 0 and header
     - read half-line 1
   * - B
     - read half-line 0 and header
     - write half-line 1

A line is written in a phase A cycle and the phase B cycle after it, and
read in a phase B cycle and the phase A cycle after it. Each queue keeps
its own phase register. A line becomes readable after its half-line 1
request, and the first read that can follow it reads the new contents of
both halves.

Transmit queue
--------------

Arbitration
~~~~~~~~~~~

The top decides grants in every second cycle, the one that puts half-line
0 at the macro pins in phase A. A partition is eligible when all of the
following hold:

* ``tx_req`` is high,
* it was not granted at the previous decision,
* the destination queue named by ``tx_req_dest`` holds fewer than 24
  reserved lines,
* no released flag is waiting in the flag staging buffer, and no answer has
  been delivered to any partition in this cycle or the three before it.

One eligible partition is granted, in round-robin order from the partition
after the last one granted. The decision reads ``tx_req`` and
``tx_req_dest`` straight from the partition pins, because ``tx_req`` shows
the next line three cycles after the grant and the next decision for that
partition comes four cycles after the last. A partition is therefore
granted at most once every four cycles, and the top grants at most once
every two.

.. list-table::
   :header-rows: 1

   * - cycle
     - partition pins
     - top
   * - g-1
     - ``tx_req`` high
     - decision
   * - g
     - ``tx_grant`` high
     - reserved count of the destination raised
   * - g+2
     - half-line 0 and header on ``tx_``
     - the eight buses ORed, source port put into header bits 53:51, slot
       taken, macro pin registers loaded
   * - g+3
     - half-line 1
     - half-line 0 and header written (phase A), half-line 1 loaded
   * - g+4
     -
     - half-line 1 written (phase B)

Flags
~~~~~

A flag released by an answer arrives on ``tx_flag_`` three cycles after the
answer reached its partition. The eight flag lanes are selected by their
valid bits, the source port is put into the header and the flag enters a
staging buffer of two entries. The head entry feeds the write path, and the
second moves up when the head is written. A staged flag is written as a
whole line, its beat in bits 127:0 of half-line 0 and zeros elsewhere, in
the next phase A write cycle that no grant has taken. Grants are withheld
from the cycle in which an answer is delivered until the flag has been
written, so a flag that arrives three cycles after its answer waits at most
one cycle for a free write cycle. Flags use the whole destination queue. A
partition has at most one flag for each destination that has not yet left
the bridge, so the eight lines that data leaves free are enough.

Queue accounting
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - count, per destination
     - raised by
     - lowered by
   * - reserved lines (0 to 32)
     - a grant for the destination, a flag written
     - a line scheduled on the link
   * - ready lines
     - a half-line 1 write request
     - a line scheduled on the link
   * - link credits (32 after reset)
     - a credit message from the peer, after its start
     - a line scheduled on the link
   * - write slot, read slot (modulo 32)
     - a half-line 0 write, a line scheduled
     -

A grant is counted in the cycle after its decision, ahead of the next
decision, so lines granted but not yet written keep their room.

Link schedule
~~~~~~~~~~~~~

In each cycle that presents a phase B read, the queue picks in round-robin
order a destination with a ready line and a link credit, provided the link
is up and free of error. Half-line 0 and the header are read first and
half-line 1 in the next cycle. Both leave the wrappers three cycles after
their requests and are loaded into the ``pob_link_tx`` registers, so a write
reaches the ``link_tx_`` pins as header and half-line 0 in one cycle and
half-line 1 in the next, at most one write every two cycles. The path from
the read data registers of the macros to the link registers crosses the
column from south to north.

Receive queue
-------------

Write pipeline
~~~~~~~~~~~~~~

A line is accepted at the link registers when ``hdr_valid`` and
``data_valid`` are high together, the peer's start has been received and
no link error is set. The next cycle of the data lane is its half-line 1.
The edges are counted after the one that captures a beat at the pins:

.. list-table::
   :header-rows: 1

   * - edge
     - half-line 0
   * - 0
     - captured in ``pob_link_rx``
   * - 1
     - spine registers loaded with the half-line, the header and the line
       address, the slot of the destination in header bits 56:54 taken
   * - 2
     - macro pin registers loaded with the data, and with the write request
       if the next cycle is phase A
   * - 3
     - written in phase A, or the write request loaded
   * - 4
     - written at the latest

Half-line 1 follows one cycle behind and meets phase B exactly when
half-line 0 met phase A. A beat therefore reaches its SRAM on edge 3 or 4.
A late half-line waits in its macro pin registers while the same macros
read, because the wrapper loads write data apart from the request. A new
line can start only two cycles after the last, so the wait never overlaps
the next line.

The fence unit counts each accepted write one cycle after it reaches the
spine, by the source port, destination and epoch in its header. It is in
the queue ahead of any later write for the same destination, because the
write pipeline keeps link order.

Delivery
~~~~~~~~

In each cycle that presents a phase B read, the queue picks in round-robin
order a destination with a complete line and a credit of its partition,
provided the link is up and free of error. Delivery waits for the link,
because each line read returns a credit to the peer and credits may be
sent only then. Each line read returns one credit for its destination on
the credit lane.

Half-line 0 with the header reaches the partition pins three cycles after
its read request and half-line 1 in the next cycle, with that partition's
``rx_valid`` and the shared ``rx_first`` from registers. ``rx_data`` is
taken through one multiplexer from the read data registers of macros 0
and 1 or 2 and 3, which ``rx_first`` selects, and ``rx_header`` straight
from those of the header macro. The receive wrappers keep two copies of
their read data registers and the queue two copies of ``rx_first``, one
for each column side. The west copies drive ``u_port0`` to ``u_port3`` and
the east copies ``u_port4`` to ``u_port7``, so that no receive bus crosses
the die within a cycle. The partition credit count (0 to 2) starts
at zero, rises with each ``rx_credit`` pulse in the same cycle and falls
with each line delivered.

A credit is counted ten cycles after its line was read in the 1.125 GHz
grade: three cycles to the partition pins, six in the partition (Port
partition microarchitecture, section Receive path) and one to count the
pulse. The 1.0625 GHz grade's partition takes two cycles more. Two line
buffers therefore sustain one line every five (six) cycles for each
partition, and the full rate needs lines for three destinations. For this
reason the top counts a credit pulse at once and drives the half-lines from
the read data registers, so that its part of the loop is the SRAM read
alone. Lines that bunch on one or two destinations leave read cycles
unused, because two partitions take at most four lines in ten cycles.

Fence unit
----------

Counters and tokens
~~~~~~~~~~~~~~~~~~~

The unit holds a ten-bit counter for each remote port, local destination
and epoch (128) and one token slot for each remote port and local
destination (64). A token from the peer is stored in the slot of its source
port and destination with its tag, epoch and count. Each slot is loaded
through its own ``pob_clock_gate``, and so is each entry of the
returned-answer queue. A slot whose counter
for the token's epoch equals the token's count is marked matched in the
next cycle, and that counter is cleared. A write of the same key and epoch
in that cycle counts one in the cleared counter. Such a write cannot arrive
under the protocol, because the partition flips its epoch when it sends the
token, and the next epoch of the same value starts only after the answer.

Matched slots are chosen in round-robin order. The choice frees the slot
and is registered, and the tag is read out in the next cycle into the
answer register. An answer is sent at most one every two cycles.

Control lane
~~~~~~~~~~~~

One message is sent in a cycle, in this order of priority:

.. list-table::
   :header-rows: 1

   * - message
     - sent when
   * - start
     - 256 cycles after release, once
   * - start acknowledge
     - the peer's start has been received and the own start sent, once
   * - fence answer
     - an answer is held, the link is up, and no answer left in the
       previous cycle
   * - fence token
     - a partition's token buffer holds a token and the link is up

Tokens from the partitions enter a buffer of two for each partition, and
the partition's number is put into bits 2:0 when the token is sent. The
buffers are served in round-robin order. Each partition receives two
``tx_flag_credit`` pulses once the start is due and one more for each token
sent from its buffer.

Start exchange and link error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps the bits start sent, peer start received, acknowledge
received and link error, which ``LINK_STATUS`` shows with link up (both
received). Writes, tokens, answers and credits are accepted once the peer's
start has been received, and sent once the link is up. A start or an
acknowledge that arrives after one of its kind sets the link error. The
error stops every lane at the link output registers, except the second
half-line of a write whose header has already left, drops every message
received and stays until the next core reset.

Returned answers
~~~~~~~~~~~~~~~~

An answer from the peer enters a queue of 64 entries. One leaves at most
every two cycles: the ``tok_valid`` register of its partition is set for one
cycle and the shared ``tok_tag`` register holds its tag. Each partition
keeps at most one fence for each destination, so the 64 entries cannot
overflow. The transmit queue sees every answer delivered and withholds its
grants for the flag that follows.

Register port
-------------

``pob_csr`` registers the request in ``reg_clk`` and raises a request
level, which crosses to ``core_clk`` through a ``pob_sync``. The core side
performs the access, holds the read data in a register and raises an
acknowledge level, which crosses back through another ``pob_sync``. The
front end then loads ``csr_rdata`` and raises ``csr_ack``. When the host
lowers ``csr_req`` the request level falls, the core side lowers its
acknowledge, and ``csr_ack`` falls once that has been seen. The front end
keeps no state beyond the request level and ``csr_ack``, so each step
changes one register. Address, write data and direction stay in their
``reg_clk`` registers throughout, so the core side reads them only while
they are stable.

The front end sees a core reset through ``u_reg_core_reset_sync``, which
asserts at once and releases after three ``reg_clk`` edges. While it is
asserted the front end takes no acknowledge and holds its acknowledge
synchronizer cleared, because an acknowledge already in the synchronizer
belongs to an access that the reset has undone. The request stays up, so
the core side performs the access after the reset and ``csr_ack`` rises
only then. An access already acknowledged when the reset arrives is not
presented again. The front end lowers its request, and ``csr_ack`` stays
high until the host lowers ``csr_req``, then falls.

The core side decodes the byte address. Addresses 0x0000 to 0x001F hold
the top registers, and 0x1000 to 0x2FFF the blocks of the partitions, with
partition N at 0x1000 + 0x400 N. A partition access sets that partition's
``cfg_valid`` for one cycle, with ``cfg_addr`` taken from byte address bits
9:2, and waits for ``cfg_ready``. A partition that never answers holds the
register port until the next core reset. ``TX_WRITES`` counts headers at
the link output register and ``RX_WRITES`` writes accepted from the link.

The counters sit in the register band and their pulses start at the north
edge and in the spine. Each pulse is therefore registered beside its source
(``u_link_tx`` and ``u_rx_queue``) and again beside its counter, and both
counters lag the link by two core cycles. The register port cannot observe
the lag, because its host counts time in ``reg_clk`` cycles of more than ten
core cycles and a read is sampled in ``core_clk`` only after its request has
crossed a synchronizer.

Checks in the RTL
-----------------

Immediate assertions in the RTL run in every simulation. Each judges
nothing until its own domain's reset has been low for 16 cycles in a row,
so that a simulation from a random start state does not judge registers
before reset has cleared them. The reset synchronizer and distribution
stages can themselves start low for up to eight cycles of a partition's
core clock, and a qualifier that counts consecutive cycles cannot be
deceived by them.

.. list-table::
   :header-rows: 1

   * - unit
     - check
   * - ``pob_fence_unit``
     - every answer delivered to a partition is followed by its
       ``tx_flag_valid`` within four cycles
   * - ``pob_rx_queue``
     - every beat accepted at the link registers is requested in time to
       be written by edge 4
   * - ``pob_rx_queue``
     - no receive queue holds more than 32 lines and no partition gives a
       third credit
   * - ``pob_rx_queue``
     - half-line 1 follows every accepted header
   * - ``pob_tx_queue``
     - a granted partition sends half-line 0 two cycles after the grant,
       and no half-line comes without a grant
   * - ``pob_tx_queue``
     - no transmit queue holds more than 32 lines, no count of link
       credits exceeds 32, no two flags arrive in one cycle and the flag
       staging buffer never overflows
   * - ``pob_fence_unit``
     - no second token is held for one port and destination, no token
       buffer and no returned answer queue overflows

Synthesis estimate
------------------

The top was synthesized with the partitions as black boxes, the slow
corner libraries (RVT and LVT), the functional constraints and no scan.
The figures are estimates from the synthesis layout model, and the macros
have a typical view only. The table comes from a run that keeps the unit
boundaries and was made before the write count pulses and the receive read
data were copied. The flat run of the project's synthesis script now gives
27,858 cells, 8,764 registers and 4,285 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``pob_tx_queue``, without macros
     - 6,893
     - 1,025
   * - ``pob_rx_queue``, without macros
     - 3,749
     - 664
   * - ``pob_fence_unit``
     - 13,479
     - 1,947
   * - ``pob_csr``
     - 1,047
     - 158
   * - ``pob_link_tx`` and ``pob_link_rx``
     - 1,449
     - 243
   * - top, own logic
     - 26,669
     - 4,045

About 8,200 of the cells are registers. The register cells have inverted
outputs, which adds an inverter to most of them. The planned 18,000 cells
were taken at 0.23 um2 a cell, and the top's own area of 4,045 um2 is
close to the planned 4,140 um2 before scan, although the count of cells is
48% higher. The fence unit holds 42% of the registers, in its 128 write
counters, 64 token slots and the queue of 64 returned answers.

The estimate meets 941 ps in the top's own logic. Its worst path, 1 ps
over, is a partition output that the top passes to its pin, timed against
the default budget of a black box. Before repair, with wires by fan-out
alone, the worst paths of the top are the control message bits that load
the 64 returned-answer entries (fan-out 128, 77 ps over), which layout
buffers, and the carry of the 32-bit write counters.
