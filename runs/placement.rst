Placement of both levels
========================

Both levels were built from commit b528539, the first with every unit of the
RTL committed, by ``make synth layout floorplan-check layout-crossing`` in a
clean checkout. Timing is at the slow corner with the functional constraints
of each level, with ideal clocks and placement parasitics. The hold figures
are ideal-clock figures, in which the 8 ps hold uncertainty dominates, and are
not judged before the clock tree.

Sizes
-----

The floorplan stage sizes each core from the synthesized cell area, with every
flop counted as its scan twin and the taps estimated per row. The partition is
106.2 um square, against the 98 um estimated in the plan, because its 24,561
cells take 6,228 um2 with scan (0.254 um2 a cell, against 0.23). The top is
then sized from its own cells, the ten SRAMs and the eight partitions.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at floorplan
     - utilization placed
   * - ``pob_port``
     - 106.218 x 106.110
     - 104.058 x 103.950
     - 58.0%
     - 59.5%
   * - ``pob_top``
     - 376.488 x 562.680
     - 372.168 x 558.360
     - 51.9%
     - 52.9%

The partition stack is 456.8 um tall with 10.8 um channels and is centred on
the top's core, which leaves a 50.8 um link band above it and a register band
of the same height below. Each SRAM column is 426.0 um with four 12 um gaps,
centred on the stack. The spine between the columns is 104.7 um wide.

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
     - 116.8
     - 39.6
     - 0.0
   * - ``pob_port``
     - port_clk
     - 187.9
     - 137.2
     - 0.0
   * - ``pob_top``
     - core_clk
     - -91.1
     - 40.1
     - 0.0
   * - ``pob_top``
     - port0_clk to port7_clk
     - 135.9
     - 135.9
     - 0.0
   * - ``pob_top``
     - reg_clk
     - 5718.6
     - 5747.8
     - 0.0

Both levels meet the stage target of -47 ps on core_clk and -50 ps on the port
clocks. The top needs the setup repair of detailed placement for it. Before
that repair its worst endpoints were, by unit::

    unit                           worst_ps  failing  worst_endpoint
    u_port0                           -91.1        9  u_port0/rx_data[151]
    u_port3                           -52.8        5  u_port3/rx_header[12]
    u_tx_queue                        -46.0        7  u_tx_queue.slot_dest[1][2]$_DFF_P_/D
    (top)                             -31.4        2  link_tx_hdr_valid
    u_port7                           -29.5        3  u_port7/rx_header[39]

The partition inputs miss because one set of ``u_rx_queue`` registers drives
the receive bus of all eight partitions, so the far partitions (u_port0 and
u_port3 in the corners) are reached through about 800 ps of repeaters. A copy
of those registers for each column side, or each partition, placed where the
bus leaves the spine, would take this off the repair. ``link_tx_hdr_valid``
drives both its pin and the write counter of ``u_csr`` at the south edge, and
a separate register for the counter would keep the pin register at the pin.

After the repair 6.2% of the top's cells and 0.8% of the partition's are SLVT,
against the limit of 25%.

Column crossing
---------------

A trial global route of the placed top (``make layout-crossing``) counts the
nets that pass the middle of each SRAM column on a horizontal layer, by the
partition band in which they cross::

    partition        M6       M4       M2  M6_tracks M6_share
    u_port0         293      113       56       1657    17.7%
    u_port1         679      128      115       1657    41.0%
    u_port2         624      146      145       1657    37.7%
    u_port3         230       21        4       1657    13.9%
    u_port4         377      155      104       1657    22.8%
    u_port5        1019      204      223       1657    61.5%
    u_port6         742      192      200       1657    44.8%
    u_port7         225       34        6       1657    13.6%

The busiest band uses 61.5% of its M6 tracks, below the 73% that the plan
estimated for one partition's 949 signals, and the top grid covers 3.0% of M6
over the transmit column and 2.8% over the receive column. All partition core
pins are therefore on M6, and M4 is not used for them. The router reports 25
gcell edges short of tracks, the worst at 141% of capacity near (259.9, 339.7)
um, in the channel between the receive column and u_port5. Detailed routing
was not run.

Not checked here
----------------

Hold, clock skew, port budgets against the built tree, IR drop and routing
DRC belong to later stages. Scan chains are not stitched yet, so the floorplan
check judges scan flops but not chains.
