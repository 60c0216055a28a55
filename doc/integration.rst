Dibrugarh-POB integration notes
===============================

Dibrugarh-POB is delivered as one hardened block, ``pob_top``, which
contains eight placements of the hardened partition ``pob_port`` and ten
SRAM macros. There is one bridge per socket, and the two bridges talk
through the chip's socket link controller. The pins, formats and protocols
are specified in the Dibrugarh-POB interface, and the design and its
budgets in the Dibrugarh-POB specification. This manual lists what the
chip must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - pin location
     - relation
   * - ``core_clk``
     - fabric PLL
     - 1.0625 GHz
     - north edge, centre
     - the link controller runs on the same clock
   * - ``port0_clk`` to ``port7_clk``
     - device port controller N
     - 1.0 GHz
     - beside partition N
     - asynchronous to ``core_clk`` and to each other
   * - ``reg_clk``
     - management controller
     - 100 MHz
     - south edge
     - asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz
     - south edge
     - shift mode only

The block's input and output delays are taken at the mean clock arrival of
the registers behind each interface, so the chip must balance the clock of
the link controller and of each port controller against the block's
insertion delay. It is planned at 600 ps for ``core_clk`` and 350 ps for
the port clocks, and the figures as built are given in the Dibrugarh-POB
specification, section Clock trees. The block leaves these times outside
its pins, each way:

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
   * - socket link (``link_tx_``, ``link_rx_``)
     - 612 ps
   * - device ports (``devN_in_``, ``devN_out_``)
     - 450 ps
   * - register port (``csr_``)
     - 4 ns

Each clock must run while a reset that clears its domain is asserted,
because the minimum lengths count cycles of running clocks. A port whose
device is absent still needs its port clock, or the reset handshake of its
FIFOs never completes and lines for that port collect in the receive
queue.

Resets
------

All three resets are active low, may be asserted at any time without
regard to the clock, and may be released at any time. The block
synchronizes them itself.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - rule
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - asserted at both sockets together and released within 128
       ``core_clk`` cycles of each other
   * - ``portN_rst_n``
     - 32 ``portN_clk`` cycles and 32 ``core_clk`` cycles
     - any time, alone or with the others
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - any time

The link and the core sides of both bridges form one reset domain. The
chip must drive the two sockets' ``core_rst_n`` from one reset event and
reset the link controller with it. A core reset of one socket alone is a
link error at the peer: the peer sets ``LINK_STATUS.error`` and stops
sending until both sockets have been reset again. The release window of
128 cycles is what keeps a start message from arriving at a bridge still
in reset, so it must hold across all reset sequences of the chip,
including the first after power-up.

What each reset loses is listed in the Dibrugarh-POB interface, section
Clocks and resets. In short, a core reset loses all writes not yet
delivered at a device port in both directions, a port reset loses the
writes of that port not yet through its inbound FIFO and the lines in its
outbound FIFO, and a register reset loses the access in progress.

Socket link controller
----------------------

The link controller must do the following:

* Run on ``core_clk`` and meet 612 ps each way at the block's north-edge
  pins.
* Keep a write's header and two half-lines together. The receiving bridge
  must see the header and half-line 0 in one cycle and half-line 1 in the
  next, with no other write on the data lane in between.
* Deliver every write, control message and credit exactly once, the start
  and its acknowledge included. The order between them may change freely.
* Discard everything it holds when the core reset is asserted, and deliver
  nothing from before the reset after it.
* Carry one message a cycle on each lane in each direction. The lanes have
  no back-pressure. Data flow is limited by the bridges' credits, and
  a bridge sends at most one answer every two cycles.

The controller never needs to interpret the lanes. The start exchange, the
credits and the fence protocol are carried end to end between the two
bridges.

Device ports
------------

A device controller connects to ``devN_in_`` and ``devN_out_`` with the
valid and ready rules of the Dibrugarh-POB interface, sections Device port
in and Device port out. In addition it must:

* Drive bits 63:51 of ``devN_in_header`` as zero.
* Discard each outbound write in which it sees ``devN_out_abort``. A core
  reset that cuts off a write in progress completes it with aborted beats,
  and the device must keep taking them.
* Take outbound writes without waiting for its own inbound writes to be
  accepted. A device that makes ``devN_out_ready`` depend on
  ``devN_in_ready`` can stall the bridges of both sockets, because the
  peer's credits return only as lines are delivered.
* Expect ``devN_in_ready`` to stay low during any reset of the port or the
  core side, and until the FIFOs of the partition have been cleared.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` (see Dibrugarh-POB interface, section Top pins). The host
starts the next access only after ``csr_ack`` has fallen.

Bring-up after each core reset:

#. Keep all clocks running and release the resets as above.
#. Read ``ID`` (0x504F4201) to check the port.
#. Program the windows of each port in use (``WIN_BASE_LO`` to
   ``WIN_CTRL``). Windows read as disabled after a core reset, and a write
   that hits no window is dropped and counted in ``MISS_COUNT``.
#. Poll ``LINK_STATUS`` until bit 3 (link up) is set, and check that bit 4
   (error) is clear.
#. Let the devices send.

Writes accepted before the link is up are kept in the transmit queue and
sent once the start exchange is complete. A window change applies from a
point inside the port's stream of writes (see Dibrugarh-POB interface,
section Registers), so a window should be changed only while its port is
idle.

Scan
----

The block has 36 scan chains, four in the top and four in each partition,
each on its own pins.

.. list-table::
   :header-rows: 1

   * - pins
     - chains
     - location
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top
     - south edge
   * - ``scan_in[4N+7:4N+4]``, ``scan_out[4N+7:4N+4]``
     - partition N
     - beside partition N

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all registers

``test_mode`` holds the resets inactive and must be static in each mode.
``scan_en`` needs a buffer tree at chip level like any high-fanout test
signal. The chain lengths and shift times are given in the Dibrugarh-POB
specification, section Modes, scan and clock gating.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains,
switches or retention. The top grid has M7 straps over the whole die, and
the chip grid connects to them from above. The static IR drop inside the
block is limited to 3% of the supply per rail, of which 1% is spent in a
partition and 2% in the top, measured from the M7 connection points. The
chip grid's own drop comes on top of this. The SRAM macros are counted at
3 mW for each of the eight 256x128 and 1.5 mW for each of the two 256x64,
27 mW in all. The cell power is to be taken from the activity of the
workload run and has not been computed yet.

Hand-off views
--------------

The block measures 389.7 by 582.4 um, and the partition 110.5 by
110.4 um. ``make signoff`` builds every view together with its checks, and
``make layout`` builds the same views alone. They are written to the build
folder, build/pob_port for the partition and build/pob_top for the top.
The constraints are handed over as they stand in constraints/.

.. list-table::
   :header-rows: 1

   * - view
     - ``pob_port``
     - ``pob_top``
   * - GDS
     - pob_port.gds
     - pob_top.gds, with the partition's GDS in it
   * - LEF abstract
     - pob_port.lef
     - not built
   * - Liberty at SS, TT and FF
     - pob_port_slow.lib, pob_port_typical.lib, pob_port_fast.lib
     - not built
   * - mean register clock arrival at SS, TT and FF
     - pob_port_slow_clocks.tcl, pob_port_typical_clocks.tcl,
       pob_port_fast_clocks.tcl
     - not built
   * - netlist, with scan chains
     - final.v
     - final.v
   * - DEF, placed and routed
     - final.def
     - final.def
   * - SPEF, one set for every corner
     - final.spef
     - final.spef
   * - SDC, modes ``func`` and ``shift``
     - constraints/pob_port.func.sdc, constraints/pob_port.shift.sdc
     - constraints/pob_top.func.sdc, constraints/pob_top.shift.sdc
   * - scan chains
     - scan_chains.tsv, scan_chains.order
     - scan_chains.tsv, scan_chains.order
   * - skew schedule
     -
     - clock_offsets.tsv

The GDS is the routed DEF merged with the layouts of the standard cells in
KLayout, and at the top with the partition's GDS as well. The kit has no
layout for the SRAM macros, so ``fakeram_256x128`` and ``fakeram_256x64``
stay empty cells in the top's GDS. The netlist is written before the rows
are filled, so it lists the tap cells but no fillers. The SPEF is
extracted from the final layout with the kit's single set of RC rules,
which serves every corner.

The partition's abstract and its timing models are made from the routed
partition with its extracted parasitics, each corner in a session of its
own. The abstract covers every layer that the partition occupies, so the
top routes over a partition on M7 only. The timing models are written
from the functional constraints without their ``set_driving_cell``,
which would otherwise be counted into every arc of the model. Their arcs
from ``core_clk`` and ``port_clk`` include the partition's own trees.

The constraints take the input and output delays of each interface from
the mean clock arrival at the registers behind it, through the sign-off
command's SDC helpers, which they read. At the top the registers behind
the device ports are inside the partitions' views, so the top's
constraints read each partition's mean port-clock arrival at the corner
from its ``_clocks.tcl`` file and give each device port a virtual clock
with that latency added to the port clock's arrival at the partition pin;
the file is written by the same session as the Liberty view of that
corner. The scan chain table gives, for
each chain, its scan input and output, its length in flops, its lockup
latches and whether it inverts. The order file lists each chain's flops in
shift order. The skew schedule lists each SRAM macro and link receive
register with its offsets at SS and FF in ps ahead of the mean arrival at
the top's own registers, the tree net that clocks it and the paths that the
offset serves. The Dibrugarh-POB skew schedule gives the same offsets as
measured on the routed tree.

The top reads the partition only through its views. Its layout reads
pob_port.lef and the Liberty model of each corner that a stage times, and
any change in these files makes the top's layout run again. The sign-off
command reads the abstract, the GDS and the three Liberty models, and the
GDS merge reads the abstract and the GDS. The project's own flat timing
and clock-tree checks read the partition's netlist and SPEF instead, once
for each of the eight copies, so that paths through the hierarchy are
timed on wires and not on a model.

Open items
----------

* The SRAM macros have a single typical timing view, so their timing and
  power figures are estimates.
* The block is not yet signed off. The sign-off status and any target still
  missed are listed in signoff/pending and in the README.
* The SRAMs have no built-in self-test, and capture with ``test_mode`` high
  and ``scan_en`` low is not one of the signed-off modes.
* The top's clock trees of the first routed run miss the insertion, skew
  and slew targets, so the insertion delays to balance against may still
  change.
* The top has no LEF abstract or Liberty model of its own yet.
