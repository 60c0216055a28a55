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

Groups
------

Sinks are listed in groups of one macro or one receive lane, and the
sinks of a group serve the same paths.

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
on the routed netlists and parasitics of both levels, and takes the offset,
insertion and skew of every sink and clock from those sessions. It then
times the paths of each group in one flat session at SS and one at FF. It
writes the tables above to doc/skew_schedule_measured.rst and fails where:

* an offset lies more than its tolerance from the schedule, is late or is
  beyond 150 ps, at any corner,
* a scheduled sink is not found among the clocked pins,
* the insertion or the skew outside the offsets of any functional clock is
  over its limit at either level,
* a session or a path table is missing or cut short.

The table names the build that it was measured on (``SKEW_SOURCE``, by
default the commit checked out). ``make skew-schedule-case`` moves the
scheduled offset of ``u_tx_queue.u_data2.u_macro`` 60 ps earlier
(tests/cases/clock_offsets_moved.awk) and requires both the clock-tree
check and the schedule to fail on that memory at SS. ``make signoff`` runs
both targets among the own checks.
