Second pass on the top
======================

The first pass (runs/first_pass.rst) left the top with routing faults at the
partitions' pins, device-port timing judged against the ideal port clocks,
deep port clocks at u_port0 and u_port4, unbuffered slews, and a DEF too
large for a whole sign-off run to finish. This pass mended them in the order
below, each on a layout of the whole top; the partition and the RTL (commit
ab2d206) did not change. Figures are at the slow corner in functional mode
unless a line says otherwise. Runs named ``trial-*`` were made in a scratch
checkout on the flow of the named commit plus the change that the line
describes; ``route-*`` runs are the flow of that commit as committed.

Fill
----

The top's rows are half empty, and one- and two-site fillers made 3.4 million
instances (390 MB of DEF). Decap cells of up to 22 sites now take the wide
gaps first (commit 9795a20): 589,105 fillers, 148 MB. The decap cells go in
after routing, which leaves no signal wire on M1. The sign-off command's
constraint audit on the top still took about 30 minutes a mode on one thread
in the trial runs below, so the filler count was not the main cost of a
whole run.

Routing at the partitions' pins
-------------------------------

All but a handful of the router's 513 violations (run ``route-a9bca21``) sat
at x = 112.7 um, the core-side edge of the west stack: V6 cut spacing and M6
shorts where the router dropped vias straight onto the partitions' pins. The
core grid's M5 straps fell 0.16 um beside that edge (its pitch put the east
stack's edge 2.1 um clear), and the M6 straps ended in line with the pins
beside them, so those pins had no way out on M6. The core straps now stop one
keepout (1.08 um) short of every partition, as the rows do (commit cc686ea):
the detailed route of run ``route-cc686ea`` left no violation, and neither has
any run since.

A memory on a gated clock
-------------------------

``make signoff`` on commit 7165e92 (the layout of ``route-cc686ea``) was the
first whole run on the new layout. Its gate-level simulation of the final
netlist failed every test: beat 1 of each received write read as zero, and the
power and drop checks, which run the workload on that netlist, stopped with
it. The memory clock step hung each SRAM's clock pin on the tree buffer whose
arrival came nearest its scheduled offset, and it took any buffer that carried
core_clk, including buffers behind clock gates: ``u_rx_queue.u_data1`` was on
a net behind a gate whose enable is unrelated to its writes. The step now
takes buffers only from the SRAM's own tree, reached from its original net
through buffers alone, and a wire longer than the tree's own gets buffers in
line (commit 2591224). In run ``trial-9fcf285`` equivalence (6 of 6) and
gate-level simulation (24 of 24) pass. The earlier layout ``route-a9bca21``
had passed gate-level simulation only because its chosen buffers happened to
be ungated. This whole run was stopped at that point, and ``make signoff`` was
started again on the flow with every mend of this pass.

Clock tree of the top
---------------------

Three changes (commit 45e3490):

- Port clocks: the tree builder put a buffer between each port clock pin and
  its one partition pin; placed clear of the partition, it drew the wire of
  port0_clk and port4_clk 170 um round the partition and back to a pin 2 um
  from their own (396.9 and 399.2 ps deep against 350). The buffer is now
  taken out and the pin drives the partition pin directly.
- Clock gates: synthesis maps them to RVT, the tree buffers are SLVT; the
  gates now take the buffers' flavour before the tree is built, so that gated
  and free branches scale alike between corners.
- ``csr_req`` meets two gates at the top and gets a pin buffer.

In run ``trial-9fcf285`` the own clock-tree check at the top failed only on
slew (one core_clk pin at 60.0 ps, scan_clk at 77.9 ps at the partitions' scan
clock buffers in shift mode): core_clk insertion through the hierarchy and its
skew pass at every corner, and the port clocks reach their partitions' pins at
about 20 ps. Hold buffers fell from 9.14% (``route-a9bca21``) to 6.16% of cell
area, and setup at the flow's final report from -95.1 ps (``route-cc686ea``) to
-4.2 ps.

Device budgets at the top
-------------------------

The device ports run straight to the partitions' pins, and every register on
a port clock lies inside a partition, where the top sees only the Liberty
view. ``at_mean_arrival`` there finds no register and returns the ideal port
clock, so the whole run of ``route-a9bca21`` judged the 450 ps budgets from
the port pin: output setup -183.9 ps and hold -360.2 ps at about 1,460
endpoints, while the partitions, judged from their own mean arrival, pass. The
top's SDC now gives each port a virtual clock whose latency is the port
clock's arrival at the partition pin plus the partition's own mean register
arrival at that corner, which the partition's view sessions write beside each
Liberty view (commit 9fcf285). Timed flat, where the registers are seen, the
SDC counts from them directly. On the layout of ``route-cc686ea`` a trial
run of slack then failed only on the link (setup -50.1 ps at the link receive
inputs, output setup -42.0 ps at the link transmit outputs); every device
path passed at every corner.

test_mode
---------

test_mode is held by case analysis in both modes and reaches every partition
and clock mux. Placement repair built a buffer tree on it, but once routed it
reached u_port4 at 271.3 ps of slew against that pin's 267.5 ps limit
(``trial-9fcf285``). Each partition pin of test_mode now gets a buffer of its
own beside it (commit f680139); in a trial run of the electrical check on the
layout of ``route-f680139`` only the port-buffer item failed.

Ports into the partitions
-------------------------

The electrical check wants a buffer at each port that switches and reads each
partition by its abstract, so it lists the 2,941 device ports of the top,
which run by wire to partition pins. Behind each of those pins the partition
has its own boundary cell (a delay cell, a register or an inverter), and the
partition's own run judges its pins. The item is a ``tool:`` row in
signoff/pending, and an own check (``scripts/port_cells.py``, run by
``make layout-checks``) reads each such port through the partition's routed
netlist to that cell; a partition netlist whose delay cells are turned into
gates makes it fail.

Result
------

``make signoff`` on a clean checkout (run ``signoff-b41b6de``, layouts of
``route-f680139``) rebuilt both levels and ran both whole runs and every own
check (runs/signoff.rst). The partition signs off again. The top passes 25
checks, among them routing, LVS, clocks, gate-level simulation, power, sdc,
constrained and exceptions, which no earlier run had passed on the top; it
fails on four items:

- slack: setup -11.6 ps at 47 link receive inputs at the slow corner (hold
  passes at every corner, device ports included);
- electrical: the port-buffer item, a ``tool:`` row with the own port cells
  check standing in;
- ir: VSS drop 2.57% at a receive-column SRAM against 2% (VDD 1.69%);
- drc: 984 markers of M4 end-to-end spacing at the SRAMs' pin edges.

The own checks: core_clk reaches its latest sink through the hierarchy at
604.0 ps (limit 600), and its skew is 61.2 ps; the port clocks reach 253 ps;
the SRAM offsets are 32 to 85 ps early. The first repair round on the routed
database of this layout was kept, and it inserted 5,611 hold buffers for 21
endpoints, so hold buffers take 11.15% of the top's cell area against under
10%. Flat timing misses by -51.5 ps (setup, link transmit outputs, slow) and
-4.9 ps (hold, link receive inputs, fast) in functional mode and by up to
-420.9 ps of hold in shift mode.

Trials that were not kept: delay cells barred from hold repair (only
buffers) left the link receive setup miss at -10.2 ps at 29 endpoints for
7.76% of hold-buffer area; SLVT clock gates in the partition took its own
core_clk insertion from 281.0 to 269.6 ps, still over its 250 ps share, and
would have needed both whole runs again.
