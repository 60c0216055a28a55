Dibrugarh-POB integration notes
===============================

Dibrugarh-POB is placed in the chip as one hard block, ``pob_top``, once
for each socket. The block contains eight placements of the hardened port
partition ``pob_port``, four in R0 on the west edge and four mirrored on the
east, and ten SRAM macros in two columns down the middle. The socket link
enters at the north edge, the device ports at the west and east edges beside
their partitions, and the register port at the south edge. The pins,
formats, protocols and reset behaviour are specified in the Dibrugarh-POB
interface, and the structure and budgets behind them in the Dibrugarh-POB
specification.

The figures measured on the layout are kept in section Measured figures,
each table with the run that gave it. The block is not yet signed off. What
stands open is listed in section Open items.

Placement
---------

.. list-table::
   :header-rows: 1

   * - item
     - ``pob_top``
     - ``pob_port``
   * - outline
     - 389.664 x 582.390 um
     - 110.538 x 110.430 um
   * - core margin
     - 2.16 um
     - 1.08 um
   * - metal layers used
     - M1 to M7, only M7 over a partition
     - M1 to M6
   * - signal pins
     - 4,040
     - 1,353, all on M6: 404 on the outer (device) edge and 949 on the
       inner (core) edge
   * - supply pins
     - ``VDD`` and ``VSS`` on M7
     - ``VDD`` and ``VSS`` on M6

The block uses the layers up to M7, with M7 power straps across the die
from south to north, so chip wires cross it on M8 and above. The north edge
faces the socket link controller. The partitions stand at x = 2.160 um in
R0 (``u_port0`` to ``u_port3``) and at x = 276.966 um mirrored (``u_port4``
to ``u_port7``), with their origins at y = 417.984, 296.768, 175.552 and
54.272 um from north to south.

The top's pins:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place
   * - north
     - M5
     - ``link_tx_*`` (367), ``link_rx_*`` (367), ``core_clk``,
       ``core_rst_n``
     - transmit pins between x = 143.9 and 194.8 um, receive pins between
       194.9 and 266.1 um, ``core_clk`` at the centre
   * - west
     - M6
     - for N = 0 to 3: ``devN_in_*``, ``devN_out_*``, ``portN_clk``,
       ``portN_rst_n``, ``scan_in[4N+7:4N+4]``, ``scan_out[4N+7:4N+4]``
       (401 for each partition)
     - level with the pins of partition N, over its height
   * - east
     - M6
     - the same for N = 4 to 7
     - as on the west edge
   * - south
     - M5
     - ``csr_*`` (83), ``reg_clk``, ``reg_rst_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - between x = 143.0 and 205.0 um, except ``csr_addr[1:0]``, which
       have no load, and ``scan_in[3:0]``, which lie at the corners

Each west and east pin is joined by about 2.2 um of wire to the partition pin
level with it, with no cell of the top in between. The partition's
boundary cell therefore drives or loads the chip's wire directly.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains,
switches or retention. Its supply pins are the top's M7 straps, 0.544 um
wide and 21.6 um apart for each supply, running north to south over the
whole die (19 shapes of ``VDD`` and 20 of ``VSS``). The chip grid connects
to them from above. Inside the block the M7 straps land on the M6 supply
pins of each partition (0.288 um wide, 10.8 um apart for each supply, east
to west) and on the M6 straps of the SRAM grid.

The static IR drop inside the block may take 3% of the supply on each
rail, counted from the top's M7 pins with ideal supplies there. The drops of
the two levels add, so the limit is shared out: 2% in the top, from its M7
pins to its cells and to the partition pins, and 1% in a partition, from its
M6 pins to its cells (Dibrugarh-POB specification, section Power). The drop
in the chip grid above the M7 pins is outside this budget. The drop is
computed from the power of the workload run, with each 256x128 macro at
3 mW and each 256x64 macro at 1.5 mW, so it rests on an estimate (section
Estimates).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - place
     - clocks
   * - ``core_clk``
     - 1.0625 GHz (941 ps)
     - fabric PLL
     - north edge, centre
     - the top, the partitions' core sides, the SRAMs and the link
       registers
   * - ``port0_clk`` to ``port7_clk``
     - 1.0 GHz
     - device port controller N
     - beside partition N
     - the port side of partition N
   * - ``reg_clk``
     - 100 MHz
     - management controller
     - south edge
     - the register port's front end (89 registers)
   * - ``scan_clk``
     - 100 MHz
     - tester
     - south edge
     - all registers in shift mode

The port clocks and ``reg_clk`` are asynchronous to ``core_clk`` and to
each other. Inside the block each crossing between them is synchronized,
so the chip needs no phase relation between these clocks.

The budgets of section Port budgets count from clock arrivals inside the
block, and the chip must clock its interface registers at the same
time. The link controller is balanced against the ``core_clk`` arrival at
the top's registers, each device controller against its port clock's mean
arrival at the port registers of partition N, and the register host against
``reg_clk`` at the register port. Table Clock arrivals gives these arrivals
at SS, TT and FF. Any difference between the chip's arrival and the block's
comes off the outside budget of that interface.

The constraints take every input as driven by a ``BUFx4_ASAP7_75t_R``, the
clock pins included, and limit the slew on all clock paths to 60 ps. The
``core_clk`` pin drives the root of the clock trunk and a second buffer
about 55 um from the pin, whose input slew is close to that limit at SS (table
Clock arrivals). The chip's clock driver must therefore give a transition
at the pin no slower than the assumed buffer's.

Some sinks are clocked early on purpose: the ten SRAM clock pins and the
351 link receive registers. These offsets lie inside the block and are
covered by its timing. The chip balances against the arrivals above, not
against an offset. Each offset, the tree net that clocks it and
the path that it serves are listed in the Dibrugarh-POB skew schedule.

Each port clock runs straight to its partition's clock pin without a tree
at the top. A port whose device is absent still needs its clock and its
reset. Without the port clock the FIFO reset handshake of that partition
does not complete, and lines that the peer sends to that port stay in the
receive queue and hold the peer's credits for it.

``test_mode`` switches each clock root between the functional clock and
``scan_clk`` through a plain multiplexer (``pob_clock_mux``). It must
change only while both clocks are stopped, to avoid a short pulse on the
trees.

Resets
------

All resets are active low. Each is asserted asynchronously and released
through a synchronizer in each domain that it clears, so the chip may
assert and release it at any point of the clocks. The constraints bound the
path from each reset pin to its synchronizers by one core period (941 ps)
and check no hold on it. Each clock must run while a reset of its domain is
asserted, because the minimum lengths count clock cycles, and
``test_mode`` must be low, since it holds every reset inactive. The
clocks of ``core_rst_n`` include ``reg_clk`` and every port clock, and each
port clock must run on until ``devN_in_ready`` has risen after the reset
(Dibrugarh-POB interface, section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
     - alone, it
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - at both sockets from one reset event, which also resets the link
       controller, released within 128 ``core_clk`` cycles of each other
     - clears the core side of the top and of all partitions, and loses
       all writes that have not reached a device port in both directions
   * - ``portN_rst_n``
     - 32 ``portN_clk`` cycles and 32 ``core_clk`` cycles
     - at any time
     - clears the port side of partition N and both of its FIFOs, and
       loses the writes of port N still in them
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - at any time
     - clears the register port's front end and gives the access in
       progress no acknowledge

The table summarizes the Dibrugarh-POB interface, section Clocks and
resets, which states what each reset keeps and loses. No order is needed
between the three kinds of reset. The release window of 128 cycles keeps a
start message from reaching a bridge that is still in reset, so it must hold
for all resets of the chip, the first after power-up included. A core reset
of one socket alone is a link error at the peer, which sets
``LINK_STATUS.error`` and sends nothing more until both sockets have been
reset again.

At power-up:

#. Hold ``test_mode`` and ``scan_en`` low and start all clocks.
#. Assert all resets for at least their minimum lengths.
#. Release ``core_rst_n`` at both sockets within the window, and the port
   and register resets in any order.
#. Bring the block up through the register port (section Register port).

Scan shift leaves the registers in an arbitrary state, so the same
sequence follows each return from shift mode to functional mode.

Port budgets
------------

The constraints place the chip's side of each interface outside the block
as an input and output delay against a reference clock inside the block,
the same at both levels and in flat timing. An input may change no earlier
than the reference edge and must be settled by the maximum delay after it.
An output changes no earlier than the reference edge and is settled by the
period less the maximum delay after it. Setup is met at SS and hold at FF,
with 5% OCV and the uncertainties of the specification inside the block.
How the rest of each cycle is spent inside is given in the Dibrugarh-POB
specification, sections Budgets and Link window.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - reference
     - outside, each way
     - assumed drive and load
   * - socket link
     - ``link_tx_*``, ``link_rx_*``
     - ``core_clk`` at the top's register nearest the mean arrival of the
       top's own registers
     - 612 ps, minimum 0
     - ``BUFx4_ASAP7_75t_R``, 10 fF on each output
   * - device port N
     - ``devN_in_*``, ``devN_out_*``
     - ``portN_clk`` at the mean arrival at the port registers of
       partition N
     - 450 ps, minimum 0
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - register port
     - ``csr_*``
     - ``reg_clk`` at the mean arrival at the register port's registers
     - 4 ns, minimum 0
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - resets
     - ``core_rst_n``, ``portN_rst_n``, ``reg_rst_n``
     - none
     - 941 ps from the pin to the synchronizers, no hold check
     - ``BUFx4_ASAP7_75t_R``
   * - test controls
     - ``test_mode``, ``scan_en``
     - none
     - not timed, constant in each mode
     - ``BUFx4_ASAP7_75t_R``
   * - all signal pins in shift mode
     - all but the clocks, resets and test controls
     - ``scan_clk`` at the top's register nearest the mean arrival of the
       top's own registers
     - 4 ns, minimum 0
     - as in functional mode

A stronger load or a weaker driver than assumed comes off the slack inside
the block. The worst setup path of the top at SS begins at a link receive
input, with little slack left (table Timing, drop and power), so the link
budget leaves the chip no more than its 612 ps.

Socket link controller
~~~~~~~~~~~~~~~~~~~~~~

The controller runs on ``core_clk`` and carries the four lanes of each
direction as the Dibrugarh-POB interface, section Socket link, describes.
For the bridges it must:

* meet 612 ps each way at the north-edge pins,
* keep a write's header and half-line 0 in one cycle and half-line 1 in
  the next, with no other write on the data lane between them,
* deliver each write, control message and credit once, in any order,
* carry one message a cycle on each lane with no back-pressure,
* discard what it holds when the core resets are asserted, and deliver
  nothing from before the reset after it.

The controller never interprets the lanes. The start exchange, the credits
and the fence protocol run end to end between the two bridges.

Device ports
~~~~~~~~~~~~

A device controller connects to ``devN_in_`` and ``devN_out_`` with the
valid and ready rules of the Dibrugarh-POB interface, sections Device port
in and Device port out. It must also:

* drive bits 63:51 of ``devN_in_header`` as zero,
* discard each outbound write in which it sees ``devN_out_abort`` and keep
  taking the aborted beats, which complete a write cut off by a core reset,
* take outbound writes without waiting for its own inbound writes to be
  accepted, because the peer's credits return only as lines are delivered,
  and a device whose ``devN_out_ready`` waits on ``devN_in_ready`` can
  stall the bridges of both sockets,
* expect ``devN_in_ready`` to stay low during any reset of its port or of
  the core side, and until the partition's FIFOs have been cleared.

Every device pin is registered inside the partition except
``devN_out_ready``, which reaches the load enable of the ``devN_out_``
registers through one gate and a pin buffer (Dibrugarh-POB interface,
section Partition pins). Its budget is the same 450 ps.

Register port
~~~~~~~~~~~~~

The register port is the four-phase handshake on ``reg_clk`` of the
Dibrugarh-POB interface, section Top pins, and the host starts the next
access only after ``csr_ack`` has fallen. After each core reset:

#. Read ``ID`` and compare it with the value in the interface.
#. Program the windows of each port in use (``WIN_BASE_LO`` to
   ``WIN_CTRL``). Windows read as disabled after a core reset, and a write
   that hits no window is dropped and counted in ``MISS_COUNT``.
#. Poll ``LINK_STATUS`` until the link-up bit is set, and check that the
   error bit is clear.
#. Let the devices send.

Writes accepted before the link is up wait in the transmit queue. A window
change takes effect at a point inside the port's stream of writes
(Dibrugarh-POB interface, section Registers), so a window is changed only
while its port is idle.

Scan
----

The block has 36 scan chains, four of the top and four of each partition,
each on its own pins. All registers are scan flops except the flops of the
reset synchronizers.

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - length in flops
     - lockup latches
     - inverts
   * - top, 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]`` (south)
     - 2,189 each
     - one in chain 3, from the ``core_clk`` tree to the ``reg_clk`` tree
     - yes
   * - partition N, 0 to 3
     - ``scan_in[4N+7:4N+4]``, ``scan_out[4N+7:4N+4]`` (beside partition N)
     - 3,665 each
     - one in chain 3, from the core tree to the port tree
     - yes

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - functional clocks, ``scan_clk`` stopped
     - as needed
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all registers, functional clocks stopped low
     - held high

``scan_clk`` shifts at 100 MHz. All 36 chains shift together, so a full
load takes 3,665 cycles (36.7 us). In shift mode the signal pins have 4 ns
outside each way against ``scan_clk`` (section Port budgets).
``test_mode`` and ``scan_en`` are set before the first shift cycle and
held for the whole load. ``scan_en`` also opens the clock gates. Each
``scan_in`` and ``scan_out`` pin has a ``BUFx2`` beside it inside the
block. The stitch stage writes a table of the chains of each level (scan
input, output, length, lockup latches and polarity) to
build/LEVEL/scan_chains.tsv and the shift order of their flops to
build/LEVEL/scan_chains.order.

Capture with ``test_mode`` high and ``scan_en`` low is not one of the two
signed-off modes and has not been timed. The SRAMs have no built-in
self-test.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed layouts
into build/handoff/, with a manifest that gives each file's size and
checksum and the commit and build that made it. None of these files is kept
in the repository. ``make GRADE=g1125 handoff`` writes the 1.125 GHz
grade's views into build/handoff_g1125/ in the same way: its DEF, SDC and
scan tables carry the grade's design names (``pob_port_g1125``,
``pob_top_g1125``), and the grade's SDC files come with the common ones
that they read, 43 files in all against the 39 of the 1.0625 GHz grade.

.. list-table::
   :header-rows: 1

   * - view
     - ``pob_top``
     - ``pob_port``
     - one for each
   * - GDS
     - with the partitions merged in and the SRAMs as empty cells
     - yes
     - level
   * - LEF abstract
     - yes
     - yes, the one that the top is built on
     - level
   * - Liberty timing model
     - yes
     - yes, the ones that the top is built on
     - corner (SS, TT, FF)
   * - netlist
     - with and without physical cells
     - with and without physical cells
     - level
   * - SPEF
     - yes
     - yes
     - corner (SS, TT, FF)
   * - SDC
     - yes
     - yes
     - mode (``func``, ``shift``)
   * - skew schedule
     - yes
     -
     -

GDS. The routed DEF of each level is merged with the layouts of the
standard cells in KLayout, and the top's with the partition's GDS as well.
The kit has no layout for ``fakeram_256x128`` and ``fakeram_256x64``, so
they stay empty cells in the top's GDS, and DRC and LVS took them as their
LEF pins. The chip merges the memory layouts, if it has them, under the
same cell names.

LEF. Each abstract is written from the routed database of its level and
gives the pins as placed. The partition's abstract covers each layer that
the partition occupies, so the top routes over a partition on M7 only.

Liberty. Each model is written from the routed database with its extracted
parasitics, one corner a session, from the functional constraints without
their ``set_driving_cell``, which would otherwise be counted into every
arc. The arcs from a clock pin include the clock tree behind it. The top's
models read the partitions and the SRAMs through their Liberty views, so
the SRAM paths inside them rest on the typical view (section Estimates).
The partition's sessions also write its mean clock arrival at each corner
(pob_port_CORNER_clocks.tcl, and pob_port_CORNER_shift_clocks.tcl for
``scan_clk``), which the top's constraints and clock trunks read.

Netlists. The netlist with physical cells lists the tap cells, fillers and
decap cells as well. The one without them keeps all cells with a function,
tie cells included.

SPEF. The parasitics are extracted from each routed database with the
kit's RC rules. The kit has one set of rules for all corners, so the three
files of a level hold the same parasitics and the corners differ only in
their cells.

SDC. These are the constraints with which each level was signed off, in
``func`` and ``shift`` mode. They read the sign-off command's SDC helpers,
which find the register nearest the mean arrival of a clock, and at the top
the partition's mean arrival file of the corner. A chip timing run that
reads the block through its Liberty models needs only the outside budgets
of section Port budgets.

Files. The manifest (manifest.tsv) names each file: LEVEL.gds, LEVEL.lef,
LEVEL_CORNER.lib, LEVEL.v and LEVEL_physical.v, LEVEL.def,
LEVEL_CORNER.spef, LEVEL.MODE.sdc, the partition's mean arrival files, each
level's scan chain table and shift order (LEVEL_scan_chains.tsv and
LEVEL_scan_chains.order), clock_offsets.tsv and these notes. It gives the
size and SHA-256 of each, the commit of the checkout that ran, and the
routed database that the file came from, named by the start of that
database's own SHA-256.

The top's models read the constraints as the sign-off command does,
without the false paths on the device ports that the layout sets because it
cannot repair inside a partition, so the device ports keep their arcs. A
timing model holds no exception that ends at a pin, so the bound and the
hold exception on the top's ``scan_out`` ports are not in it, and the chip
must restate them. Shift mode has no timing model at either level.

Skew schedule. The Dibrugarh-POB skew schedule lists each scheduled
offset with the tree net that clocks it and the path that it serves, as
built and checked on the routed tree.

Estimates
---------

The SRAM macros have a single typical timing view and no layout in the
kit. Every figure that involves them is therefore an estimate. Their timing
takes the typical view with a 10% derate each way at every corner, their
power is what the view and the planned 3 mW and 1.5 mW a macro give, and
the checks of the layout took them as their LEF pins.

The block's power comes from the activity of the workload run, which
simulates without cell delays, so glitch power is left out. Each partition
is counted at the power of its own run. The static drop is computed from
this power and is an estimate as well.

The physical checks have limits too. ASAP7 has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device.
DRC ran on a sample of each die's windows (table Timing, drop and power),
and the markers of the rule classes that stock blocks of the kit break too
were counted but not judged. The run record DRC markers of the stock-block
rules gives them by rule, and by whether they lie in the kit's cells, at
their abutments, over the memories or partitions, or in the wiring and grid.
ASAP7 has no antenna rules, so antennas were
neither checked against a limit nor repaired.

Measured figures
----------------

All figures below come from the ``make signoff`` runs of release 1.1.1:
run ``signoff-4bf61b6`` on a clean checkout of commit 4bf61b6 for the
1.0625 GHz levels and run ``signoff-150b11d`` on a clean checkout of commit
150b11d for the 1.125 GHz levels. Each built its levels from RTL and ran
the sign-off command on each and then the project's checks. A later run
replaces these tables whole. The 1.0625 GHz grade is ``pob_port`` and ``pob_top``
(core_clk 941 ps), the 1.125 GHz grade ``pob_port_g1125`` and
``pob_top_g1125`` (888 ps).

The clock arrivals are measured from the top's clock pins through the
hierarchy by the project's clock-tree check, in functional mode unless a
row says otherwise.

.. list-table:: Clock arrivals, release 1.1.1, SS / TT / FF, in ps
   :header-rows: 1

   * - arrival
     - ``pob_top``
     - ``pob_top_g1125``
   * - ``core_clk``, mean at the top's 8,326 registers outside the schedule
     - 524.5 / 403.5 / 340.3
     - 544.0 / 418.2 / 352.8
   * - ``core_clk``, means at the partitions' registers
     - 514.0-517.7 / 398.4-401.9 / 338.3-341.7
     - 517.3-521.7 / 400.4-404.6 / 339.2-343.4
   * - ``core_clk``, latest sink (limit 600)
     - 541.9 / 417.5 / 352.6
     - 568.7 / 436.8 / 368.0
   * - ``core_clk``, skew outside the schedule (limit 100)
     - 54.7 / 41.9 / 36.3
     - 66.2 / 47.8 / 42.9
   * - ``portN_clk``, mean at the port registers of partition N
     - 248.3-248.5 / 186.7-186.9 / 154.0-154.2
     - 229.3-229.5 / 171.1-171.3 / 140.5-140.6
   * - ``portN_clk``, latest sink (limit 350)
     - 253.5 / 190.1 / 157.2
     - 235.1 / 174.6 / 143.5
   * - ``portN_clk``, skew (limit 80)
     - 8.9 / 7.0 / 6.7
     - 12.9 / 6.9 / 6.5
   * - ``reg_clk``, mean at the register port's 89 registers
     - 149.1 / 111.1 / 90.9
     - 206.7 / 159.4 / 134.5
   * - ``scan_clk`` in shift mode, mean at the top's 8,415 registers
     - 687.5 / 538.3 / 460.7
     - 707.4 / 552.9 / 472.8
   * - largest ``core_clk`` slew (limit 60)
     - 53.9 / 42.6 / 42.8
     - 56.2 / 47.4 / 48.2
   * - largest ``scan_clk`` slew in shift mode (limit 60)
     - 53.9 / 43.4 / 42.8
     - 56.7 / 47.4 / 48.2

Slack, drop, power and DRC come from the sign-off command, and flat timing
from the project's flat timing check.

.. list-table:: Timing, drop and power, release 1.1.1
   :header-rows: 1

   * - figure
     - ``pob_top``
     - ``pob_port``
     - ``pob_top_g1125``
     - ``pob_port_g1125``
   * - setup slack, ``func``, SS / TT / FF
     - +6.2 / +98.4 / +138.6 ps
     - +33.9 / +194.3 / +231.7 ps
     - +7.5 / +82.0 / +117.8 ps
     - +28.9 / +158.6 / +207.3 ps
   * - hold slack, ``func``, SS / TT / FF
     - +30.7 / +25.7 / +15.0 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.0 / +28.5 / +9.5 ps
     - +14.9 / +13.2 / +6.6 ps
   * - hold slack, ``shift``, SS / TT / FF
     - +48.6 / +30.7 / +17.5 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.0 / +28.5 / +9.5 ps
     - +14.9 / +13.2 / +6.6 ps
   * - flat timing through the hierarchy, ``func``, SS / FF
     - setup +25.7 / +140.6 ps, hold +17.1 / +5.6 ps
     - 
     - setup +11.9 / +126.1 ps, hold +15.6 / +8.1 ps
     - 
   * - flat timing through the hierarchy, ``shift``, hold SS / FF
     - +17.1 / +5.6 ps
     - 
     - +15.6 / +8.1 ps
     - 
   * - largest distance of a link register's clock from their mean, SS (limit 5% of the period)
     - 32.0 ps (47.05)
     - 
     - 27.9 ps (44.4)
     - 
   * - static drop (limit)
     - ``VDD`` 1.42%, ``VSS`` 1.31% (2%)
     - 0.81% (1%)
     - ``VDD`` 1.82%, ``VSS`` 1.67% (2%), the partitions' currents left out
     - no figure (open)
   * - workload power at TT
     - 107.2 mW, the eight partitions included
     - 4.69 mW
     - 72.6 mW, the eight partitions left out
     - no figure (open)
   * - DRC windows checked
     - 461 of 2,301
     - 36 of 144
     - 461 of 2,301
     - 36 of 144
   * - DRC markers outside the classes that stock blocks break
     - none (155,515 in those classes, runs/drc_breakdown.rst)
     - none
     - none (155,668 in those classes)
     - none

The 1.125 GHz partition has no power or drop figure: the sign-off command
takes both from the workload run on the routed netlist, which takes 2,003
core cycles for 1,000 writes there (Open items). Its top counts each
partition copy at that missing power, so its figures leave the partitions
out; scaled from the 1.0625 GHz grade by 941/888, the eight add about
40 mW.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - item
     - cause
     - for the chip
   * - The top's sign-off ends SIGNOFF OPEN on its port-buffer item, a
       ``tool:`` row of the pending list, at both grades (release 1.1.1).
     - The command looks for a buffer at the top's level and reads each
       partition by its abstract, so it lists the 3,120 device, port reset
       and partition scan ports that run by wire to a partition pin. The
       project's port cells check reads them through the partition's
       netlist and finds a boundary cell behind each.
     - These pins meet the partition's boundary cell over about 2.2 um of
       wire (section Placement).
   * - The partition's shift-mode views are mean arrival files, not timing
       models.
     - The top's scan trunk is balanced against them, and the level's
       sign-off, which takes one view per corner, times shift mode through
       the functional views.
     - Shift timing of the partitions from the top is covered only by the
       flat check.
   * - The partition's ``core_clk`` tree is as in the first routed
       run, eight stages or more behind its clock gates.
     - The 600 ps of insertion is split 300 ps to the partition pins and
       300 ps inside, from the trees as built, rather than moving the
       gates higher in their branches.
     - None. The insertion through the hierarchy is within 600 ps.
   * - The SRAMs have a typical view only and no layout.
     - The kit ships them so.
     - Their timing and power and the block's drop are estimates, and the
       GDS holds them as empty cells (section Estimates).
   * - Receive throughput is 2,000 core cycles for 1,000 writes on the
       bench's seed, but over 2,000 on 5 to 7 of 30 seeds at either
       period, and 2,003 on the 1.125 GHz partition's routed netlist.
     - When the lines queued for the link's receive side belong to one or
       two destinations whose partitions hold no credit, a read cycle of
       the receive queue goes unused, and each puts the devices two
       cycles further behind the link. The partition's credit loop (12
       cycles, 10 in the 1.125 GHz grade) bounds a destination to two
       lines in that time (runs/receive_loop.rst).
     - The receive rate falls just short of one write every two cycles
       when traffic bunches on one or two destinations.
   * - Both levels are over their planned cell counts.
     - The partition gained two transmit line slots after the plan, and the
       top's logic synthesizes to more cells than planned at close to the
       planned area. ``FIFO_DEPTH`` stays at 8, the depth nearest the plan.
     - None. The outlines are fixed.
   * - Four mutants survive, which pass their bars.
     - Two only move a crossing's or a restart's latency, which the
       interface does not fix; two should change no output, but no proof
       of that has finished (specification, section Verification).
     - None.
   * - The top's GDS draws the shapes of the standard cells and of the
       partition's vias twice.
     - The cells' layouts are read over their LEF pins, and the
       partition's GDS over cells of the same name (runs/drc_breakdown.rst).
     - Sign-off merges the repeats; a reader that does not will count
       them twice.
   * - Capture mode and SRAM self-test.
     - Only functional and shift modes are specified and timed.
     - Chip test covers shift only.
   * - Antennas.
     - ASAP7 has no antenna rules.
     - Antennas are checked at chip level with the chip kit's rules.
