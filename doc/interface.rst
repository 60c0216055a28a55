Dibrugarh-POB interface
=======================

Dibrugarh-POB relays posted writes from eight local device ports to the
peer bridge on the other socket, and from the peer to the local devices.
This manual gives everything that can be seen at the pins of ``pob_top``
and ``pob_port``, the formats of writes, link messages and registers, the
ordering rule, and the behaviour of each reset. All signals are active high
unless their name ends in ``_n``. Vector bit 0 is the least significant.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - use
   * - ``core_clk``
     - 0.941 ns
     - top, partition core side, SRAMs, socket link
   * - ``port0_clk`` to ``port7_clk``
     - 1.000 ns
     - device port N, asynchronous to every other clock
   * - ``reg_clk``
     - 10 ns
     - register port, asynchronous
   * - ``scan_clk``
     - 10 ns
     - every register while ``test_mode`` is high

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - all core-side state of the top and of every partition: queues,
       credits, fence counters, held tokens, tag tables, windows, the link
       start state and the link error bit; both FIFOs of every partition
   * - ``portN_rst_n``
     - 32 ``portN_clk`` cycles and 32 ``core_clk`` cycles
     - the port side of partition N and both of its FIFOs
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - the register port front end

Each reset is asserted asynchronously at its pin, synchronized into every
clock domain that it clears, and acts synchronously there. A domain never
sees another domain's reset except through a synchronizer. The lengths
above include the synchronizers, the registered distribution of the core
reset to the partitions (two stages) and the FIFO clear handshake.

Every port clock must run while ``core_rst_n`` is asserted and until
``devN_in_ready`` has risen after it. If the clock of port N stops in that
time, ``portN_rst_n`` must be asserted before the clock returns and held
for its minimum length.

What each reset loses:

* ``core_rst_n``. Every write that has not reached a device port is lost,
  in both directions, with every held flag and every fence in flight. The
  link and the peer bridge are reset at the same time (one reset domain).
  Windows read as disabled afterwards. The port side of partition N stops
  a few port cycles after the reset arrives. A beat already offered at
  ``devN_out_`` by then is held and delivered as it is, and the rest of its
  write carries ``abort`` (see Device port out). A register access in
  progress is performed after the reset ends, and ``csr_ack`` stays low
  until then.
* ``portN_rst_n``. The writes that port N has not yet passed completely
  through its inbound FIFO are lost, and so are the lines in its outbound
  FIFO. Lines for device N still in the receive queue wait there and are
  delivered after the reset. Counters, windows and held flags of the
  partition's core side are kept.
* ``reg_rst_n``. An access in progress on the register port is given no
  acknowledge, and a write in progress may or may not take effect. The
  registers live in ``core_clk`` and are not cleared.

No port accepts a transfer while the logic behind it is in reset:
``devN_in_ready`` stays low until both the port side and the core side of
partition N are out of reset and its FIFOs have been cleared; the link
accepts nothing before the start exchange; ``csr_ack`` stays low while
``reg_rst_n`` is low.

Writes
------

A write is one 64-bit header and one to four 128-bit beats. A data write
of 64 bytes has four beats. A flag write has the flag bit set and exactly
one beat; the beat count field of a flag header is ignored and one beat is
taken. Beat k of a write is called beat k; on the 256-bit lanes beat k is
carried in half-line k/2 (integer division), at bits 128*(k mod 2) and up.
A line is the whole write, header and both half-lines, and takes one slot
of every queue in the bridge whatever its length. Unused beats of a line
carry zeros.

Header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - set by
   * - 47:0
     - byte address
     - device
   * - 49:48
     - beats minus one, zero in a flag
     - device, or for a flag the sending partition
   * - 50
     - flag
     - device
   * - 53:51
     - source port (the sender's local port)
     - top of the sending bridge
   * - 56:54
     - destination port (the receiver's local port)
     - window map of the sending partition
   * - 57
     - epoch
     - order tracker of the sending partition
   * - 63:58
     - zero
     -

A device drives bits 63:51 of ``devN_in_header`` as zero; the bridge
ignores them. The bridge drives ``devN_out_header`` with bits 53:0 of the
received header (address, length, flag, source port) and zeros above.

Ordering rule
-------------

For a write W accepted at port P with destination D (the window's
destination), delivery at the peer's device port D is ordered as follows.

* A flag write from P to D is delivered after every write, data or flag,
  that P accepted for D before it. Flag writes from P to D are therefore
  delivered in the order in which P accepted them.
* Data writes from P to D may be delivered in any order among themselves,
  and a data write may be delivered before a flag write from P to D that
  was accepted before it.
* Writes from different ports, or to different destinations, have no order.
* Two writes to one address have no order unless the rule above gives one.

Every accepted write that hits a window is delivered exactly once, unless a
reset loses it. A write that hits no window is dropped, counted in
``MISS_COUNT`` of its port, and has no effect on the ordering of later
writes.

Fence protocol
--------------

Each partition keeps, for each destination, an epoch bit, a 10-bit count
of the writes accepted in the current epoch (data and flags alike), a
written bit that any such write sets, a fence-in-flight bit and a list of
waiting flags in acceptance order. A write is counted when its last beat
has been taken from the inbound FIFO, and carries the epoch bit that is
current at that moment. A flag counts as a write of the epoch in which it
is released.

A flag for D is released at once if the written bit is clear, no fence for
D is in flight and no flag for D waits. A flag released at once travels as
a line on the ``tx_`` path, like data. Otherwise it takes an entry of the
32-entry tag table and joins the list of D. If no fence for D is in flight,
the partition sends a fence token carrying destination D, the entry's tag,
the epoch and the count, then flips the epoch and clears the count and the
written bit. The token may leave some cycles after the flag, and its count
includes every write counted before it leaves.

The peer's fence unit counts, for each remote port, local destination and
epoch, the writes that it has written into its receive queue. When that
count equals the token's count modulo 1,024, it sends an answer carrying
the port and the tag, and clears that count. A token that arrives before
its data waits; there is room for one token for each remote port and local
destination (64).

An answer that returns reaches partition P on ``tok_``. The tag is
compared, the flag is released and its entry is cleared in one core cycle,
and the flag leaves on ``tx_flag_`` within four core cycles of the answer
reaching the partition's pins. The released flag counts as a write of the
current epoch. If another flag for D waits, the oldest one then sends its
fence, whose count includes the flag just released.

A write stalls port P, and every later write of P, while its destination's
line cannot be granted or, for a flag that needs an entry, while the tag
table is full. Neither stall can deadlock, because a held flag waits only
on writes that have already left the partition.

Socket link
-----------

The link is synchronous to ``core_clk``. Each direction has four lanes;
``link_tx_`` pins are driven by registers and ``link_rx_`` pins go straight
into registers.

.. list-table::
   :header-rows: 1

   * - lane
     - pins (``link_tx_`` and ``link_rx_``)
     - use
   * - data
     - ``data_valid``, ``data[255:0]``
     - the two half-lines of one write on consecutive cycles
   * - header
     - ``hdr_valid``, ``hdr[63:0]``
     - the write's header, with its first half-line
   * - control
     - ``ctl_valid``, ``ctl[39:0]``
     - start, start acknowledge, fence token, fence answer
   * - credit
     - ``credit_valid``, ``credit[2:0]``
     - one receive line freed for the destination given

The other pins of a lane are ignored while its valid is low. A write on
the link is ``hdr_valid`` and ``data_valid`` with half-line 0 in
one cycle, then ``data_valid`` with half-line 1 in the next. A sender
starts a write at most every second cycle, so one 64-byte write each way
every two core cycles is the link's full rate. The link keeps a write's
header and two half-lines together and keeps no order between writes,
control messages or credits.

Control messages (``ctl``):

.. list-table::
   :header-rows: 1

   * - bits 39:38
     - message
     - fields
   * - 00
     - start
     - none
   * - 01
     - start acknowledge
     - none
   * - 10
     - fence token
     - 2:0 source port, 5:3 destination port, 10:6 tag, 11 epoch,
       21:12 count
   * - 11
     - fence answer
     - 2:0 port (the token's source port), 7:3 tag

Unused bits are zero. The ports in a token and an answer are those of the
bridge that sent the token.

Start exchange. A bridge sends one start message 256 core cycles after its
core reset ends, counted from the release of the top's reset synchronizer
and its two distribution stages, so the start is on the ``link_tx_`` pins
in the 263rd ``core_clk`` cycle after ``core_rst_n`` rises at the pin. It
sends one start acknowledge once the peer's start has arrived and its own
start has left. It sends writes, tokens, answers and credits only after it
has received both the peer's start and the acknowledge of its own start; it
accepts writes, tokens, answers and credits only after it has received the
peer's start. An acknowledge may arrive before or after the peer's start.
The integrator must release the two bridges' core resets within 128 core
cycles of each other, so that a start never arrives while the peer is still
in reset. After the exchange each end holds 32 credits for each of the
peer's eight destinations. A start or an acknowledge that arrives after one
of its kind has already been received is a link error: it sets the sticky
``LINK_STATUS.error`` bit, and the bridge sends nothing more on any lane
until its next core reset. Messages received after the error are dropped.
The bridge also stops reading its receive queue, so the lines still queued
there are never delivered and are lost at the core reset that recovers the
link.

Answers leave a bridge at most one every two cycles. Returned answers wait
in a queue of 64 in the top and reach the partitions at most one every two
cycles, so that flags released by answers reach the top no faster than the
transmit SRAMs take lines.

Device port in (``devN_in_``, ``portN_clk``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - meaning
   * - ``devN_in_valid``
     - in
     - a beat is offered
   * - ``devN_in_ready``
     - out
     - the bridge takes the beat in this cycle if valid is high; a
       register output
   * - ``devN_in_first``
     - in
     - the beat is beat 0 of a write; the header is valid with it
   * - ``devN_in_header[63:0]``
     - in
     - the header, read with the first beat only
   * - ``devN_in_data[127:0]``
     - in
     - the beat

A transfer happens in a cycle with valid and ready high. A device may lower
valid before its beat is taken. The device sends the beats of a write in
order, the first with ``first`` high, and as many as the header says. A
beat with ``first`` low that does not continue a write is dropped, and a
new ``first`` ends a write that is missing beats, which is dropped. Neither
is counted in ``MISS_COUNT`` or ``WRITE_COUNT``. Ready may fall in any
cycle, and can stay low while a port reset or core reset is in progress.

Device port out (``devN_out_``, ``portN_clk``)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - meaning
   * - ``devN_out_valid``
     - out
     - a beat is offered; held with its data until taken
   * - ``devN_out_ready``
     - in
     - the device takes the beat in this cycle if valid is high
   * - ``devN_out_first``
     - out
     - beat 0 of a write; the header is valid with it
   * - ``devN_out_abort``
     - out
     - the write was cut off by a core reset; this beat and the rest of
       the write carry zeros and must be discarded with the whole write
   * - ``devN_out_header[63:0]``
     - out
     - the header, with the first beat
   * - ``devN_out_data[127:0]``
     - out
     - the beat

The bridge sends exactly the number of beats that the header gives. If a
core reset clears the outbound FIFO after the first beat of a write has
been taken, the port side completes the write: it offers the remaining
beats with ``abort`` high and holds valid until each is taken. A device
discards every write in which it sees ``abort``.

Partition pins (``pob_port``)
-----------------------------

The partition is placed eight times. It has no parameter override and does
not know its own port number; the top adds the source port to headers and
tokens and routes answers by port. Every pin is driven by a register or
goes straight into one. The one exception is ``dev_out_ready``, which also
enables the load of the ``dev_out_`` registers, because a beat that is
taken must be replaced in the next cycle.

Device side: ``dev_in_valid``, ``dev_in_ready``, ``dev_in_first``,
``dev_in_header[63:0]``, ``dev_in_data[127:0]``, ``dev_out_valid``,
``dev_out_ready``, ``dev_out_first``, ``dev_out_abort``,
``dev_out_header[63:0]``, ``dev_out_data[127:0]``, as at the top's
``devN_`` pins, on ``port_clk``.

Core side, all on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - meaning
   * - ``tx_req``
     - out
     - a line is ready to send
   * - ``tx_req_dest[2:0]``
     - out
     - its destination
   * - ``tx_grant``
     - in
     - one-cycle grant of the line requested
   * - ``tx_valid``
     - out
     - a half-line of the granted line
   * - ``tx_header[63:0]``
     - out
     - the header, with half-line 0
   * - ``tx_data[255:0]``
     - out
     - the half-line
   * - ``tx_flag_valid``
     - out
     - a flag released by an answer: header and beat
   * - ``tx_flag_header[63:0]``
     - out
     - its header
   * - ``tx_flag_data[127:0]``
     - out
     - its beat
   * - ``tx_flag_token_valid``
     - out
     - a fence token, never together with ``tx_flag_valid``
   * - ``tx_flag_token[21:0]``
     - out
     - bits 21:0 of the control message, with the source port zero
   * - ``tx_flag_credit``
     - in
     - one token credit
   * - ``rx_valid``
     - in
     - a half-line for this port's device
   * - ``rx_first``
     - in
     - half-line 0, with the header
   * - ``rx_header[63:0]``
     - in
     - the received header
   * - ``rx_data[255:0]``
     - in
     - the half-line
   * - ``rx_credit``
     - out
     - one line buffer freed
   * - ``tok_valid``
     - in
     - a fence answer for this port
   * - ``tok_tag[4:0]``
     - in
     - its tag
   * - ``cfg_valid``
     - in
     - a register access, for one cycle
   * - ``cfg_write``
     - in
     - write if high, read if low
   * - ``cfg_addr[7:0]``
     - in
     - word address within the port's block
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ready``
     - out
     - one-cycle completion, two to eight cycles after ``cfg_valid``
   * - ``cfg_rdata[31:0]``
     - out
     - read data, with ``cfg_ready``

Clocks, resets and test: ``core_clk``, ``port_clk``, ``scan_clk``,
``core_rst_n`` (already synchronized to ``core_clk`` by the top),
``port_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
``scan_out[3:0]``.

Transmit handshake. The partition holds ``tx_req`` and ``tx_req_dest`` while
it has a line ready. The top grants a partition at most once every four
cycles and only on even cycles of its SRAM phase. Two cycles after
``tx_grant`` is high at the partition's pins (cycle g), the partition drives
``tx_valid`` with half-line 0 and the header (cycle g+2) and half-line 1 in
cycle g+3. By cycle g+3 ``tx_req`` shows whether another line is ready.
``tx_valid``, ``tx_header`` and ``tx_data`` are zero in every other cycle, so
the top may OR the eight partitions' buses. A flag released at once is sent
this way, with its beat in half-line 0.

Flag lane. ``tx_flag_valid`` is never back-pressured. A token may be sent
only while the partition holds a token credit. The partition starts with
none after ``core_rst_n``; the top gives two credits after its reset and one
for each token that it has taken.

Receive handshake. The top sends a line's half-lines on consecutive cycles,
the first with ``rx_first``, and only while it holds a credit for the
partition. The partition has two line buffers and gives two credits after
``core_rst_n`` ends, then one each time a line buffer is freed. Each cycle
in which ``rx_credit`` is high is one credit. In the 1.0625 GHz grade the
pulses are never in consecutive cycles; in the 1.125 GHz grade they can be. A line buffer starts into the outbound FIFO only while
the port side is out of reset.

Register bus. One access is in progress at a time; ``cfg_valid`` is high
for one cycle and the next access starts only after ``cfg_ready``.

Top pins (``pob_top``)
----------------------

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - edge
   * - ``link_tx_*``, ``link_rx_*`` (see Socket link)
     - ``core_clk``
     - north
   * - ``devN_in_*``, ``devN_out_*`` for N = 0 to 7
     - ``portN_clk``
     - west for N = 0 to 3, east for N = 4 to 7
   * - ``csr_req``, ``csr_ack``, ``csr_write``, ``csr_addr[15:0]``,
       ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
     - ``reg_clk``
     - south
   * - ``core_clk``, ``core_rst_n``
     -
     - north
   * - ``portN_clk``, ``portN_rst_n``
     -
     - beside partition N
   * - ``reg_clk``, ``reg_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     -
     - south
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``scan_clk``
     - bits 3:0 the top's own chains (south); bits 4N+7 to 4N+4 partition
       N's chains (beside partition N)

Register port. A four-phase handshake in ``reg_clk``: the host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable; the
bridge performs the access and raises ``csr_ack`` with ``csr_rdata`` valid;
the host lowers ``csr_req``; the bridge lowers ``csr_ack``. Addresses are
byte addresses of 32-bit registers; bits 1:0 are ignored. An address that
maps no register reads zero and ignores writes, and is acknowledged.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x504F4201
   * - 0x0004
     - ``LINK_STATUS``
     - RO
     - 0 start sent, 1 peer start received, 2 acknowledge received, 3 link
       up (both received), 4 error (sticky until core reset)
   * - 0x0008
     - ``TX_WRITES``
     - RO
     - writes sent on the link, modulo 2^32
   * - 0x000C
     - ``RX_WRITES``
     - RO
     - writes taken into the receive queue, modulo 2^32
   * - 0x0010
     - ``SCRATCH``
     - RW
     - 32 bits, no effect
   * - 0x1000 + 0x400 N + 0x20 w + 0x0
     - ``WIN_BASE_LO``
     - RW
     - window w of port N: 31:12 base address bits 31:12
   * - ... + 0x4
     - ``WIN_BASE_HI``
     - RW
     - 15:0 base address bits 47:32
   * - ... + 0x8
     - ``WIN_LIMIT_LO``
     - RW
     - 31:12 limit address bits 31:12
   * - ... + 0xC
     - ``WIN_LIMIT_HI``
     - RW
     - 15:0 limit address bits 47:32
   * - ... + 0x10
     - ``WIN_CTRL``
     - RW
     - 0 enable, 6:4 destination port
   * - 0x1000 + 0x400 N + 0x100
     - ``MISS_COUNT``
     - RO
     - writes of port N that hit no window, modulo 2^32
   * - 0x1000 + 0x400 N + 0x104
     - ``PORT_STATUS``
     - RO
     - 5:0 tag-table entries in use, 8 port side active, 15:9 zero, 23:16
       fences in flight, one bit a destination
   * - 0x1000 + 0x400 N + 0x108
     - ``WRITE_COUNT``
     - RO
     - writes of port N that hit a window, modulo 2^32

Unused register bits read zero. ``PORT_STATUS`` bit 8 reads 1 while both
FIFOs of port N run on the core side, which they do once the port side is
out of reset and the FIFO clear handshake has completed. Within a port's
block, ``cfg_addr`` is byte address bits 9:2. A window w hits a write when
it is enabled and its base is at most the address and the address is at
most its limit, both compared on address bits 47:12. The lowest-numbered
window that hits gives the destination. A register write takes effect for
every write whose last beat leaves the inbound FIFO after the access is
acknowledged; a write already past that point keeps the old windows.

Scan and test
-------------

``test_mode`` high selects ``scan_clk`` for every register through
``pob_clock_mux`` and holds every reset inactive; ``scan_en`` high shifts.
Functional operation needs ``test_mode`` and ``scan_en`` low. The top has
four chains of its own and each partition four, each on its own pins.
