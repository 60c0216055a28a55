Sign-off runs before routing
============================

These are the sign-off command's own lines, shortened, from the runs made
at the landed RTL (commit ab2d206 and the testbench of 700f556). The
partition's whole run read the placement of run ``place-ab2d206``. No level
is routed, so every check that needs extraction or a GDS is open and listed
in signoff/pending.

Partition, whole run
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  routing      3 of 5 items passed
           fail opens: 29186 of 29216 signal nets open
   OPEN  slack        error run: extraction found no routed net
   OPEN  drc          error run: files.gds: there is no file build/pob_port/pob_port.gds
   figures: bench_tx_cycles_per_kwrite=2000 bench_rx_cycles_per_kwrite=2000 synth_cells=26896
            die_area_um2=12207 core_area_um2=11734 cell_area_um2=6919.2
   SIGNOFF OPEN pob_port (not signed off): 12 passed; open: mutants, routing, power, ir,
            drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
            exceptions, record

The partition's own draw of mutants differs from the top's, which tests the
partition where it stands; the top's draw passes (below).

Landing checks
--------------

From the landing checks (``make ci``) on a clean checkout of commit 39ab690,
whose RTL and testbench are those above:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL pob_top (not signed off): 3 passed

   floorplan check pob_port at floorplan: 11 passed, 0 failed
   floorplan check pob_port at placed: 11 passed, 0 failed
   FAIL settings:utilization: 70.0% set, 58.0% specified      (the bad input, as expected)

   PASS  placement    2 of 2 items passed                       (partition, early)
   PASS  constrained  19 of 19 items passed
   OPEN  exceptions   2 of 3 items passed
           fail paths: 4 of 16 exceptions match no path in any mode (the scan pins' bounds)
   PASS  sdc          22 of 22 items passed
   SIGNOFF PARTIAL pob_port (not signed off): 3 passed; open: exceptions

   PASS  exceptions   2 of 2 items passed                       (top, early, on its netlist)
   PASS  constrained  19 of 19 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL pob_top (not signed off): 3 passed

   10 passed, 0 failed

The lock check was not applicable in that trial, because the clean checkout
stood where no locked limits lay beside it; in the working checkout it
passes (2 of 2). The top has had no whole run since commit 4606216.
