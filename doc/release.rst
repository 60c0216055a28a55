Dibrugarh-POB releases
======================

Each release is one commit of main. Its design and layout are built from
that commit by ``make signoff`` on a clean checkout beside the locked
limits, and the run takes the commit's name. Commits after a release
commit add the records of its run and documents, and work that no release
has built yet.

.. list-table::
   :header-rows: 1

   * - release
     - release commit
     - design and layout
     - RTL
     - ``make signoff`` run
     - ``pob_port``
     - ``pob_top``
   * - 1.1.1
     - 150b11d
     - 4bf61b6 (1.0625 GHz), 150b11d (1.125 GHz)
     - 9328573
     - ``signoff-4bf61b6``, ``signoff-150b11d``
     - SIGNOFF PASS; ``pob_port_g1125`` SIGNOFF OPEN
     - SIGNOFF OPEN (port-buffer ``tool:`` row); ``pob_top_g1125`` SIGNOFF
       OPEN (port-buffer ``tool:`` row, levels)
   * - 1.1
     - dd82706
     - dd82706
     - 0e48494
     - ``signoff-dd82706``
     - SIGNOFF PASS; ``pob_port_g1125`` SIGNOFF OPEN
     - SIGNOFF OPEN (port-buffer ``tool:`` row); ``pob_top_g1125`` SIGNOFF
       OPEN (port-buffer ``tool:`` row, levels)
   * - 1.0.1
     - 5e3d243
     - 5e3d243
     - ab2d206
     - ``signoff-5e3d243``
     - SIGNOFF PASS
     - SIGNOFF OPEN (port-buffer ``tool:`` row)
   * - 1.0
     - 4874264
     - 01e1415
     - ab2d206
     - ``signoff-01e1415``
     - SIGNOFF PASS
     - SIGNOFF OPEN (port-buffer ``tool:`` row)

Release 1.1.1
-------------

Release 1.1.1 is commit 150b11d. It mends the register port across a core
reset: an access in progress when ``core_rst_n`` falls is now performed
after the reset and acknowledged only then, as the Dibrugarh-POB interface
states (section Clocks and resets). The RTL of both grades is frozen at
commit 9328573 (Dibrugarh-POB specification, section RTL freeze), for the
``core_reset`` run's failing register accesses (runs/register_port_reset.rst).

``make signoff`` ran on a clean checkout of commit 4bf61b6 (run
``signoff-4bf61b6``, 8 threads) and built the 1.0625 GHz levels from their
RTL to GDS, ran the sign-off command's whole run on each with
``--record``, partition first, every own check, the DRC marker record, the
extraction split and each own check's bad input. It was stopped at the
start of its 1.125 GHz steps, because that grade's top had failed two own
checks on that commit's layout in the working build. ``make signoff
GRADE=g1125`` ran on a clean checkout of commit 150b11d (run
``signoff-150b11d``) and built and signed off the 1.125 GHz levels in the
same way. Between the two commits only the 1.125 GHz top's flow settings,
two flow steps that act only where such settings name them, and documents
change. The 1.0625 GHz layouts built on a clean checkout of 150b11d have
the GDS checksums of run ``signoff-4bf61b6``.

Changes from release 1.1:

* The register front end of ``pob_csr`` sees the core reset through a
  synchronizer of its own on ``reg_clk``; while the reset is asserted it
  takes no acknowledge and keeps its request up, and an access acknowledged
  before the reset is not presented again. The top gains three flops
  outside the scan chains and loses two, and its chains are four of 2,189.
* The testbench's ``core_reset`` run sweeps a core reset over a window
  write, a ``SCRATCH`` write and a ``LINK_STATUS`` read, and the register
  host fails any run in which ``csr_ack`` rises while ``core_rst_n`` is
  low.
* Both tops were laid out anew. The 1.125 GHz top keeps its trunk buffers
  inside the register bus box, starts its transmit pin buffers as BUFx4 and
  holds clock nets to 60 ps in its routed repair (runs/register_port_reset.rst).
* The interface, specification and integration notes state a port clock's
  duty across a core reset, the beat held at ``devN_out_`` across it, and
  eleven points that a reader had to guess.

Verdicts of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run
   * - ``pob_port``
     - SIGNOFF PASS, 27 checks
   * - ``pob_top``
     - SIGNOFF OPEN, 28 checks pass; open: the port-buffer item
   * - ``pob_port_g1125``
     - SIGNOFF OPEN, 24 checks pass; open: gatesim (the workload run on the
       routed netlist, 2,003 core cycles), power and ir
   * - ``pob_top_g1125``
     - SIGNOFF OPEN, 27 checks pass; open: the port-buffer item and levels

No level was run under the release bars (``signoff run --release``) for
this release. Release 1.1's runs of the partitions under those bars were
made on the same partition layouts, with that release's bench and top RTL.
The run of commit 4bf61b6 passed 21 of its 22 steps and the run of
150b11d 9 of its 11, the misses being the OPEN verdicts; every own check
of both grades passed, and each failed on its bad input on the 1.0625 GHz
levels. ``make handoff`` on the build of run ``signoff-4bf61b6`` wrote the
1.0625 GHz grade's 39 files with their manifest in 1.3 minutes, and ``make
GRADE=g1125 handoff`` on the build of run ``signoff-150b11d`` the 1.125 GHz
grade's 43 in 1.3 minutes. The partitions' layouts were rebuilt from
inputs that are unchanged since release 1.1, and their sign-off figures are
release 1.1's; the tops' files differ, since both were laid out anew.

.. list-table:: Figures of runs ``signoff-4bf61b6`` and ``signoff-150b11d``
   :header-rows: 1

   * - figure
     - ``pob_top``
     - ``pob_port``
     - ``pob_top_g1125``
     - ``pob_port_g1125``
   * - setup, ``func``, SS / TT / FF
     - +6.2 / +98.4 / +138.6 ps
     - +33.9 / +194.3 / +231.7 ps
     - +7.5 / +82.0 / +117.8 ps
     - +28.9 / +158.6 / +207.3 ps
   * - hold, ``func``, SS / TT / FF
     - +30.7 / +25.7 / +15.0 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.0 / +28.5 / +9.5 ps
     - +14.9 / +13.2 / +6.6 ps
   * - hold, ``shift``, SS / TT / FF
     - +48.6 / +30.7 / +17.5 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.0 / +28.5 / +9.5 ps
     - +14.9 / +13.2 / +6.6 ps
   * - flat timing, ``func``: setup SS, hold FF
     - +25.7 ps, +5.6 ps
     -
     - +11.9 ps, +8.1 ps
     -
   * - link receive offsets at FF (floor)
     - 53.1 to 62.5 ps (43 ps)
     -
     - 60.9 to 73.0 ps (43 ps)
     -
   * - partitions' shift lag, SS / TT / FF
     - 51.9 / 39.2 / 33.0 ps
     -
     - 51.8 / 38.5 / 31.2 ps
     -
   * - static drop
     - ``VDD`` 1.42%, ``VSS`` 1.31%
     - 0.81%
     - ``VDD`` 1.82%, ``VSS`` 1.67%, partitions left out
     - no figure (open)
   * - power at TT
     - 107.2 mW
     - 4.69 mW
     - 72.6 mW, partitions left out
     - no figure (open)
   * - placed cells; hold-buffer area; SLVT share
     - 49,177; 2.49%; 6.47%
     - 32,913; 3.10%; 4.37%
     - 51,555; 2.49%; 8.98%
     - 34,182; 4.29%; 3.76%
   * - mutants caught, all and control (bench alone)
     - 29 of 30, 18 of 20 (28 of 30)
     - 28 of 30, 19 of 20 (27 of 30)
     - 28 of 30, 18 of 20 (27 of 30)
     - 28 of 30, 19 of 20 (27 of 30)

Release 1.1
-----------

Release 1.1 is commit dd82706. It adds the 1.125 GHz speed grade
(``pob_port_g1125`` and ``pob_top_g1125``, core_clk at 888 ps) beside the
1.0625 GHz grade, from one RTL whose freeze for both grades is commit
0e48494 (Dibrugarh-POB specification, section RTL freeze). ``make
signoff`` ran once on a clean checkout of dd82706 (run
``signoff-dd82706``, 4 hours 5 minutes on 8 threads) and built all four levels from
their RTL to GDS, ran the sign-off command's whole run on each level with
``--record``, partition first in each grade, and every own check.

Changes from release 1.0.1:

* The 1.125 GHz grade: its design files set core_clk to 888 ps and the
  define ``POB_RX_SHORT_LOOP``, a receive credit loop two cycles shorter
  that adds no cell (runs/receive_loop.rst); its constraints derive every
  period-bound figure from one period; its flow settings take SLVT flops
  for the link receive registers aimed at 52 ps at FF, the register bus
  registers in a box mid-spine and memory line buffers counted at 19 ps
  (runs/grade_1125.rst).
* Both grades: the flow's link output budget follows its cause
  (runs/link_output_budget.rst), and the routed top ends with a design
  repair of the ``scan_en`` and ``test_mode`` trees. The 1.0625 GHz
  partition is bit-identical to release 1.0.1's (synthesized netlist, DEF
  and GDS); the 1.0625 GHz top was rebuilt.
* Review rows G1 to G8 (Dibrugarh-POB design review).

Verdicts of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - ``--release``
   * - ``pob_port``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (the record of its figures included), 26
       minutes
   * - ``pob_top``
     - SIGNOFF OPEN, 28 checks pass; open: the port-buffer item
     - not run yet
   * - ``pob_port_g1125``
     - SIGNOFF OPEN, 24 checks pass; open: gatesim (the workload run on the
       routed netlist), power and ir
     - SIGNOFF FAIL, 25 checks pass (the record of its figures included);
       failed: gatesim, power and ir, which the release bars do not let
       stand open; 26 minutes
   * - ``pob_top_g1125``
     - SIGNOFF OPEN, 27 checks pass; open: the port-buffer item and levels
     - not run yet

The 1.0625 GHz partition is signed off. Neither top is: each stays open on
its port-buffer item, a ``tool:`` row of the pending list, tried again with
the command's version 1.6d, since the command reads each partition by its
abstract and cannot see the partition's boundary cell behind each of the
3,120 ports that run by wire to a partition pin; the project's port cells
check stands in and passes on all 3,200 port bits of each top that meet
only a partition pin. The 1.125 GHz partition is open because its routed
netlist's workload run takes 2,003 core cycles for 1,000 writes to reach
the devices (three attempts missed, runs/receive_loop.rst), and the
command takes power and drop from that run; its top's levels item is open
with it. ``make signoff`` passed 30 of its 33 steps, the three misses being
the OPEN verdicts of ``pob_top``, ``pob_port_g1125`` and ``pob_top_g1125``;
every own check of both grades passed, and each failed on its bad input.

.. list-table:: Figures of run ``signoff-dd82706``
   :header-rows: 1

   * - figure
     - ``pob_top``
     - ``pob_port``
     - ``pob_top_g1125``
     - ``pob_port_g1125``
   * - setup, ``func``, SS / TT / FF
     - +15.3 / +96.4 / +139.9 ps
     - +33.9 / +194.3 / +231.7 ps
     - +13.7 / +88.7 / +126.5 ps
     - +28.9 / +158.6 / +207.3 ps
   * - hold, ``func``, SS / TT / FF
     - +36.2 / +24.2 / +16.1 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.5 / +28.3 / +9.8 ps
     - +14.9 / +13.2 / +6.6 ps
   * - hold, ``shift``, SS / TT / FF
     - +43.1 / +28.0 / +16.5 ps
     - +16.5 / +12.0 / +5.0 ps
     - +43.5 / +28.3 / +9.8 ps
     - +14.9 / +13.2 / +6.6 ps
   * - flat timing, ``func``: setup SS, hold FF
     - +21.6 ps, +5.6 ps
     -
     - +17.0 ps, +8.1 ps
     -
   * - link receive offsets at FF (floor)
     - 49.0 to 61.0 ps (43 ps)
     -
     - 57.9 to 69.1 ps (43 ps)
     -
   * - partitions' shift lag, SS / TT / FF (schedule)
     - 46.3 / 35.2 / 29.8 ps (37.3 / 29.2 / 25.0 ps)
     -
     - 49.1 / 37.7 / 32.1 ps (37.3 / 29.2 / 25.0 ps)
     -
   * - static drop
     - ``VDD`` 1.68%, ``VSS`` 1.25%
     - 0.81%
     - ``VDD`` 1.67%, ``VSS`` 1.51%, partitions left out
     - no figure (open)
   * - power at TT
     - 107.5 mW
     - 4.69 mW
     - 72.9 mW, partitions left out
     - no figure (open)
   * - placed cells; hold-buffer area; SLVT share
     - 49,128; 2.56%; 6.32%
     - 32,913; 3.10%; 4.37%
     - 51,134; 2.69%; 10.98%
     - 34,182; 4.29%; 3.76%
   * - mutants caught, all and control (bench alone)
     - 29 of 30, 18 of 20 (28 of 30)
     - 28 of 30, 19 of 20 (27 of 30)
     - 28 of 30, 18 of 20 (27 of 30)
     - 28 of 30, 19 of 20 (27 of 30)

Both grades keep release 1.0.1's outlines (12,207 um2 and 226,936 um2).
The 1.125 GHz grade's receive registers are SLVT flops; their floor of
43 ps at FF was derived again after the release commit on the same
layouts (largest need 41.0 ps, Dibrugarh-POB skew schedule, section
Floors).

``make handoff`` on the build of run ``signoff-dd82706`` wrote the
1.0625 GHz grade's 39 files with their manifest in 1.8 minutes, and
``make GRADE=g1125 handoff`` the 1.125 GHz grade's 43 (its SDC files come
with the common ones that they read) in 1.6 minutes. The 1.0625 GHz
partition's GDS, LEF, Liberty, netlists, DEF and SPEF are equal to release
1.0.1's; its functional SDC differs, since the period-bound figures are now
derived from one period. The top's files differ, since it was rebuilt.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The items that stay open, with their causes, are listed in the README and
in the integration notes: the port-buffer ``tool:`` row at both tops; the
1.125 GHz partition's receive figure on its routed netlist (2,003), and
with it that partition's power and drop and its top's levels item; the
1.125 GHz top's mutants with the bench alone (27 of 30, against 28 of 30
at release 1.0.1); the two tops' runs under the release bars, which have
not been made; the flow's extraction and timer, which differ
from sign-off's and are covered by margins derived from the measured gap;
the repeated shapes in the top's GDS; the partition's clock tree as first
built; shift-mode views that are mean-arrival files; cell counts over the
plan; the receive figure on other bench seeds; the surviving mutants; and
the SRAMs' typical-only views.

Release 1.0.1
-------------

Release 1.0.1 is commit 5e3d243. It keeps the RTL of release 1.0 (frozen
at commit ab2d206) and fixes the findings of the release 1.0 review
(Dibrugarh-POB design review, H1 to H9):

* The link receive branch is aimed at its least offset as routed, 48 ps
  at FF, and the skew schedule check holds every scheduled group to a
  floor from the hold path that it serves (43 ps at FF for the link
  receive registers).
* The routed hold patch covers shift mode and ends fed from inputs where
  setup allows. The top's worst hold at FF rises from +10.6 to +15.3 ps in
  functional mode and from +0.8 to +15.7 ps in shift mode, with setup at
  SS unchanged at +15.3 ps.
* The partitions' shift-mode lag is measured through the hierarchy and
  judged by the skew schedule check.
* The testbench catches five more mutants, two partition mutants are
  proved to change no output, and four survivors are listed with their
  reasons.
* ``make extraction-split`` measures the flow's extraction and timing
  against sign-off's, and each flow margin is derived from the gap.
* runs/drc_breakdown.rst breaks the unjudged DRC markers down by rule and
  place, and runs/signoff.rst says what the command's clock figures span.

The partition's layout is the same as in release 1.0, bit for bit. The
top's differs only by the routed hold patch's cells.

Verdicts of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~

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
open as a ``tool:`` row of the pending list, tried again with the
command's version 1.6d, since the command reads each partition by its
abstract and cannot see the partition's boundary cell behind each of the
3,120 ports that run by wire to a partition pin. The project's port cells
check stands in and passes on all 3,200 port bits that meet only a
partition pin. ``make signoff`` took 1 hour 59 minutes on 8 threads and
passed 21 of its 22 steps, the top's sign-off step counting its OPEN as a
miss; every own check passes and fails on its bad input.

.. list-table:: Figures of run ``signoff-5e3d243``
   :header-rows: 1

   * - figure
     - ``pob_top``
     - ``pob_port``
   * - setup, ``func``, SS / TT / FF
     - +15.3 / +98.0 / +141.4 ps
     - +33.9 / +194.3 / +231.7 ps
   * - hold, ``func``, SS / TT / FF
     - +36.4 / +23.2 / +15.3 ps
     - +16.5 / +12.0 / +5.0 ps
   * - hold, ``shift``, SS / TT / FF
     - +44.0 / +28.2 / +15.7 ps
     - +16.5 / +12.0 / +5.0 ps
   * - link receive offsets at FF (floor)
     - 48.5 to 60.7 ps (43 ps)
     -
   * - partitions' shift lag, SS / TT / FF (schedule)
     - 48.2 / 37.0 / 31.6 ps (37.4 / 29.2 / 25.0 ps)
     -
   * - static drop
     - ``VDD`` 1.68%, ``VSS`` 1.19%
     - 0.81%
   * - mutants caught, all and control (release bars)
     - 29 of 30, 18 of 20 (28 of 30, 18 of 20)
     - 28 of 30, 19 of 20 (27 of 30, 19 of 20)

``make handoff`` on the build of run ``signoff-5e3d243`` wrote the same 39
files as for release 1.0, with their manifest, in 1.7 minutes. The
partition's files are equal to release 1.0's except its shift-mode SDC,
whose comment on the scan input budget changed; the top's GDS, DEF,
netlists and SPEF carry the routed hold patch.

Open in release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

The items that stay open, with their causes, are listed in the README and
in the integration notes: the port-buffer ``tool:`` row; the flow's
extraction and timer, which differ from sign-off's and are covered by
margins derived from the measured gap; the repeated shapes in the top's
GDS; the partition's clock tree as first built; shift-mode views that are
mean-arrival files; cell counts over the plan; the receive figure on two
of five other bench seeds; four surviving mutants, two of which only move
a latency that the interface leaves free and two of which lack a finished
proof; and the SRAMs' typical-only views.

Release 1.0
-----------

Release 1.0 is commit 4874264, with the design and layout of commit
01e1415 and the RTL frozen at commit ab2d206. ``make signoff`` ran once on
a clean checkout of 01e1415 (run ``signoff-01e1415``) and built both
levels from their RTL to GDS, ran the sign-off command's whole run on
each level and every own check. ``make handoff`` on the same build wrote
the hand-off views that the integration notes describe.

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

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

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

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

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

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
