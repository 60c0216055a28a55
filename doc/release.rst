Dibrugarh-POB release 1.0
=========================

Release 1.0 hands over the design and layout of commit 01e1415. The RTL is
the one frozen at commit ab2d206. ``make signoff`` ran once on a clean
checkout of 01e1415 (run ``signoff-01e1415``) and built both levels from
their RTL to GDS, ran the sign-off command's whole run on each level and
every own check. ``make handoff`` on the same build wrote the hand-off
views that the integration notes describe.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - ``--release``
   * - ``pob_port``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (the record of its figures included)
   * - ``pob_top``
     - SIGNOFF OPEN, 28 checks pass; open: the port-buffer item
     - SIGNOFF FAIL, 29 checks pass (the record of its figures included);
       failed: the port-buffer item, which the release bars do not let
       stand open

The partition is signed off. The top is not: its port-buffer item stays
open as a ``tool:`` row of the pending list, since the command reads each
partition by its abstract and cannot see the partition's boundary cell
behind each of the 3,120 ports that run by wire to a partition pin. The
project's port cells check reads those ports through the partition's
routed netlist and passes on all 3,200 port bits that meet only a partition
pin. Every own check passes, and each fails on its bad input.

What is handed over
-------------------

.. list-table::
   :header-rows: 1

   * - view
     - ``pob_top``
     - ``pob_port``
   * - GDS, merged with the partitions (SRAMs empty)
     - pob_top.gds (200.4 MB)
     - pob_port.gds (59.3 MB)
   * - LEF abstract
     - pob_top.lef (0.7 MB)
     - pob_port.lef (0.2 MB)
   * - Liberty, SS
     - pob_top_slow.lib (10.2 MB)
     - pob_port_slow.lib (3.5 MB)
   * - Liberty, TT
     - pob_top_typical.lib (10.2 MB)
     - pob_port_typical.lib (3.5 MB)
   * - Liberty, FF
     - pob_top_fast.lib (10.3 MB)
     - pob_port_fast.lib (3.5 MB)
   * - netlist, logic
     - pob_top.v (5.8 MB)
     - pob_port.v (4.9 MB)
   * - netlist, with physical cells
     - pob_top_physical.v (47.5 MB)
     - pob_port_physical.v (15.7 MB)
   * - DEF
     - pob_top.def (136.8 MB)
     - pob_port.def (53.6 MB)
   * - SPEF, one for each corner
     - pob_top_slow.spef (209.4 MB)
     - pob_port_slow.spef (44.7 MB)
   * - SDC, functional mode
     - pob_top.func.sdc (8.5 kB)
     - pob_port.func.sdc (4.4 kB)
   * - SDC, shift mode
     - pob_top.shift.sdc (3.7 kB)
     - pob_port.shift.sdc (2.2 kB)
   * - scan chain table
     - pob_top_scan_chains.tsv (0.2 kB)
     - pob_port_scan_chains.tsv (0.2 kB)
   * - scan shift order
     - pob_top_scan_chains.order (0.4 MB)
     - pob_port_scan_chains.order (0.8 MB)
   * - skew schedule
     - clock_offsets.tsv (42.4 kB), skew_schedule.rst
     -
   * - mean clock arrival files
     -
     - pob_port_CORNER_clocks.tcl and pob_port_CORNER_shift_clocks.tcl

The SRAM macros are empty cells in the GDS, since the kit has no layout
for them, and their timing rests on a single typical view. The three SPEF
files of a level are equal, since the kit has one set of extraction rules.

Open
----

The items that stay open, with their causes, are listed in the README and
in the integration notes: the port-buffer ``tool:`` row; a thin hold margin
in shift mode at the fast corner (+0.8 ps) on the top's own first scan
input; the flow's extraction, which differs from sign-off's and is covered
by margins; the partition's clock tree as first built; shift-mode views
that are mean-arrival files; cell counts over the plan; the receive figure
on two of five other bench seeds; surviving mutants that want better tests;
and the SRAMs' typical-only views.

``make handoff`` on the build of run ``signoff-01e1415`` wrote 39 files
with a manifest of their sizes, SHA-256 sums, commit and source database,
in 1.5 minutes. None of them is kept in the repository.
