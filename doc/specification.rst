Dibrugarh-POB specification
===========================

Dibrugarh-POB is the CXL peer-to-peer ordering bridge of the server
processor. Each socket has one bridge. It takes posted writes from eight
local accelerator ports, sends them to the peer bridge on the other socket
over a 256-bit socket link, and delivers the peer's writes to the local
ports. The link reorders writes across its channels, so the bridge holds
every flag write until the peer has confirmed that the data written before
it has arrived. The block is implemented in ASAP7 at 1.0625 GHz (941 ps).

The pins, formats, ordering rule, fence protocol, start exchange, registers
and the behaviour of each reset are specified in the Dibrugarh-POB
interface. This manual gives the structure behind them, the sizes and
margins of the implementation and the reasons for them. Figures marked as
estimates rest on the planned cell counts or on the SRAMs' single typical
timing view. A measured figure names the run that gave it, and the runs
are recorded in runs/.

Levels and units
----------------

The bridge has two levels. The port partition ``pob_port`` is hardened once
and placed eight times (P0 to P7). The top ``pob_top`` holds the queues, the
ten SRAMs, the socket link and the register port.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - contents
   * - ``pob_port``
     - 8
     - 24,000 each
     - one device port, two dual-clock FIFOs, address windows, ordering
       state and the tag table
   * - ``pob_top``
     - 1
     - 18,000 of its own
     - port arbitration, transmit and receive queues, SRAMs, socket link,
       fence answers, register port

The partition has one parameter, ``FIFO_DEPTH``, with a default of 8 and an
accepted range of 8 to 10. It is the sizing parameter of the partition. Its
default is set after the first synthesis to the depth that brings the
partition nearest 24,000 cells, and it is never overridden at an instance,
because the eight instances share one hardened layout. At first synthesis
depth 8 gives 24,974 cells, 9 gives 25,823 and 10 gives 26,230 (units kept
apart), so the default stays at 8. The two line slots added to the
transmit unit since then take the flat netlist at depth 8 from 24,541 to
26,892 cells. They do not depend on the depth, so depth 8 stays the
nearest.

Partition units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``pob_port_ingress``
     - port
     - takes headers and 128-bit beats from the device
   * - ``pob_async_fifo`` (inbound and outbound)
     - port and core
     - dual-clock FIFO of ``FIFO_DEPTH`` beats with one-bit-change pointers
   * - ``pob_window_map``
     - core
     - eight address windows giving the remote destination port
   * - ``pob_order_track``
     - core
     - per-destination epoch, count, written bit and fence issue
   * - ``pob_tag_table``
     - core
     - 32 entries holding flag writes until their fence is answered
   * - ``pob_port_tx``
     - core
     - line assembly in four line slots, requests to the top, half-lines,
       released flags and tokens
   * - ``pob_port_rx``
     - core
     - two line buffers feeding the outbound FIFO
   * - ``pob_port_egress``
     - port
     - reads the outbound FIFO and drives the device
   * - ``pob_port_cfg``
     - core
     - window and status registers on the register bus

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pob_tx_queue``
     - grants the partitions, keeps eight remote-destination queues in the
       transmit SRAMs, counts link credits and schedules the link
   * - ``pob_link_tx``
     - output registers of the data, header, control and credit lanes
   * - ``pob_link_rx``
     - input registers of the same lanes
   * - ``pob_rx_queue``
     - keeps eight local-destination queues in the receive SRAMs, delivers
       lines to the partitions and returns link credits
   * - ``pob_fence_unit``
     - counts received writes, holds the peer's tokens, sends answers and
       routes returned answers to the partitions
   * - ``pob_csr``
     - register port in ``reg_clk`` and its crossing to the core register
       bus

SRAMs, clock gates, clock multiplexers, synchronizers and reset
synchronizers are instantiated only through the wrappers
``pob_sram_256x128``, ``pob_sram_256x64``, ``pob_clock_gate``,
``pob_clock_mux``, ``pob_sync`` and ``pob_reset_sync``. A synchronizer has
two stages and a reset synchronizer three.

Data flow
---------

Transmit direction
~~~~~~~~~~~~~~~~~~

A device offers a write at its ``devN_in_`` pins, one beat per port cycle.
The beats go straight into the ingress registers and from there into the
inbound FIFO, which carries them into ``core_clk``. On the core side
``pob_port_tx`` pops the beats into one of four line slots. In the two
cycles after the last pop of a line the window map compares the header
with the windows and selects the destination. In the next cycle the order
tracker decides the line, and the decision is registered and written into
the slot in the cycle after that. A data write or a flag released at once
is counted and queued, any other flag is held in the tag table, and a
write that missed all windows is dropped.

The beats of the next line are popped while a line is mapped and decided.
Only the beat that completes a line waits until no line is being mapped or
decided, so decisions are at least four cycles apart. A port therefore
sustains one beat per port clock, which is 4.25 core cycles for a
four-beat write. One port sending four-beat writes alone takes 4.24 core
cycles a write at commit 88c407b (see Port rate and the second placement
of both levels in runs/). The stages are described in Port partition
microarchitecture, section Line assembly, map and decision.

A queued line raises ``tx_req`` with its destination. The top decides
grants in every second cycle, the one that brings half-line 0 to the pins
of macros 0 and 1 in their write cycle, and grants each partition at most
once every four cycles. The half-lines follow the grant at fixed
distances, so the top knows the write slots of the line when it grants it
(see Top-level microarchitecture, section Transmit queue).

.. list-table::
   :header-rows: 1

   * - cycle
     - partition pins
     - top
   * - g
     - ``tx_grant`` high
     - a line of the destination queue reserved
   * - g+2
     - half-line 0 and header on ``tx_``
     - loaded into the pin registers of macros 0 and 1 and of the header
       macro
   * - g+3
     - half-line 1
     - half-line 0 and header written (phase A), half-line 1 loaded into
       the pin registers of macros 2 and 3
   * - g+4
     -
     - half-line 1 written (phase B)

The top drives the link from the transmit queues. It picks a destination
queue that holds a line and a link credit, reads half-line 0 and the header
in one cycle and half-line 1 in the next, and sends the write from the
``pob_link_tx`` registers as a header with half-line 0 followed by
half-line 1. One write leaves every two cycles at full rate. Read data is
registered beside the macro before any logic, because of the macros' late
clock to output. The path from that register to a link register is the
longest wire of the top, up to about 500 um from the south end of the
column to the north edge in run place-88c407b.

Receive direction
~~~~~~~~~~~~~~~~~

A write that arrives at the ``link_rx_`` pins is captured in the
``pob_link_rx`` registers beside the pins. It is written into the receive
SRAMs within four core cycles of reaching the pins. The table counts the
clock edges after the one that captures the write at the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - header and half-line 0 captured in ``pob_link_rx``
   * - 1
     - spine registers loaded with the half-line, the header and the line
       address, the slot of the destination queue taken
   * - 2
     - pin registers of macros 0 and 1 loaded with the data, and with the
       write request if the next cycle is phase A
   * - 3
     - half-line 0 written in phase A, or the write request loaded
   * - 4
     - half-line 0 written at the latest

Half-line 1 follows one cycle behind and meets phase B exactly when
half-line 0 met phase A. A half-line that is late for its phase waits in
its pin registers while the same macros read. The sender starts a write at
most every second cycle, so the wait never overlaps the next line. The
fence unit counts the write for its remote port, local destination and
epoch once its slot in the receive queue has been taken, one cycle after
the spine. Delivery from a destination queue keeps slot order, so the
write is delivered ahead of any write that the link brings later, the flag
that its fence releases included.

``pob_rx_queue`` delivers the lines of each local-destination queue to its
partition while it holds a credit for that partition. A line is sent as two
half-lines on consecutive cycles, read from the SRAMs in the same phase
pattern as on the transmit side. Each delivered line frees a receive queue
line, and one credit for that destination is returned to the peer on the
credit lane. In the partition ``pob_port_rx`` takes the line into one of
its two line buffers and passes it beat by beat through the outbound FIFO
to the ``devN_out_`` pins.

A partition credit returns twelve cycles after its line was read in the
1.0625 GHz grade and ten in the 1.125 GHz grade, so two line buffers carry
at most one line every six or five cycles to each partition (see Top-level
microarchitecture, section Delivery). The full receive rate of one line
every two cycles therefore needs lines for three or more destinations. A single device at one beat per port cycle could take a line
every 4.25 core cycles at 941 ps and every 4.5 at 888 ps, so the line
buffers, and not the device, limit the rate of one busy destination.

Fences
~~~~~~

A flag that cannot be released at once takes a tag-table entry. The order
tracker then sends a fence token on the ``tx_flag_`` token lane, under
credit from the top and with pending destinations taking turns, and the top
puts it on the control lane with the source port added. At the peer,
``pob_fence_unit`` holds the token until its count of received writes
matches, then sends the answer. Answers leave a bridge at most one every
two cycles. A returned answer waits in a 64-entry queue in the top and is
routed to its partition on ``tok_``, at most one every two cycles over all
partitions.

In the partition the answer is registered at the pins, and in the next
cycle the tag is compared, the flag is released and its entry is cleared.
The flag is at the ``tx_flag_`` pins three cycles after the answer, within
the four cycles that the interface allows (see Port partition
microarchitecture, section Answer to flag timing). This path has a fixed
latency with no stall, so released flags keep the spacing of their answers
and reach the top at most one every two cycles. The top writes each of them
into the transmit SRAMs in the next free write slot, ahead of granted data,
by withholding a grant.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - count
     - use
   * - ``fakeram_256x128``
     - 16.72 x 84.00 um
     - 4 transmit, 4 receive
     - payload, beat k of each line in macro k
   * - ``fakeram_256x64``
     - 16.72 x 42.00 um
     - 1 transmit, 1 receive
     - headers

Each direction holds 256 lines, one line per address. The lines are split
statically into eight destination queues of 32 lines, addressed by
destination in the upper three address bits. On the transmit side eight
lines of each destination queue are kept for flags released by answers,
so data and flags released at once can fill at most 24. A flag takes a
whole line.

The macros are single-ported, and each is driven from pin registers in
its wrapper, so an access is set up in one cycle and made in the next.
Each macro alternates between a write cycle and a read cycle, with macros
0 and 1 in one phase and macros 2 and 3 in the other. Each queue keeps its
own phase register, which counts from the end of the core reset. The
phases are named as seen at the macro pins:

.. list-table::
   :header-rows: 1

   * - phase
     - macros 0 and 1, header macro
     - macros 2 and 3
   * - A
     - write half-line 0 and header
     - read half-line 1
   * - B
     - read half-line 0 and header
     - write half-line 1

A line is written in a phase A cycle and the phase B cycle after it, and
read in a phase B cycle and the phase A cycle after it. Each macro
therefore makes one access a cycle, and in every two cycles each direction
takes one whole line in and gives one whole line out. A line is 64 bytes,
so this is one 64-byte write every two core cycles (34 GB/s) in each
direction, which is the bridge's throughput requirement. The limit lies in
the SRAMs and the link. A single port offers at most one line every four
port cycles, which the grant spacing of four core cycles never holds back,
and busy ports share the two-cycle rate.

The macros have a single typical timing view. They take a 10% delay derate
at all corners, which gives 240 ps clock to output late and 196 ps early,
with 50 ps setup and hold on each input. Their timing and power figures
are estimates. The simulation model shipped with the platform ORs each
write into the old contents and starts unknown, so all simulations use
the project's behavioural model of each macro, with the LEF's pin
names.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - drives
     - insertion
     - skew
   * - ``core_clk``
     - 941 ps
     - fabric PLL, north edge centre
     - top, partition core sides, SRAMs, link
     - 600 ps at the registers (300 ps to the partition pins, 300 ps
       inside)
     - 100 ps
   * - ``port0_clk`` to ``port7_clk``
     - 1.000 ns
     - each port controller, beside its partition
     - one partition's port side
     - 350 ps (50 ps to the partition pin, 300 ps inside)
     - 80 ps
   * - ``reg_clk``
     - 10 ns
     - management controller, south edge
     - register port front end
     -
     -
   * - ``scan_clk``
     - 10 ns
     - tester, south edge
     - all registers in shift mode
     -
     -

The port clocks and ``reg_clk`` are asynchronous to ``core_clk`` and to
each other. A crossing uses a ``pob_sync`` chain, a dual-clock FIFO or
a request and acknowledge pair, and no other path crosses between them.
The core tree is split between the levels so that a partition register and
a top register see the same insertion, which keeps the boundary paths free
of systematic skew.

The skew limits hold outside scheduled offsets, and each offset is at most
150 ps. Each offset, with the path it serves, is listed in the skew
schedule, which is checked on the routed tree. Offsets are allowed in
three places:

* SRAM clock pins, early by up to 150 ps (below).
* The link receive registers, early by at least 48 ps at FF as routed, so
  that their inputs need no hold delay (section Link window). The link budget counts from
  the top's register nearest the mean arrival of the top's own registers,
  not from the link registers.
* The tag loop in the partition, where the answer register may be early
  and the release registers late.

The layout schedules the SRAM clock pins and the link receive registers,
and writes both to the skew schedule. The transmit link registers stay on the
core tree. The tag loop is balanced with the other
registers of its clock.

Clock trees
~~~~~~~~~~~

Each level builds its trees from its own clock pins. Before the tree is
built, the ``pob_clock_mux`` of each functional clock is placed beside its
pin, so that the tree starts at the pin and the same tree carries
``scan_clk`` in shift mode. The trees are made of SLVT buffers,
``BUFx4`` to ``BUFx12f`` with a ``BUFx16f`` at the root. Clock wires are
estimated on M5, whose resistance is far below the platform's default
estimate. The tree is built for 30 ps of skew, a slew of 60 ps (45 ps at the
top, whose routed leaves came out up to 3 ps over a 60 ps target and a
gated branch's buffer 1.6 ps over a 50 ps one) and at most
32 sinks to a cluster. The constraints of both modes limit the slew on
every clock path to 60 ps (``set_max_transition -clock_path``), and the
project's clock-tree check measures it at every pin of each tree on the
final layout.

At the top, the tree builder alone reached the partitions' ``core_clk``
pins through ten buffer stages in about 310 ps at SS, because it balanced
the whole die as one H-tree from the north pin, and the top's registers were
delayed to match. The partitions and the top's registers are therefore
clocked through planned trunks, built after the tree builder has built the
top's own tree:

* **Core trunk.** The ``core_clk`` pin stands at the centre of the north
  edge. A ``BUFx16f`` beside it drives a line of ``BUFx16f`` buffers down
  the spine to the centre of the partitions' clock pins (195, 283 um), one
  for every 120 um or less. From there an H-tree of ``BUFx16f`` buffers
  branches to the west and east channels between the partitions and the
  memory columns (x = 118 and 272 um), then north and south to the
  midpoints of each pair of partitions (y = 404 and 162 um), and ends in
  one ``BUFx16f`` beside each partition's ``core_clk`` pin. Every partition
  is reached over the same length and the same number of stages. The trunk
  nets carry a non-default rule of double spacing and are routed on M6 and
  M7. At double width the router's extraction and sign-off's disagreed by
  27 ps over the trunk, and the partitions came out late against the
  top's registers at sign-off.
* **Scan trunk.** ``scan_clk`` enters at the south edge. A line of the same
  buffers runs north to the centre, where a second H-tree of the same shape
  starts, and on to the ``core_clk`` mux. The partitions' ``scan_clk`` pins
  lie on their outer edges, so each leaf of this tree stands at the outer
  end of the gap between a pair of partitions and drives the two pins over
  about 61 um each. Inside the partition the ``scan_clk`` root buffer
  stands at the pin (built at the partition's middle, it left 53 um of pin
  wire, and 59.4 to 60.2 ps of slew at SS from one layout to the next).
  The register port's mux, beside ``reg_clk`` on the
  south edge, takes ``scan_clk`` by a branch of its own from the line's
  root.
* **Top registers.** The partitions' clock pins are off the tree while it
  is built, like the SRAM clock pins. The tree builder builds the top's
  own tree from the mux output, gated branches included. A chain of
  ``BUFx12f`` buffers between the mux output and the root of that tree then
  brings the mean arrival at the top's registers to the mean arrival at the
  partitions' registers (the trunk's arrival at each partition pin plus the
  partition's mean arrival behind it, from its views), at SS in functional
  mode. In shift mode a chain at the root of the scan H-tree brings the
  partitions' mean 25 ps after the top's registers at FF (the top's routed
  tree comes about 25 ps later than its estimate, the partitions' trunk does
  not, and the device outputs run by wire from partition registers to the
  top's pins), two delay cells stand in front of each partition's core reset
  pin for the removal check of the top's reset registers, which toggle while
  the chains shift, and a chain of ``BUFx4`` buffers on
  the register port's branch brings its 88 registers there too, since its
  tree is a sixth as deep as the core tree. The partition's views for
  shift mode give its mean ``scan_clk`` arrival behind the pin.
* **Link receive registers.** They hang on a branch of their own (a root,
  middles of four leaves, and leaves of up to 24 registers), tapped from
  the chain or the core tree near the clock mux and brought to its target
  by a chain at the branch root, balanced at FF: 35 ps before the mean
  there on estimated wires, for at least 48 ps as routed (section Link
  window). The transmit registers
  stay on the core tree. The link pins lie over the spine, the transmit
  pins between the transmit column and the centre and the receive pins
  between the centre and the receive column, so that each link register
  stands beside its pin, with a ``BUFx4`` at each link pin.
* **Clock gates.** Each clock gate of the top stands beside the root buffer
  of its own tree, so that its single-finger output drives a short wire
  and a leaf of the tree above drives the longer one.

At the top a port clock has a single sink, the clock pin of its partition,
2 um from its own pin. It gets no tree: a buffer that the tree builder puts
between the two is taken out, and a longer wire would be cut by ``BUFx12f``
buffers in line, one for every 80 um. The clock gates take the SLVT flavour
of the tree buffers before the tree is built, so that gated and free
branches scale alike from corner to corner. The SRAM clock pins are kept
off the ``core_clk`` tree while it is built. Each is then connected to the
buffer of its own tree (reached from its original net through buffers
only, never behind a clock gate) whose arrival comes nearest to its
scheduled arrival, the mean arrival at the registers less 80 ps, with the
distance to the buffer priced at 0.3 ps a micron. A ``BUFx12f`` of its own
beside each SRAM clock pin keeps the slew there within the limit, and the
tap is chosen 25 ps earlier to allow for its delay; a wire longer than
40 um gets buffers in line, each counted at the same 25 ps. Behind the
trunk the buffers of the chain in front of the top's tree are taps too. Once
the tree is finished the offsets of the memories and of the link receive
registers, measured against the mean arrival at the top's own registers at
SS and at FF, are written with their tree nets and the paths that they
serve to build/pob_top/clock_offsets.tsv, which is the skew schedule. The
Dibrugarh-POB skew schedule records it as measured on the routed tree.

Link window
~~~~~~~~~~~

The link budget counts from one reference at both levels and in flat
timing: the top's register whose ``core_clk`` arrival lies nearest the mean
arrival of the top's own registers (partitions' registers excluded). An
input arrives between 0 and 612 ps after that register's clock, and an
output must be valid from 612 ps before the next edge until the edge
itself. The budget is 65% of the core period outside, rounded up to the
picosecond: 612 ps at 941 ps and 578 ps at 888 ps, which leaves 329 and
310 ps inside. Sign-off applies the 5% derates to both clock paths and
times the reference on the same side of the derate as the data path, so
an input loses the derate spread of the reference's clock latency and an
output keeps the spread of the reference's own branch
(runs/link_output_budget.rst).

A receive register clocked X ps before the mean gains X of hold at FF and
loses about 1.8 X of setup at SS, since the early branch scales from FF to
SS less than the tree. A delay cell on the input instead costs about 2.4 ps
of setup at SS for each picosecond of hold at FF. With the tree builder
alone (run ``signoff-b41b6de``) the receive registers sat near the mean,
hold needed 77 ps of delay at FF and setup missed by 11.6 ps at SS. The
receive registers therefore stand beside their pins, behind a buffer at
each pin, and are clocked from a branch of their own, so that their inputs
need no delay cell.

The branch is aimed at its least offset as routed: 48 ps before the mean
at FF, the 43 ps that the receive inputs need for hold there and 5 ps
more (the Dibrugarh-POB skew schedule, section Floors, derives the 43 ps
from the hold paths at the receive inputs). Setup at SS bounds the aim from above, since the data lanes kept about
16 ps there. The tree builder works on estimated wires, against which every
routed receive register came 13.5 to 25.7 ps earlier in run
``signoff-01e1415`` (and 16 to 28 ps in a build aimed at 45 ps, whose
inputs kept 2.8 ps of setup at SS). The branch is therefore balanced 13 ps
less early on the estimate, and the layout counts the receive budget 15 ps
longer behind the tree, since the register nearest the mean that sign-off
chooses came 7.5 to 14 ps later than the layout's. The skew schedule check
fails a receive register that is less than 43 ps early at FF, and sign-off
hold at the receive inputs must keep at least 10 ps at FF. The window as
built, with the worst setup at SS and hold at FF of each receive group and
the offsets' share in them, is the table of worst paths of each group in
the Dibrugarh-POB skew schedule. The outputs of the receive registers launch
the same amount early into the single-cycle paths to the spine registers,
whose hold repair takes the difference.

In the 1.125 GHz grade the inside budget is 19 ps shorter. With RVT
receive flops the window at FF between 10 ps of hold and zero setup at SS
was about 9 ps, less than the drift of the reference register between
builds (one build aimed at 46 ps kept 2.0 ps of hold). The grade's
receive registers are therefore SLVT flops, whose setup time at SS is
15 ps shorter for about 2 ps more hold time at FF, and the branch is
aimed at 52 ps at FF, the middle of the window that two builds aimed at
58 ps gave. The grade keeps the 43 ps floor, which release 1.1's layouts
supported, no receive register then needing more than 41.0 ps at FF. On
release 1.1.1's layouts the largest need is 49.6 ps, over the floor (the
Dibrugarh-POB skew schedule, section Receive floor of the 1.125 GHz
grade). Sign-off read the receive inputs at +13.7 ps of setup
at SS and +19.8 ps of hold at FF on the grade's working build
(runs/grade_1125.rst, run H).

The transmit registers stay on the core tree, beside their pins behind a
``BUFx4`` each. Several of their outputs leave the register through a
single inverter, and on a branch 100 ps early the outputs' hold check at FF
needed 262 ps of delay cells at SS on ``link_tx_credit[2]``.

The partition's trees as built in the first routed run, with the arrival
at the register clock pins from the partition's clock pins, in functional
mode:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - buffers
     - arrival at SS, min, mean and max
     - skew at SS
     - arrival at FF, min, mean and max
     - largest clock slew at SS
   * - ``core_clk``
     - 12,796
     - 808
     - 262, 270 and 281 ps
     - 19.5 ps
     - 162, 169 and 176 ps
     - 53.4 ps
   * - ``port_clk``
     - 1,871
     - 174
     - 243, 248 and 253 ps
     - 9.4 ps
     - 150, 154 and 157 ps
     - 46.0 ps

In shift mode ``scan_clk`` reaches all 14,667 registers through the same
trees, with 19.5 ps of skew at SS. Its ``core_clk`` insertion of 281 ps
sets the split of the 600 ps: 300 ps inside the partition and 300 ps for the
top's trunk to the partition pins, which takes about 240 ps as built. Its
``port_clk`` insertion of 253 ps leaves 97 ps of the 350 ps for the top's
line buffers.

Through the hierarchy, from the top's clock pins, the project's clock-tree
check gives these arrivals on run ``signoff-01e1415`` (release 1.0), at SS
in functional mode:

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - arrival, min, mean and max
     - against the targets
   * - ``core_clk``, 8,326 top registers
     - 493, 529 and 552 ps
     - insertion 552.0 ps against 600 ps; skew 58.8 ps through the
       hierarchy, within 100 ps
   * - ``core_clk``, 12,796 registers in each partition
     - 507 to 538 ps, means 516 to 521 ps
     - each copy's mean 8.5 to 13.8 ps before the top's registers
   * - ``core_clk``, 10 SRAM clock pins and 351 link receive registers
     - 415 to 478 ps
     - early, within 150 ps and within their tolerance of the schedule
       (Dibrugarh-POB skew schedule)
   * - ``port0_clk`` to ``port7_clk``
     - 244 to 254 ps
     - within 350 ps, skew 8.9 ps

At TT and FF the latest ``core_clk`` sink is at 423.6 and 355.8 ps. The
clock-pin slew stays within 60 ps in both modes (53.9 ps for ``core_clk``
and for ``scan_clk``, at SS). Run ``signoff-fd9f714`` gave 559.7 ps of
insertion and 59.4 ps of ``scan_clk`` slew at the partitions' scan clock
buffers, before their root moved to the pin. Run ``signoff-b41b6de``, with the tree builder alone, gave 604.0 ps of
insertion, 61.2 ps of skew and 77.0 ps of ``scan_clk`` slew.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are scheduled early, never late. The write paths start
from registers beside the macro pins, so an early macro clock turns the
macros' 50 ps hold into slack and shortens only the write path, which has
time to spare. The read paths gain the same amount.

The figures below are at the fast corner for hold and the slow corner for
setup, with a local skew of 20 ps between a macro and its neighbouring
registers, a flop clock to output of 36 ps at FF and 90 ps at SS, and a
flop setup of 25 ps (estimates from the library tables).

.. list-table::
   :header-rows: 1

   * - path
     - requirement
     - with an early offset E
   * - register to SRAM input, hold
     - 50 + 8 + 20 - 36 = 42 ps of delay missing at E = 0
     - no hold buffer for E of 42 ps or more
   * - register to SRAM input, setup
     - 941 - 28 - 50 - 90 - 20 (wire) = 753 ps
     - 753 - E, at least 603 ps
   * - SRAM output to register, setup
     - 941 - 240 - 28 - 25 = 648 ps for logic and wire
     - 648 + E
   * - SRAM output to register, hold
     - 196 - 8 - 20 - 5 (flop hold) = 163 ps of slack
     - 163 - E, which limits E to about 160 ps

The layout aims at E = 80 ps, which clears the 42 ps of hold with room for
the spread of the tree and stays well inside the 150 ps limit.

A late offset costs hold buffers on the macro inputs instead. The ten
macros have about 1,250 inputs (138 on each 256x128 and 74 on each 256x64,
clock excluded). A hold buffer of the ``HB4xp67`` type gives about 40 ps at
FF for 0.102 um2, so each picosecond of missing hold delay costs about
0.0026 um2 a pin, or 3.2 um2 over all inputs. That is 0.08% of the top's
planned 4,140 um2 of cells per picosecond. A late offset L needs 42 + L ps
a pin, which is 3.2% of the top's cell area at L = 0, 7% at L = 50 ps and
11% at L = 100 ps, against a limit of 10% for all sources together. Against
the 4,924 um2 with scan of run place-88c407b the shares fall by a sixth,
and a late offset of 100 ps still takes 9.2%, nearly the whole limit.

Resets
------

Each reset is asserted asynchronously at its pin, synchronized into each
clock domain that it clears and acts synchronously there. A domain sees
another domain's reset only through a synchronizer. Datapath registers that
are qualified by a reset valid bit need no reset. The SRAMs have none,
since the queue pointers that are reset make their contents unused.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The behaviour at the pins and what each reset loses are specified in the
Dibrugarh-POB interface, section Clocks and resets. The implementation
behind it is described here.

``core_rst_n`` is synchronized on ``core_clk`` in the top and distributed
to the partitions through two register stages, and each partition passes it
through one more reset synchronizer. It clears all queues, credits, fence
counters, held tokens and tag tables, the windows, the link start state and
the link error bit. In each partition the core side clears both FIFOs
through the FIFO reset handshake with the port side (see Port partition
microarchitecture, section Reset handshake). The port side is not reset.
When its side of the outbound FIFO stops in the middle of a write at
``devN_out_``, it offers the remaining beats with ``devN_out_abort``. The
time that takes depends on the device, and the handshake does not wait
for it. The top synchronizes ``core_rst_n`` a second time, on ``reg_clk``,
for the front end of ``pob_csr``. While that copy is asserted the front end
takes no acknowledge, holds its acknowledge synchronizer cleared and keeps
its request up, so the core side performs a register access in progress
after it leaves reset, and ``csr_ack`` rises only then.

``portN_rst_n`` is synchronized in partition N on ``portN_clk``. It clears
the port side, and the core side learns of it only through the FIFO reset
handshake, which clears both FIFOs. The core side abandons a line whose
last beat it has not yet popped from the inbound FIFO. Such a write has not
been counted, because the order tracker counts a write only on its last
beat, so the fence state stays consistent. A line buffer starts into the
outbound FIFO only while the port side is out of reset, so receive lines
for device N stay in the receive queue until the reset ends. The core side
keeps its counters, windows, tag table and fences.

``reg_rst_n`` is synchronized in the top on ``reg_clk`` and clears only the
register port front end. The core side sees the reset only as the request
falling through its synchronizer, so it completes an access whose request
had already crossed and starts no other.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until the synchronizers that carry it have asserted, the
handshakes that it starts have completed and the registers that it clears
have seen at least one clock edge. The lengths specified in the
Dibrugarh-POB interface are compared below with the longest chain of each
reset. A reset synchronizer is counted at its full three cycles, although
it asserts at once. The crossing of a synchronized level takes at most
three cycles of the receiving clock (two stages and one cycle of phase),
so the FIFO reset handshake clears both sides of a FIFO within five
cycles of each clock. A port cycle is 1.06 core cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain
     - cycles needed
     - minimum length
   * - ``core_rst_n``
     - top reset synchronizer (3), two distribution stages (2), partition
       reset synchronizer (3), FIFO reset handshake (5 core and 5 port
       cycles), and in ``reg_clk`` the register port's core reset
       synchronizer (3) and the edge that clears its acknowledge
       synchronizer (1)
     - 3 + 2 + 3 + 5 + 5.3 = about 19 core cycles, and 3 + 1 = 4 reg
       cycles (40 ns, 43 core cycles at 941 ps and 45 at 888 ps)
     - 64 core cycles
   * - ``portN_rst_n``
     - port reset synchronizer (3 port cycles), FIFO reset handshake (5
       port and 5 core cycles)
     - 8 port cycles and 5 core cycles
     - 32 ``portN_clk`` cycles and 32 ``core_clk`` cycles
   * - ``reg_rst_n``
     - front end cleared (1 reg cycle), an access already on the register
       bus completes (up to 10 core cycles), the fall of the request is
       seen in ``core_clk`` (3) and the acknowledge falls (1), which is
       seen in ``reg_clk`` (3) before the front end leaves reset
     - 14 core cycles (1.3 reg cycles) and 4 reg cycles, about 6 reg
       cycles
     - 16 ``reg_clk`` cycles

Each length covers its chain at least two and a half times over, whatever
cycle of a transfer between clocks the reset arrives in, except the
``reg_clk`` chain of ``core_rst_n``. The 64 core cycles last 60.2 ns at
941 ps and 56.8 ns at 888 ps, and cover that chain 1.5 and 1.4 times.
The margin is kept because the lengths are an integration rule and cost the
chip nothing. The FIFO reset handshake also completes after a shorter
reset.

Release and the start exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link and the core sides of both bridges form one reset domain. The two
core resets are asserted together and released within 128 core cycles of
each other. After release each bridge waits 256 core cycles before it
sends its start. The earlier bridge's start therefore leaves at least 128
cycles after the later bridge has left reset, which is far more than the
eight cycles that the later bridge needs to release its synchronizers and
distribution stages. A start never meets a bridge in reset.

Traffic waits for both the peer's start and the acknowledge of the
bridge's own start. The acknowledge is needed because the link keeps no
order: a bridge that sent writes as soon as the peer's start arrived could
have them overtake its own start, and the peer would drop them before its
exchange completed. Once a bridge holds the acknowledge, the peer has
received its start and accepts everything that follows.

Modes, scan and clock gating
----------------------------

The block has two timed modes:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``port0_clk`` to ``port7_clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all registers

``pob_clock_mux`` selects ``scan_clk`` at the root of each functional clock
when ``test_mode`` is high. The partition muxes its ``core_clk`` and
``port_clk`` from its ``scan_clk`` pin, and the top muxes ``core_clk`` and
``reg_clk`` for the top's registers. ``test_mode`` also holds the reset
synchronizer outputs inactive, so scan controls all other registers. The
flops of the reset synchronizers keep their asynchronous clear and stay out
of the chains.

All other registers are scan flops. Each partition has four chains and
the top four more, 36 in all, and each partition chain has separate pins
at the top (``scan_in[4N+7:4N+4]`` and ``scan_out[4N+7:4N+4]`` for
``u_portN``, see Dibrugarh-POB interface, section Top pins).

The chains are stitched after global placement, by location. The scan
flops of a level are grouped by clock root, which is the net behind the
level's clock mux, and each group is ordered in a serpentine over bands of
four rows. The order is then cut into four chains of equal length. The two
stages of a ``pob_sync`` stay next to each other, first stage first, so
the output of a first stage reaches only its second stage and no chain
ends on a first stage. Where a chain moves from one clock tree to another,
a ``DLLx1`` lockup latch clocked by the clock of the last flop holds its
bit through the high phase of that clock. Each ``scan_in`` and
``scan_out`` pin has a ``BUFx2`` beside it. The stitch stage lists the
chains of each level, with the length, lockup latches and polarity of
each, in build/LEVEL/scan_chains.tsv, and the shift order in
scan_chains.order. Every scan flop of the library has an inverted output
only, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - lockup latches
   * - ``pob_port``
     - 14,660 (12,792 on ``core_clk``, 1,868 on ``port_clk``)
     - 3,665 each
     - one, in chain 3, from the core tree to the port tree
   * - ``pob_top``, own registers
     - 8,756 (8,673 on ``core_clk``, 83 on ``reg_clk``)
     - 2,189 each
     - one, in chain 3, from the core tree to the register tree

All 36 chains shift at once, so a full load takes 3,665 cycles of
``scan_clk``, 36.7 us at 100 MHz.

In shift mode the resets are held inactive by case analysis. The checks
from clock to functional data input of every ``SDFH`` scan flop are
disabled, because with ``scan_en`` high every flop captures its shift
input.

Clock gates are instantiated through ``pob_clock_gate``, an integrated
clock gate whose test input takes ``scan_en``, so all gates are open in
shift mode. Gates sit at the root of register groups that load together:
FIFO entries, tag-table entries, line buffers and window registers.

Floorplan
---------

.. code-block:: text

                    north: link pins, core_clk
    +------------------------------------------------------+
    |                      link band                       |
    | P0 |  | TX hdr |                 | RX hdr |  | P4 MY |
    |    |  | TX 0   |                 | RX 0   |  |       |
    | P1 |  | TX 1   |      spine      | RX 1   |  | P5 MY |
    | P2 |  | TX 2   |                 | RX 2   |  | P6 MY |
    | P3 |  | TX 3   |                 | RX 3   |  | P7 MY |
    |                    register band                     |
    +------------------------------------------------------+
                 south: csr pins, reg_clk, scan_clk

Four partitions stack on the west edge in R0 and four, mirrored (MY), on
the east edge. Device pins face outward and lie on the die edge, with each
partition's port clock, port reset and scan pins beside it. Core pins face
the central column in the order of the spine's buses. The transmit macros
form the west half of the column in MY and the receive macros the east
half in R0. The macro pins lie on the west edge of the macro in R0, so
all SRAM pins face the spine between the two halves. The header macros
sit at the north ends, nearest the link. The link band under the north
edge holds the link registers, and the register band above the south edge
holds ``pob_csr``.

Partition size
~~~~~~~~~~~~~~

Registers are about half of the partition's cells, so its area is
estimated from its storage:

.. list-table::
   :header-rows: 1

   * - storage
     - registers
   * - inbound and outbound FIFOs, 8 entries of 180 and 183 bits
     - 2,900
   * - tag table, 32 entries of address, beat, next pointer and free bit
     - 5,820
   * - four transmit line slots and two receive line buffers, 576 bits
       each
     - 3,460
   * - windows, order state, counters and pin registers
     - 1,800
   * - total
     - about 14,000

The plan had two transmit line slots and 12,800 registers. At 0.365 um2 a
scan flop and about 0.08 um2 for each other cell, its 24,000 cells gave
0.23 um2 a cell. Scan flops add 0.073 um2 to each register of the
synthesized netlist. The measured column below is from run place-88c407b
(see Port rate and the second placement of both levels in runs/), whose
floorplan stage sizes the partition from the synthesized cell area with
every flop counted as its scan twin.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - place-88c407b
   * - cells
     - 24,000
     - 26,892
   * - registers
     - 12,800
     - 14,663
   * - cell area with scan
     - 5,570 um2 (0.23 um2 a cell)
     - 6,758 um2 (0.25 um2 a cell)
   * - partition core at 58%
     - 9,520 um2, 98 um square
     - 11,734 um2, 108.4 x 108.3 um
   * - partition with its 1.08 um core margin
     -
     - 110.5 x 110.4 um
   * - stack, four partitions and three channels
     - 4 x 98 + 3 x 12 = 428 um
     - 4 x 110.4 + 3 x 10.8 = 474.1 um
   * - SRAM column, 4 x 84 um + 42 um and four gaps of up to 12 um
     - 378 to 426 um
     - 426 um

The floorplan uses channels of 10.8 um (40 rows), inside the 12 um limit.
The stack is taller than the column, so the column is centred on the
stack with gaps of 12 um, and only some gaps can stand in line with
partition channels.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - content
     - plan
     - place-88c407b
   * - eight partitions
     - 76,830 um2
     - 97,654 um2
   * - eight 256x128 and two 256x64 macros
     - 12,640 um2
     - 12,640 um2
   * - top cells with scan
     - 4,140 um2 (18,000 x 0.23)
     - 4,924 um2
   * - tap cells
     -
     - about 630 um2
   * - total at 52% utilization
     - 180,000 um2
     - 222,787 um2
   * - core at a width to height of 1 to 1.5
     - 346 x 520 um
     - 385.4 x 578.1 um
   * - die with its 2.16 um core margin
     -
     - 389.7 x 582.4 um

The top's own logic synthesizes to 27,858 cells and 4,285 um2 before scan
(see Top-level microarchitecture, section Synthesis estimate). That is 55%
more cells than planned but close to the planned area, and scan flops add
about 640 um2. The core is taller than the stack, so its height follows
from the utilization and not from the stack. Across the width the placed
top leaves a spine of about 109 um between two partitions, two channels
and two macro columns (16.72 um) on each side. Along the height it leaves
a link band of about 52 um above the stack and a register band of the
same height below it. The link registers are held in the link band, where
the placer would otherwise pull them towards the spine and out of their
301 ps.

.. list-table::
   :header-rows: 1

   * - target
     - value
     - checked by
   * - partition utilization
     - 58%, standard cells and taps over the core, at floorplan with scan
     - own script
   * - top utilization
     - 52%, top cells, SRAMs and partitions over the core, at floorplan
     - own script
   * - partition shape
     - square
     - own script
   * - top shape
     - width to height about 1 to 1.5
     - own script
   * - channels
     - at most 12 um between partitions, between a partition and an SRAM,
       and between SRAMs
     - own script
   * - routing layers
     - partition M2 to M6, top M2 to M7, only M7 over a partition
     - sign-off and own script

The project's floorplan check judges these targets on the floorplan with
scan flops and again on the final layout of each level. On the final
layout each partition must stand on its edge of the core, ``u_port0`` to
``u_port3`` from north to south on the west and ``u_port4`` to ``u_port7``
on the east, and every channel beside a partition must be the planned
10.8 um to within one row (0.27 um). The gaps in a memory column may be up
to 12 um. The final die must be the floorplan's. Its utilization, which
includes the clock tree and the repair and hold buffers but no fillers, is
reported without a limit, because the target is stated at floorplan.

Column crossing
~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run north to south, so M6 is the
only horizontal layer that crosses a macro column. A partition's core-side
signals all cross one column on their way to the spine:

.. list-table::
   :header-rows: 1

   * - bus
     - signals
   * - ``tx_``
     - 326
   * - ``tx_flag_``
     - 217
   * - ``rx_``
     - 323
   * - ``tok_``
     - 6
   * - ``cfg_``
     - 75
   * - ``core_clk``, ``core_rst_n``
     - 2
   * - total
     - 949

At a 64 nm pitch a 98 um span holds 1,531 M6 tracks. Before the crossing
was measured the top grid was held to 15% of M6 over the columns, which
leaves 1,301 tracks, so the crossing would use about 73% of them. The
partition of run place-88c407b spans 110.4 um, where 1,466 tracks are left
and the crossing uses 65%. In the trial global route of that run the
busiest band (``u_port5``) uses 65.9% of its 1,725 M6 tracks (see Port rate
and the second placement of both levels in runs/). The macros of a column
stand up to 12 um apart, where about 250 M4 tracks cross in each gap as
well. Partition pins are on M6. The crossing is checked on the top's global
routes. ``make
layout-crossing``, which ``make layout-pob_top`` includes, routes the top
database of the global routing stage again and counts, for each partition
band, the nets that cross the middle of its column on M6, M4 and M2, with
their share of the band's M6 tracks (build/pob_top/crossing.rpt). In the
first routed run each band carries 446 to 633 nets across on M6, 25.9% to
36.7% of its 1,725 tracks (the most at ``u_port2``), and 16 to 223 on M4
and 5 to 156 on M2 in the gaps.

The grid over the columns is sized from that count. In run
signoff-b41b6de the busiest band carries 34.4% of its M6 tracks across. A
0.288 um strap covers 4.5 tracks but blocks 7 with its spacing, so a grid
that covers 20% of M6 over a column blocks about 31% of the tracks, and the
crossing then fills at most half of the rest. The top grid may therefore
cover up to 20% of M6 over each column. The memories' own M6 straps (see
Power) cover 8.6% of M6 over the transmit column and 8.3% over the receive
column, and block 14 of every 84 tracks over the macros (17%). With them
the busiest band carries 33.2% of its tracks across (see Top grid over the
memory columns in runs/).

Routing
~~~~~~~

Routing keeps to the layers of the targets above, M2 to M6 in the
partition and M2 to M7 at the top, with clocks from M4 up. Global
routing holds back 0.25 of every layer in the partition, for the grid and
pin access, but only 0.05 at the top. At 0.25 the top's channels beside the
partitions' core edges overflowed, with 2,321 gcell edges short of tracks
beside ``u_port5``.

Setup and hold are repaired on the global routes, and the nets that
changed are routed again. The partition is repaired for slew and load
there as well. The top keeps the slew repair of placement, because a
second pass on its global routes buffered 30,901 nets and left 1,114 gcell
edges short beside ``u_port5``. Detailed routing follows and ends with a
final pass over the remaining violations. Antennas are checked, but ASAP7
has no antenna rules, so nothing is repaired. An ECO stage then
repairs setup and hold on extracted wires, in up to three rounds with
margins of 5 ps, and reroutes what it changed. The last stage fills the
rows, writes the final DEF and netlist and extracts the parasitics with
the kit's single set of RC rules, which serves every corner.

The table gives both levels of the first routed run, timed in functional
mode at SS on their extracted parasitics. The port clocks have no path of
their own at the top, because they only reach the partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pob_port``
     - ``pob_top``
   * - setup WNS, ``core_clk``
     - +31.0 ps
     - -44.8 ps, 107 endpoints failing, -773.2 ps in all
   * - setup WNS, ``port_clk`` or ``reg_clk``
     - +101.2 ps
     - +5,314.0 ps
   * - hold WNS at SS, ``core_clk`` and the other clock
     - +16.3 ps and +22.6 ps
     - -18.8 ps and +41.8 ps
   * - global routing, gcell edges over capacity
     - 0
     - 1, by one track
   * - detailed routing violations
     - 0
     - 448
   * - wire length
     - 267,179 um
     - 1,865,053 um
   * - utilization after the tree and repair, fillers left out
     - 63.0%
     - 53.3%

At the top the ECO stage undid all three of its rounds, because each
brought new violations or lost a check that had been met, so the final
layout keeps the detailed route. The top's worst setup paths end at the
write data registers of the transmit SRAMs and at the link input
registers. Two wires of the top run below M7 over a partition, which the
floorplan check fails.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its
power pins on M6. The top adds M7 straps over the whole die and joins the
partitions' M6 pins. Each SRAM has a grid of its own: M5 straps every
4.32 um for each supply, on every row of its M4 power pins, and M6 straps
every 5.4 um up to the M7 straps over it. The M7 straps are 21.6 um apart
for each supply, and their offset is chosen so that a VDD and a VSS strap
cross every SRAM. At the quarter-pitch offset of the other layers the
receive column had no VSS strap over it. Power enters at source points on
M7 that stand for the chip grid above.

The static IR-drop limit of 3% per rail is shared between the levels,
whose drops add: 1% inside a partition and 2% in the top. The macros are
counted at 3 mW for each 256x128 and 1.5 mW for each 256x64, 27 mW in all.
Cell power is taken from the workload run's activity.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - inside, after 28 ps or 30 ps uncertainty
   * - socket link, each way
     - 612 ps (65%; 578 ps in the 1.125 GHz grade) outside, from the clock of the top's register
       nearest the mean arrival of the top's own registers; the link
       registers sit at the pins
     - 301 ps for clock to output or setup, pin wire and the link
       registers' spread
   * - device ports, each way, at the partition's outer edge
     - 450 ps outside
     - 520 ps
   * - register port, each way
     - 4 ns outside
     - 5.97 ns
   * - partition core pins, each way
     - 560 ps outside the partition (530 ps in the 1.125 GHz grade)
     - 353 ps (330 ps), for a register and its wire to the pin
   * - link pins to receive SRAM write
     - at most four core cycles
     -
   * - fence answer at partition pins to released flag at its pins
     - at most four core cycles
     -
   * - every pin in shift mode, each way
     - 4 ns outside ``scan_clk``; a partition's ``scan_in`` pins take
       their data from 80 ps before the partition's own mean arrival
     -

The top's ``scan_in`` ports run by wire to the partitions' ``scan_in``
pins, so no register of the top stands between the two levels' budgets.
The top launches them from its reference register, whose ``scan_clk`` path
parts from the partitions' at the end of the scan trunk, and the
partitions' mean comes 25 ps after the top's at FF (section Clock trees).
At FF the 5% derates each way on about 470 ps of divergent insertion
(47 ps), the 25 ps lag and 5 ps for the spread of the means let the data
reach a partition up to 77 ps before its mean arrival, and the
partition's hold repair takes 80 ps as its budget. At SS the same sum is
about 115 to 130 ps, as the insertion and the lag grow; the repair's delay
cells, sized at FF, are 2.4 times slower there, so SS rests on the flat
check (+107.9 ps at these pins at SS in run signoff-01e1415, +23.8 ps at
FF).
With a budget of 0 ps flat timing
missed hold by 17.3 ps at SS and 25.8 ps at FF at these pins (run
signoff-fd9f714), which the top's level check cannot see, since the
partition's views carry no shift-mode arcs.

Each core-side partition pin is driven by a register or goes straight into
one, so a boundary path is one register, the partition wiring, the channel
and column crossing and the top's wiring to the next register. The 913 ps
left after uncertainty is split between the levels, so the flat path closes
when each level meets its share. The partition's 353 ps cover clock to
output and a buffered run of up to 40 um to the pin. The top's 560 ps cover
its register (60 ps), about 150 um of buffered wire across the channel and
the SRAM column (250 ps) and 100 ps of skew between the trees, with 150 ps
to spare. Flat timing across the boundary is checked with the partitions'
parasitics in place. In the 1.125 GHz grade the 860 ps left are split 530
ps outside and 330 ps inside: the partition's pins keep their register
and short wire well within 330 ps, and the top gives up the 30 ps of its
spare. The top's longest such path, the register bus from ``u_csr`` to the
north-east partitions, first failed by 7.0 ps in sign-off at SS and closed
only once its registers were held in the middle of the spine
(runs/grade_1125.rst, section Register bus). On the device side
``dev_out_ready`` is the one pin
with logic behind it. It enables the load of the ``dev_out_`` registers,
through a buffer tree of about 200 loads, within the 520 ps left inside.

The device budgets count, at both levels, from the mean clock arrival at the
partition's port registers. In the partition's SDC that is the register
nearest the mean (``at_mean_arrival``). At the top those registers lie
inside the partition's timing view, so the top's SDC gives each port a
virtual clock, ``portN_device_clk``, whose latency is the port clock's
arrival at the partition's ``port_clk`` pin plus the partition's own mean
arrival behind that pin at the same corner. The partition's view sessions
write that mean beside each Liberty view (``pob_port_CORNER_clocks.tcl``).
Timed flat, with the partition's netlist in place, the SDC counts from the
registers themselves.

The resets are asynchronous inputs at both levels. Each reset is released
through a ``pob_reset_sync`` in every domain that it clears, so its path
from the pin is bounded by one core period (941 ps, without clock latency)
and has no hold check. This holds for ``core_rst_n`` in the partition too.
The top drives it from a register, but inside the partition it only clears
``u_core_reset_sync``, so it is timed like ``port_rst_n``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - uncertainty
     - setup 28 ps on ``core_clk``, 30 ps on the port clocks, ``reg_clk``
       and ``scan_clk``, hold 8 ps
   * - corners
     - SS 0.63 V 100 C with 5% OCV for setup and hold, FF for hold
   * - SRAM derate
     - 10% on the macros' single view in all modes and corners
   * - hold buffers
     - under 10% of cell area at each level
   * - SLVT
     - at most 25% of cells at each level

The hold-buffer limit is shared out by source (estimates):

.. list-table::
   :header-rows: 1

   * - source
     - top
     - partition
   * - SRAM inputs (none with early offsets)
     - 1%
     -
   * - scan shift
     - 3%
     - 4%
   * - link inputs, 367 pins at zero minimum delay
     - 1%
     -
   * - partition boundary
     - 3%
     - 2%
   * - device port inputs
     -
     - 1%
   * - reserve
     - 1%
     - 2%
   * - total
     - 9%
     - 9%

Hold repair names every cell that it adds ``holdN``. The hold-buffer
share is the area of these cells over that of the level's own standard
cells, with fillers, taps, memories and partitions left out. The SLVT share
is the number of those standard cells whose names end in ``_ASAP7_75t_SL``
over the number of all of them. Both are judged on the final layout of each
level, and the SLVT share by area is reported as well.

Hold is repaired with the ``HB1xp67`` to ``HB4xp67`` delay cells, which the
platform bars by default, as well as buffers (see Clock trees above). The
clock trees are SLVT throughout, because SLVT buffers cut the partition's
mean ``core_clk`` insertion by about 60 ps against LVT ones. Other cells
become SLVT only where timing repair swaps them.

Measured on the final layout of the first routed run:

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - share of cell area
     - SLVT cells
     - SLVT share by count and by area
   * - ``pob_port``
     - 3,326 cells, 229.3 um2 of 7,348.9 um2
     - 3.1%
     - 1,437 of 32,938
     - 4.4% and 3.0%
   * - ``pob_top``
     - 10,986 cells, 729.3 um2 of 7,980.9 um2
     - 9.1%
     - 3,704 of 61,390
     - 6.0% and 6.3%

The top's hold-buffer share is just above the 9% planned by source and
close to the limit.

Ordering and progress
---------------------

The ordering rule and the fence protocol are specified in the
Dibrugarh-POB interface, sections Ordering rule and Fence protocol. The
reasons why they hold follow.

Neither stall can deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port takes its writes in order, so a full destination queue stalls all
later writes of that port, and a full tag table stalls the port until an
answer frees an entry. A held flag waits for an answer, and the answer
depends only on writes that the fence counted. Those writes were counted
after they left the inbound FIFO, so they are ahead of the stall, in the
line assembly, the transmit queue, the link or the peer. Their progress
depends on transmit queue space and link credits only. Space and credits
are freed by the peer writing lines into its receive queue and delivering
them to its devices, which never waits for a held flag or for a later
write of this port. The peer counts writes when they enter its receive
queue, not when they are delivered, so an answer never waits on a device.
Each wait therefore ends, provided the devices take the writes offered at
their ``devN_out_`` pins (see Dibrugarh-POB integration notes, section
Device ports).

The peer's compare cannot alias
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peer counts, for one remote port, local destination and epoch, only
the writes of that epoch, so its count can never exceed the number in the
token. It matches the token modulo 1,024 only when the writes still
missing are a multiple of 1,024. The writes of one port and destination
that have been counted at the sender but not yet at the peer are limited
by the space they can occupy:

.. list-table::
   :header-rows: 1

   * - place
     - lines at most
   * - four line slots of the partition and the top's pipeline registers
     - 6
   * - transmit destination queue
     - 32
   * - link and the peer's input, bounded by the link credits
     - 32
   * - link and receive pipeline registers
     - 8
   * - total
     - 78

So fewer than 128 writes can be missing, far fewer than 1,024, and a match
means that all writes of the epoch have been written at the peer. The
release of a flag at once uses the written bit and never the count,
because a count that has wrapped to zero would look like an empty epoch.

One epoch bit is enough
~~~~~~~~~~~~~~~~~~~~~~~

Only one fence for each port and destination is in flight. When the
partition sends a fence it flips the epoch, and it sends the next fence
only after the answer to the previous one has returned. That answer was
sent when the peer had counted all writes of the old epoch, and the
peer's count for that epoch was then cleared. At any moment the writes in
flight therefore belong to at most two epochs: the current one and the
one whose fence is in flight. When the epoch bit comes back to a value,
the writes of its previous use have all been counted and its count starts
again from zero. The peer holds at most one token for each remote port and
local destination, which is why its 64 token slots are enough.

Eight flag lines are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flag released by an answer counts as a write of the current epoch and
sets the written bit, so the next flag of the same port and destination
cannot be released at once. It needs a fence whose count includes the
released flag, and the peer answers that fence only after the released
flag has been written into its receive queue, which means that the flag
has left the transmit queue. Each port can therefore have at most one
answer-released flag for each destination in the transmit queue, so eight
lines for each destination queue, one for each port, are enough. Flags
released at once travel on the ``tx_`` path under grant and use the
24 lines shared with data.

Cost of a flag
~~~~~~~~~~~~~~

The written bit is cleared only when a token leaves, and the flag that the
answer releases sets it again in the new epoch. A flag is therefore
released at once only while nothing has been written to its destination
since the core reset. Any later flag waits for a fence and costs one
round trip to the peer. With one fence in flight for each port and
destination, the flags of one port to one destination are released at
most one for each round trip, while data writes go on past them.

Verification
------------

The specification and a SystemVerilog reference model come before the
RTL. The reference model tracks the accepted writes of both bridges, the
windows and the counters, and states for each delivered write whether it
was allowed: exactly once, after every earlier write from its port to its
destination if it is a flag, or lost only to a reset.

The self-checking top-level testbench is written from this specification
and the interface, independently of the RTL. It drives the link from a
peer model that reorders writes, tokens, answers and credits, and checks
every delivered write against the reference model. Each run is selected
by name:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - all eight ports write 64-byte data to every destination in both
       directions. The run prints ``FIGURE tx_cycles_per_kwrite`` and
       ``FIGURE rx_cycles_per_kwrite``, the core cycles in which 1,000
       consecutive writes in steady state leave at the ``link_tx_`` pins
       and reach the ``devN_out_`` pins, which must both be at most
       2,000. Its activity is used for power.
   * - ``port_rate``
     - each port alone sends 32 four-beat writes at one beat per port
       cycle to a destination whose device always takes them. At most
       135 port cycles may pass from the first to the last beat taken at
       ``devN_in_``, which is 127 at one beat per port cycle and eight for
       the first line's map, decision and grant.
   * - ``fence``
     - 1,024 and 2,048 writes to one destination, then a flag, while the
       link holds back early writes, and two and eight flags in a row
   * - ``answers``
     - 32 and 16 flags held on two partitions and answered in bursts, a
       destination whose device is stalled, tokens that arrive before
       their data, from every remote port to every destination in both
       epochs
   * - ``port_reset``
     - each port reset in mid-traffic, and a port reset in each cycle of
       a write across the FIFOs in both directions
   * - ``core_reset``
     - core resets in mid-traffic with writes in flight at the peer and
       at the devices, a register access in the first cycle after the
       reset, a register port reset during an access
   * - ``resets``
     - all resets together, at their minimum lengths, with an access in
       the first cycle after them, then traffic in test mode, which is
       entered two ``core_clk`` edges into a core reset at the bridge's
       pin and must keep every window, counter and credit
   * - ``link_error``
     - a start and an acknowledge that arrive after the exchange, and the
       recovery by core reset
   * - ``start``
     - core resets released up to 128 cycles apart, with late starts and
       acknowledges and writes sent across the exchange
   * - ``registers``
     - all registers, unmapped addresses, window edges and overlaps,
       back-pressure, misses and fragments, and every field of every
       window of ports 0 to 3 written with its own value and read back
       after all are written
   * - ``windows``
     - every field of every window of ports 4 to 7, written and read
       back in the same way, while every port sends more than 256
       one-beat writes that hit no window. Hits follow, and
       ``MISS_COUNT`` and ``WRITE_COUNT`` of every port must read exactly
       the model's counts.
   * - ``random``
     - random traffic, link delays and device back-pressure on all ports
   * - ``miss_count``
     - 65,536 one-beat writes that hit no window on every port, after
       which ``MISS_COUNT`` must read 0x00010000 and ``WRITE_COUNT`` zero,
       then a core reset, after which both must read zero

The ``miss_count`` run is the only way to carry a count into its third
byte, and takes 262,144 core cycles at one decision every four. It lasts
about a minute, and about three in the mutant check's simulation of the
mutated netlist, so it stands apart from the twelve short runs as an extra
bench in both sign-off configurations. The sign-off command runs it in its
coverage and mutants checks, but not in its bench check, and does not count
it at a release.

The test-mode step of the ``resets`` run relies on two facts that the
interface gives only together: a core reset reaches the registers of the
top and of the partitions through the synchronizer and two registered
distribution stages, and ``test_mode`` holds every reset inactive. A reset
that has seen two ``core_clk`` edges when the clocks stop has therefore
acted on no register, and nothing may be cleared when test mode starts.
The specification does not say more about a reset cut short by test mode.

Assertions in the RTL run in all simulations, among them the release of
a flag within four cycles of each answer, the write of each received
beat by edge 4 and the one-bit change of each FIFO pointer step (see
Top-level microarchitecture, section Checks in the RTL, and Port partition
microarchitecture, section Dual-clock FIFOs). The ``resets`` run is
repeated from four random start states of the design. Two standalone
checks complete the runs: ``pob_async_fifo_tb`` runs the dual-clock FIFO
at depths 8, 9 and 10 through wraps and resets, and ``pob_sram_model_tb``
rewrites a line with zeros and reads it back from the macro model.

Mutants are run by the sign-off command from the first landing whose
testbench passes. A mutant that the runs leave alive gets a better test,
or a proof that it changes no output. ``make mutant-proofs`` builds a
mutant's module beside the original and proves with abc pdr, from a
start of zeros, that the outputs of the pair agree in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - mutant
     - why no output changes
     - bad input
   * - ``pob_order_track``: bit 0 of ``fence[0]`` stuck at 0 in the answer
       compare
     - the fence state never takes the unused code 3, so ``FLIGHT`` is
       still told from the other states by bit 1 alone
     - pending read as in flight
   * - ``pob_port_rx``: ``!rx_credit`` inverted in the owed count
     - the count then runs one higher while a credit pulse is out, and
       never wraps, because a line takes two cycles on the pins and the
       pulses are spaced; the proof assumes the receive handshake as the
       interface gives it
     - stray second halves on every cycle

The order tracker's proof compares every output. The receive path's
compares ``rx_credit`` and ``fifo_push``, and leaves out ``fifo_data``,
which comes from the gated line buffers and the beat count alone. The
owed count reaches neither, and the gated flops would need a clock model
that the proof does not have.

Runs ``mut-top`` and ``mut-port`` of the sign-off command's mutants
check, on commit a109077, caught 29 of 30 mutants and 18 of 20 in control
logic at the top, and 28 of 30 and 19 of 20 in the partition. Without the
extra bench, as at a release, 28 of 30 are caught at the top and 27 of 30
in the partition. The partition's two other survivors in the first draw
are the two proved above. Four survivors are neither caught nor proved:

* at the top, a port's inbound write-pointer synchronizer with one stage
  instead of two, and the outbound FIFO's core side staying in ready,
  instead of stepping back to clear, when a core reset arrives there.
  Without metastability in simulation, each only moves by a cycle or a
  few when lines reach the partition's core side or the device after a
  reset, and the interface gives neither time.
* at the top, the inbound FIFO's read side active in the one cycle
  between the partition's core reset and its next edge, and in the
  partition, the window map loading its result in every cycle. Both
  change only registers that every consumer reads after the next lookup
  or after the reset, so no output should change, but no proof has
  finished for either.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol, and were written before its RTL: a
message model at two ports and two destinations with a link that reorders
everything and a count narrowed so that it wraps, and a cycle model of the
tag-table pipeline of one partition, with an answer, a token and a new
flag in the same cycle. They run with ``make model``, outside CI. Their
state, checks, run figures and what they leave out are given in
Dibrugarh-POB protocol models.

Neither model found a fault in the protocol, and both complete without
error. Their findings and the decisions taken with them are:

* The pipeline model found that a token slot given to the lowest pending
  destination can pass over another pending destination for as long as
  answers return faster than token credits. Nothing deadlocks, but the
  wait has no bound. The partition now gives token slots in turn, so each
  other destination takes at most one slot ahead of a pending one.
* A token leaves some cycles after its flag, and its count includes every
  write counted before it leaves. The Dibrugarh-POB interface, section
  Fence protocol, states this.
* Link credits and queue sizes are left out of the message model, because
  they only delay lines. Their bounds are derived above, in The peer's
  compare cannot alias and Eight flag lines are enough.
* The receive queue of a destination delivers in slot order, so the
  ordering rule is checked where a line enters the queue.
* Progress is shown by an invariant with arrival rules that are always
  enabled, because a liveness check at this size ran past five minutes.

``make model`` also reruns each counterexample from a copy of the model
with the fault put back, and fails unless the run stops at the expected
check. Each counterexample is a testbench case:

.. list-table::
   :header-rows: 1

   * - fault put back
     - testbench case
   * - release at once when the count is zero (R1)
     - ``fence_count_wrap``
   * - a released flag that does not set the written bit (R2)
     - ``fence_flag_after_flag``
   * - a count too narrow for the writes in flight
     - ``fence_token_before_data``
   * - a token leaving while a released flag is in A2
     - ``flag_lane_answer_then_token``
   * - token slots to the lowest pending destination
     - ``token_slot_wait``

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off uses the installed sign-off command, configured in signoff/ for
each level. The project's own checks cover what it does not measure. Each
has a make target, and a target of the same name ending in ``-case``
(``-cases`` for the layout checks) requires it to fail on its bad inputs
from tests/cases:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - target
     - checks
     - bad input
   * - ``scan-shift``
     - A random pattern through every chain of the final netlists in
       shift mode, starting from an unknown state. Each chain must give
       back the pattern after exactly its listed length, with its listed
       polarity. The top is simulated with the partitions' netlists, so
       all 36 chains shift.
     - the partition with the shift inputs of two flops in the middle of
       chain 1 swapped
   * - ``mutant-proofs``
     - Each mutant listed under Verification above as proved, against the
       RTL, from a start of zeros (abc pdr).
     - a mutant that answers a pending destination, a receive environment
       that sends stray half-lines
   * - ``reset-x``
     - The RTL of each level in the four-state simulator. After each
       reset, alone and with the others, no valid, ready, request, first,
       abort, credit or acknowledge output may be unknown in any core
       cycle.
     - the egress with the reset of its abort state removed
   * - ``flat-timing``
     - Setup and hold of the top with all eight partition copies and
       their extracted parasitics, in both modes at SS and FF, with the
       failing paths sorted into top ports, between levels, inside the top
       and inside a partition.
     - a ``core_clk`` period of 500 ps
   * - ``clock-tree-check``
     - At SS, TT and FF, from the top's clock pins and from the
       partition's own: insertion (600 ps for ``core_clk`` and 350 ps for
       the port clocks at the top, 300 ps for both inside the partition),
       skew outside the schedule, each scheduled offset early, within
       150 ps and within its tolerance of the listed value (Dibrugarh-POB
       skew schedule, section Offsets and tolerance), and the mean arrival
       of each partition copy against the top's registers, all in functional
       mode. The slew at every pin of every tree against the constraints'
       limit, in both modes.
     - an offset of 200 ps, the ``core_clk`` pin of ``u_port3`` behind
       six hold buffers, a slew limit of 5 ps
   * - ``skew-schedule``
     - The skew schedule on the routed tree: every scheduled offset at SS,
       TT and FF, the insertion and the skew outside the offsets of every
       functional clock at both levels, from the clock-tree check's
       sessions, and the worst paths launched and captured by each
       scheduled group at SS and FF. It writes the measured tables of the
       Dibrugarh-POB skew schedule.
     - the schedule with one memory listed 60 ps earlier than built
   * - ``layout-checks``
     - At floorplan and on the final layout of each level: utilization,
       core and die shape, partition places and orientation, channels,
       keep-outs, pin sides and order, macro orientation, grid and routing
       layers, scan flops and chains. Hold-buffer area and SLVT share on
       the final layout.
     - a wrong utilization setting, a rotated partition, a tall die, a
       partition off its edge, wide channels, an open shift input, cells
       named as hold buffers, SLVT scan flops

``make layout-crossing`` reports the column crossing of each partition
(see Floorplan, section Column crossing) without a verdict. ``make
signoff`` builds both levels to GDS, runs the sign-off command on each and
then every check above with its bad input, and counts the steps that
fail. The landing checks (``make ci``) run the
mutant proofs, the four-state reset, the floorplan check on the placed partition and the scan
shift of the routed partition, each with its bad input.

The sign-off command's coverage check requires the testbench to cover 90%
of the RTL's lines and branches at each level. CI runs it at both levels
on every landing. In run ``mut-top`` the top's RTL, which includes the
partition, was covered to 99.1% of lines and 98.75% of branches, and in
run ``mut-port`` the partition to 99.6% of both, by the twelve runs alone.

The tools that run synthesis, layout, simulation and equivalence, with
their versions, are listed in tools/.

RTL freeze
~~~~~~~~~~

The RTL of the 1.0625 GHz grade was frozen at commit ab2d206, and the RTL
of both grades at commit 0e48494, which adds the 1.125 GHz grade's receive
loop (``POB_RX_SHORT_LOOP``, set by that grade's design files) for the
grade's failing workload run at 888 ps. The RTL of both grades is now
frozen at commit 9328573, the last commit that changed rtl/. It mends the
register port across a core reset, for the ``core_reset`` run's failing
register accesses, and changes the top alone. The grade adds no cell
area, so its outline is release 1.0.1's (12,210 um2 for the partition,
226,940 um2 for the top), held as a ``die_area_um2`` goal in its
configurations. A later change to the RTL needs a reason from
a report, a review or a failing test, and its commit message gives it.
