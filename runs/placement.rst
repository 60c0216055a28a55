Placement of both levels
========================

Both levels were built from commit 9ad72a7, with every unit of the RTL
committed, by ``make synth layout floorplan-check layout-crossing`` in a clean
checkout. Timing is at the slow corner with the functional constraints of each
level, with ideal clocks and placement parasitics. The hold figures are
ideal-clock figures, in which the 8 ps hold uncertainty dominates, and are not
judged before the clock tree. The same run from commit b528539, whose RTL
differed in the FIFO reset handshake, is in runs.csv.

Sizes
-----

The floorplan stage sizes each core from the synthesized cell area, with every
flop counted as its scan twin and the taps estimated per row. The partition is
106.3 um square, against the 98 um estimated in the plan, because its 24,541
cells take 6,239 um2 with scan (0.254 um2 a cell, against 0.23). The top is
then sized from its own cells, the ten SRAMs and the eight partitions.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at floorplan
     - utilization placed
   * - ``pob_port``
     - 106.272 x 106.380
     - 104.112 x 104.220
     - 57.9%
     - 59.4%
   * - ``pob_top``
     - 376.974 x 563.220
     - 372.654 x 558.900
     - 52.0%
     - 52.9%

The partition stack is 457.9 um tall with 10.8 um channels and is centred on
the top's core, which leaves a 50.5 um link band above it and a register band
of the same height below. Each SRAM column is 426.0 um with four 12 um gaps,
centred on the stack. The spine between the columns is 105.1 um wide.

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - WNS at global placement (ps)
     - WNS after placement (ps)
     - TNS after placement (ps)
   * - ``pob_port``
     - core_clk
     - 52.6
     - 42.2
     - 0.0
   * - ``pob_port``
     - port_clk
     - 135.8
     - 165.8
     - 0.0
   * - ``pob_top``
     - core_clk
     - -140.6
     - 77.2
     - 0.0
   * - ``pob_top``
     - port0_clk to port7_clk
     - 163.9
     - 163.9
     - 0.0
   * - ``pob_top``
     - reg_clk
     - 5708.4
     - 5741.2
     - 0.0

Both levels meet the stage target of -47 ps on core_clk and -50 ps on the port
clocks. The top needs the setup repair of detailed placement for it. Before
that repair its worst endpoints were, by unit::

    unit                           worst_ps  failing  worst_endpoint
    u_csr                            -140.6        8  u_csr.tx_writes[31]$_DFF_P_/D
    (top)                             -93.5        5  link_tx_data[13]
    u_tx_queue                        -47.4       40  u_tx_queue.flag_head_data[119]$_DFF_P_/D
    u_port3                           -44.1        7  u_port3/rx_header[17]
    u_port0                           -32.3        4  u_port0/rx_data[126]

The write counter of ``u_csr`` at the south edge counts ``link_tx_hdr_valid``,
whose register sits at its pin on the north edge, and its 32-bit increment
follows about 500 um of wire. A register for the count pulse beside the link
register, and another beside the counter, would take this path off the repair.
The partition inputs miss because one set of ``u_rx_queue`` registers drives
the receive bus of all eight partitions, so the corner partitions (u_port0 and
u_port3) are reached through about 800 ps of repeaters. A copy of those
registers for each column side, placed where the bus leaves the spine, would
shorten that.

After the repair 4.2% of the top's cells and 1.1% of the partition's are SLVT,
against the limit of 25%.

Column crossing
---------------

A trial global route of the placed top (``make layout-crossing``) counts the
nets that pass the middle of each SRAM column on a horizontal layer, by the
partition band in which they cross::

    partition        M6       M4       M2  M6_tracks M6_share
    u_port0         271       51       33       1662    16.3%
    u_port1        1002      224      207       1662    60.3%
    u_port2         821      233      204       1662    49.4%
    u_port3         205       25        4       1662    12.3%
    u_port4         464      211      156       1662    27.9%
    u_port5        1120      234      237       1662    67.4%
    u_port6         897      216      238       1662    54.0%
    u_port7         199       48       20       1662    12.0%

The busiest band uses 67.4% of its M6 tracks, below the 73% that the plan
estimated for one partition's 949 signals, and the top grid covers 3.0% of M6
over each column. All partition core pins are therefore on M6, and M4 is not
used for them.

The crossing itself fits, but the router still reports 12,751 gcell edges
short of tracks, up to 380% of capacity near (269.0, 339.7) um, which is the
middle of the inner edge of u_port5. From b528539 the same flow gave 25 short
edges and 141% at most, so the figure moves widely with the placement of the
spine. Nearly all of the overflow is horizontal: two thirds of it in the gcells
at the partitions' inner edges, which straddle the edge of an abstract that
blocks M1 to M6 over the whole partition, and most of the rest over the receive
column. An abstract with merged shapes in place of the full blockage routed
without overflow, but only because it let the top route over the partitions
below M7, which the plan forbids, so the flow keeps the full blockage. The
crossing is left for the routing stage to close. Detailed routing was not run.

Not checked here
----------------

Hold, clock skew, port budgets against the built tree, IR drop and routing
DRC belong to later stages. Scan chains are not stitched yet, so the floorplan
check judges scan flops but not chains.
