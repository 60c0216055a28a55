Placement of both levels
========================

Both levels were built from commit 99da476, with every unit of the RTL
committed, by the synthesis and layout rules, ``floorplan-check`` and
``layout-crossing`` in a checkout of that commit. The partition's RTL is the
same as at 9ad72a7, and so are its figures. Timing is at the slow corner with
the functional constraints of each level, with ideal clocks and placement
parasitics. The hold figures are ideal-clock figures, in which the 8 ps hold
uncertainty dominates, and are not judged before the clock tree. The runs from
commits b528539, 9ad72a7 and 4606216 are in runs.csv.

Sizes
-----

The floorplan stage sizes each core from the synthesized cell area, with every
flop counted as its scan twin and the taps estimated per row. The partition is
106.3 um square, against the 98 um estimated in the plan, because its 24,541
cells take 6,239 um2 with scan (0.254 um2 a cell, against 0.23). The top is
then sized from its own cells (27,858 from synthesis, 4,924 um2 with scan), the
ten SRAMs and the eight partitions.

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
     - 377.460 x 564.030
     - 373.140 x 559.710
     - 52.0%
     - 53.0%

The partition stack is 457.9 um tall with 10.8 um channels and is centred on
the top's core, which leaves a 51.0 um link band above it and a register band
of the same height below. Each SRAM column is 426.0 um with four 12 um gaps,
centred on the stack. The spine between the columns is 105.5 um wide.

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
     - -92.9
     - 32.9
     - 0.0
   * - ``pob_top``
     - port0_clk to port7_clk
     - 164.0
     - 164.0
     - 0.0
   * - ``pob_top``
     - reg_clk
     - 5710.4
     - 5708.3
     - 0.0

Both levels meet the stage target of -47 ps on core_clk and -50 ps on the port
clocks. The top needs the setup repair of detailed placement for it. Before
that repair its worst endpoints were, by unit::

    unit                           worst_ps  failing  worst_endpoint
    u_link_rx                         -92.9        8  u_link_rx.data[144]$_DFF_P_/D
    u_port0                           -28.5        2  u_port0/rx_data[146]

The write counters, the flag staging and the other receive inputs, which led
at 9ad72a7, no longer fail. The link input registers miss because the scan
stage recreates each swapped flop outside the ``link_band`` region, so the
placer pulls them off their pins. With the region kept, the top missed by
22.9 ps before repair. The record Long top paths mended in the RTL gives
these runs and the trial.

After the repair 4.7% of the top's cells and 1.1% of the partition's are SLVT,
against the limit of 25%.

Column crossing
---------------

A trial global route of the placed top (``make layout-crossing``) counts the
nets that pass the middle of each SRAM column on a horizontal layer, by the
partition band in which they cross::

    partition        M6       M4       M2  M6_tracks M6_share
    u_port0         257       51       17       1662    15.5%
    u_port1        1088      252      237       1662    65.5%
    u_port2        1054      267      234       1662    63.4%
    u_port3         202       68       36       1662    12.2%
    u_port4         644      312      222       1662    38.7%
    u_port5        1113      257      256       1662    67.0%
    u_port6         744      212      226       1662    44.8%
    u_port7         263       54       27       1662    15.8%

The busiest band uses 67.0% of its M6 tracks, below the 73% that the plan
estimated for one partition's 949 signals, and the top grid covers 3.0% of M6
over each column. All partition core pins are therefore on M6, and M4 is not
used for them.

The crossing itself fits, but the router still reports 19,920 gcell edges
short of tracks, up to 377% of capacity near (269.0, 345.4) um, which is the
middle of the inner edge of u_port5. From 9ad72a7 the same flow gave 12,751
short edges and 380% at most, and from b528539 25 and 141%, so the figure
moves widely with the placement of the spine. At 9ad72a7 nearly all of the
overflow was horizontal: two thirds of it in the gcells at the partitions'
inner edges, which straddle the edge of an abstract that blocks M1 to M6 over
the whole partition, and most of the rest over the receive column. An abstract with merged shapes in place of the full blockage routed
without overflow, but only because it let the top route over the partitions
below M7, which the plan forbids, so the flow keeps the full blockage. The
crossing is left for the routing stage to close. Detailed routing was not run.

Not checked here
----------------

Hold, clock skew, port budgets against the built tree, IR drop and routing
DRC belong to later stages. Scan chains are not stitched yet, so the floorplan
check judges scan flops but not chains.
