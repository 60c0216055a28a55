Dibrugarh-POB skew schedule
===========================

The ``core_clk`` tree of ``pob_top`` is balanced at every register except
two kinds of sink, which are clocked early on purpose: the clock pins of the
ten SRAM macros and the link receive registers. The layout places each of
them on its tree once the tree is built, and then writes the offset of each
sink at SS and FF, the tree net that clocks it and the path that it serves to
``build/pob_top/clock_offsets.tsv``. That file is the schedule. The reasons
for each offset, the targets that the layout aims at and the split of the
insertion between the levels are given in the Dibrugarh-POB specification,
sections Clocks, Clock trees, Link window and SRAM clock offsets. This
manual records the schedule as built and how it is checked on the routed
tree. The tag loop in the partition, which the specification also allows
to be scheduled, is balanced with the other registers of its clock and has
no entry.

In shift mode ``scan_clk`` reaches the partitions' registers a little
after the top's own registers, also on purpose. That lag is set by the
layout's settings rather than written to the file, and the schedule
check measures it beside the offsets.

Groups
------

Sinks are listed in groups of one macro or one receive lane, and the
sinks of a group serve the same paths. In shift mode the partitions'
registers form one more group, which is clocked late rather than early.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - group
     - sinks
     - paths served
   * - ``u_tx_queue.u_data0.u_macro`` to ``u_data3``,
       ``u_tx_queue.u_header.u_macro``, and the same five in
       ``u_rx_queue``
     - the clock pin of one macro
     - Setup of the read data into the queue registers, which the early
       clock lengthens, and hold at the macro inputs, whose requirement it
       turns into slack.
   * - ``u_link_rx.data``, ``u_link_rx.hdr``, ``u_link_rx.ctl``,
       ``u_link_rx.credit``
     - the registers of one receive lane, with its valid register
     - Hold of the ``link_rx_`` inputs at FF, so that they need no hold
       delay. The registers' outputs launch early into the spine
       registers, whose setup gains and whose hold repair takes the
       difference.
   * - partitions in shift mode
     - the ``scan_clk`` pins of all registers in the eight partitions
     - Hold of the device outputs, which run by wire from partition
       registers to the top's pins, against the hold of the partitions'
       scan and device inputs, which the top's reference register
       launches.

Offsets and tolerance
---------------------

An offset is the time by which a sink is clocked before the reference,
which is the mean ``core_clk`` arrival at the top's own registers. The
partitions' registers and the memories are left out of that mean, and the
scheduled registers are counted in it, because the layout writes the
schedule against the same mean. Each arrival is taken midway between the
early and the late arrival, so that the derates cancel. The schedule gives
offsets at SS and FF, and at TT the offset midway between them is used.

Each offset must lie within 30 ps of its scheduled value at every corner.
The schedule is written from the tree on estimated wires, before routing,
and 30 ps is the skew that the tree is built for. Each offset must also be
early and within the 150 ps of the specification, in the schedule and as
measured.

The skew outside the offsets is measured through the hierarchy over every
``core_clk`` sink of the top and of all eight partition copies, with each
scheduled sink moved back by its scheduled offset. The insertion is the
latest arrival from the top's clock pin. The partition alone is measured
from its own clock pins against its share of the insertion. The limits are
those of the specification, section Clocks.

Floors
------

An early clock gives hold to the paths that a group captures, so each
group has a floor: the offset below which the hold at its inputs would
fail. The floors are derived at SS and FF, where the paths are timed, and
each measured offset of the group must reach the floor at that corner.
The schedule as written is not held to them. It is written before routing,
and at FF it lists receive registers as little as 33.0 ps early, because
the receive branch is balanced 35 ps early on estimated wires, 13 ps less
than its aim of 48 ps as routed (Dibrugarh-POB specification, section Link
window).

Hold is timed on the late capture clock, so under the 5% derates each
picosecond of offset moves the hold of the paths that a group captures by
1.05 ps. For a memory the floor is its measured offset less the hold slack
of the worst path captured at its inputs divided by 1.05, from the path
table below, and never less than zero. That is the offset at which the path
would reach zero slack, so a memory whose input hold fails is also short of
its floor. The memories' floors rest on their single typical timing view
and are estimates.

The link receive lanes take a floor from their worst captured path in the
same way, and at FF a fixed floor of 43 ps where that is higher. The path
table names only the worst register of a lane, while each register needs
its own offset less its own hold slack at its ``link_rx_`` input, divided
by 1.05. On run ``signoff-01e1415`` that need was largest at
``u_link_rx.credit[2]``:

.. list-table::
   :header-rows: 1

   * - timing of the receive inputs at FF
     - hold slack
     - offset at FF
     - need
   * - flat timing, as the path table times it
     - 12.5 ps
     - 54.3 ps
     - 42.4 ps
   * - sign-off, functional mode
     - 16.0 ps
     - 54.3 ps
     - 39.1 ps

By lane the flat needs were 42.4 ps (``credit``), 42.2 ps (``ctl``, at
``u_link_rx.ctl[38]``, which is not the lane's worst path), 38.3 ps
(``data``) and 36.7 ps (``hdr``). Counted one for one, without the derate,
the largest need is 41.8 ps, the figure behind the specification's finding
that a branch landing at 35 ps would miss hold at the credit and control
inputs by up to 6.8 ps. The flat need of 42.4 ps, rounded up, gives the
43 ps, which scripts/schedule_groups.tcl holds with its reason. Sign-off
times these inputs with 3.5 ps more hold than flat timing. At SS the
receive lanes' floors from their paths are 44.2 to 55.4 ps, against offsets
of 83.5 ps and more there.

Receive floor of the 1.125 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.125 GHz top (``pob_top_g1125``) builds ``u_link_rx.*`` from SLVT
flops, whose hold time differs from that of the RVT flops behind the 43 ps,
so the need of every receive register was measured again, with
scripts/rx_register_need.tcl (``make rx-need``, and its bad input by
``make rx-need-case``). Each register's hold is timed from the
``link_rx_`` inputs to its D pin in a flat session set up as for the path
table, and its offset is taken as the clock-tree check takes it. On the
layouts of release 1.1 (run ``signoff-dd82706``) the grade's largest need
was 41.0 ps at ``u_link_rx.ctl[13]`` and the 1.0625 GHz top's 42.3 ps at
``u_link_rx.credit[2]``, against 42.4 ps at the same register on run
``signoff-01e1415``, so 43 ps held for the SLVT flops and both grades keep
the one floor in scripts/schedule_groups.tcl.

The layouts of release 1.1.1, measured by ``make rx-need`` on the working
build whose GDS checksums are those of runs ``signoff-4bf61b6`` and
``signoff-150b11d``, give higher needs:

.. list-table:: Largest need at FF by receive lane, release 1.1.1 (ps)
   :header-rows: 1

   * - lane
     - register, 1.125 GHz grade
     - offset at FF
     - hold slack
     - need
     - need on the 1.0625 GHz top
   * - ``u_link_rx.credit``
     - ``u_link_rx.credit[0]``
     - 69.9
     - 22.2
     - 48.7
     - 41.6 (``credit[2]``)
   * - ``u_link_rx.ctl``
     - ``u_link_rx.ctl[12]``
     - 62.0
     - 14.9
     - 47.8
     - 42.6 (``ctl[4]``)
   * - ``u_link_rx.data``
     - ``u_link_rx.data[25]``
     - 66.9
     - 18.2
     - 49.6
     - 43.2 (``data[148]``)
   * - ``u_link_rx.hdr``
     - ``u_link_rx.hdr[53]``
     - 66.0
     - 18.4
     - 48.5
     - 40.5 (``hdr[56]``)

Every register's offset is over its own need, and the receive inputs keep
their hold at FF (sign-off +22.5 ps on the grade, with the registers 60.9
to 73.0 ps early, and +17.0 ps on the 1.0625 GHz top, 53.1 to 62.5 ps
early). The fixed floor of 43 ps, however, is now under the largest
need of both tops, by 6.6 ps on the grade and 0.2 ps on the 1.0625 GHz
top: a branch landing between the floor and those needs would pass the
skew schedule check and miss hold at those registers. The floor has not
been raised for this release (see the README, Open).

At SS the largest needs on release 1.1.1's layouts are 67.0 ps on the grade
(``u_link_rx.credit[0]``) and 60.4 ps on the 1.0625 GHz top
(``u_link_rx.ctl[38]``). The offsets there are 103.4 ps and more on the
grade and 91.3 ps and more on the 1.0625 GHz top, so SS takes no fixed
floor.

Shift lag
---------

The layout builds the lag at the corner and of the size that its settings
name (``scan_balance_corner`` and ``scan_partition_lag`` in
flow/pob_top.tcl, FF and 25 ps), with a chain of buffers at the root of the
scan H-tree (Dibrugarh-POB specification, section Clock trees). The check
reads both settings from that file. The lag is measured in shift mode
through the hierarchy as the mean ``scan_clk`` arrival at all the
partitions' registers, taken flat, less the reference, which is the mean
arrival at the top's own registers as for the offsets.

The schedule is 25 ps at FF. At SS and TT it is scaled by the ratio of the
reference there to the reference at FF, as the layout scales the link
offsets between corners, because the chain and the tree scale alike. On run
``signoff-01e1415`` that gives 37.4 ps at SS and 29.2 ps at TT, and the
measured lag grew from FF to SS by the ratio 1.53 against 1.50 for the
reference.

The lag trades hold between two sets of paths in shift mode. The
partitions' scan and device inputs are launched at the top's reference
register and captured in the partitions, so a later lag takes hold from
them. The device outputs are launched in the partitions and captured at the
top's reference, so an earlier lag takes hold from them. Under the 5%
derates each picosecond of lag moves the inputs' hold by 1.05 ps and the
outputs' by 0.95 ps. The tolerance is the smaller of the two moves that
those slacks allow, counted from the schedule and rounded down. The slacks
are the worst hold on run ``signoff-01e1415`` through the partitions'
``scan_in`` pins, from the device input ports and to the device output
ports, each timed in a flat shift-mode session set up as the flat timing
check's:

.. list-table::
   :header-rows: 1

   * - corner
     - lag measured
     - scheduled
     - hold at the partitions' inputs
     - hold at the device outputs
     - lag range that holds
     - tolerance
   * - FF
     - 31.6 ps
     - 25.0 ps
     - 20.5 ps (``dev0_out_ready`` to the output gate), 23.8 ps at the
       scan inputs
     - 24.6 ps
     - 5.7 to 51.1 ps
     - 19 ps
   * - SS
     - 48.2 ps
     - 37.4 ps
     - 63.6 ps (``dev0_out_ready`` to the output gate), 107.9 ps at the
       scan inputs
     - 72.2 ps
     - -27.8 to 108.8 ps
     - 65 ps

The device outputs bound the tolerance at both corners. TT has no flat
session and takes the FF figure of 19 ps. The removal check at the
partitions' core reset pins also loses slack as the lag grows, but it had
56.0 ps at FF and 201.6 ps at SS.

Paths
-----

For each group the worst paths launched at its clock pins and the worst
paths captured at its data pins are timed flat through the hierarchy at SS
and FF, with the port budgets placed at the link reference as at sign-off.
A path whose other end hangs on the same scheduled net is left out, because
the offset does not move it. The path named for the paths launched by a
group is the worst setup path at SS, and for the paths captured by it the
worst hold path at FF. The other slacks in the row can come from other
paths of the same group.

The figure in parentheses is the share of the slack that the offsets give.
For setup it is the offset of the path's start point less that of its end
point, and for hold the reverse, with sinks off the schedule counted at
zero. It is the slack that the path would lose if both ends were clocked at
the reference. An early group therefore shows a positive share on the setup of
the paths that it launches, which is the setup that the offset buys, and on
the hold of the paths that it captures, which is the hold that it moves.
The slacks are reported here and judged by sign-off and by the flat timing
check. Slacks of paths that start or end at an SRAM rest on the macros'
single typical timing view and are estimates.

Measured schedule
-----------------

.. include:: skew_schedule_measured.rst

Check
-----

``make skew-schedule`` runs the clock-tree check of the top through the
hierarchy and of the partition alone, in functional mode at SS, TT and FF,
and of the top in shift mode at the same corners, on the routed netlists
and parasitics of both levels. It takes the offset, insertion and skew of
every sink and clock from the functional sessions and the lag from the
shift sessions. It then times the paths of each group in one flat session
at SS and one at FF. It writes the tables above to
doc/skew_schedule_measured.rst and fails where:

* an offset lies more than its tolerance from the schedule, is late or is
  beyond 150 ps, at any corner,
* a measured offset is short of its group's floor at SS or FF,
* the partitions' lag in shift mode lies more than its tolerance from the
  schedule at any corner,
* a scheduled sink is not found among the clocked pins,
* the insertion or the skew outside the offsets of any functional clock is
  over its limit at either level,
* a session, a path table or the lag settings are missing or cut short.

The table names the build that it was measured on (``SKEW_SOURCE``, by
default the commit checked out). ``make skew-schedule-case`` runs three bad
inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - required result
   * - the scheduled offset of ``u_tx_queue.u_data2.u_macro`` 60 ps
       earlier (tests/cases/clock_offsets_moved.awk)
     - the clock-tree check and the schedule fail on that memory at SS
   * - every link receive register measured 36 ps early at FF in the
       clock-tree session's offsets, which stays within 30 ps of the
       schedule (tests/cases/link_offsets_36ps.awk)
     - no offset fails, and all four receive lanes fail their floor at FF
   * - six more chain buffers in front of the partitions' scan H-tree
       (tests/cases/pob_top_late_scan_tree.sed), which on the layout of
       run ``signoff-01e1415`` put the lag at 70.4 ps at FF
     - the lag fails at FF, while the clock-tree check itself passes on
       that netlist

``make signoff`` runs both targets among the own checks.

``make rx-need`` measures the need of each link receive register at FF and
at SS, as in the subsection on the 1.125 GHz grade's receive floor, into
rx_need_fast.tsv and rx_need_slow.tsv in the timing checks' skew folder,
with the largest need of each lane in rx_need_fast_lanes.tsv and
rx_need_slow_lanes.tsv. It judges no floor. It fails where no clocked
register matches ``u_link_rx.*``, where a receive register has no hold path
from a ``link_rx_`` input to its D pin, or where an offset or slack cannot
be read. ``make rx-need-case`` takes the ``link_rx_`` input delays out of
the constraints (tests/cases/pob_top_link_rx_untimed.sed) and requires the
session to fail, naming ``u_link_rx.credit[2]`` among the registers without
a hold path. Neither target is part of ``make signoff``.
