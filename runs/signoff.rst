Sign-off runs on the routed levels
==================================

These are the sign-off command's own lines, shortened, from the whole runs
that ``make signoff`` made. The latest are runs ``signoff-4bf61b6`` and
``signoff-150b11d`` (release 1.1.1, next section), and run
``signoff-dd82706`` (release 1.1) follows. Run ``signoff-5e3d243``
(release 1.0.1), on a clean
checkout of commit 5e3d243 beside the locked limits, built both levels from
their RTL and ran the command on each level, partition first, with
``--record``. That ``make signoff`` took 1 hour 59 minutes on 8 threads,
and every own check passed. The earlier runs ``signoff-01e1415`` (release
1.0), ``signoff-fd9f714`` and ``signoff-b41b6de`` follow.

Runs signoff-4bf61b6 and signoff-150b11d, release 1.1.1
-------------------------------------------------------

A clean checkout of commit 4bf61b6, beside the locked limits, built the
1.0625 GHz levels from their RTL (``make layout-pob_port layout-pob_top``,
then ``make signoff`` in the same checkout, whose layout steps found them
built) and ran the command on each level, partition first, with
``--record``. The run was stopped at the start of its 1.125 GHz steps,
after 1 hour 59 minutes on 8 threads: 21 of its 22 steps had passed, the
miss being the top's OPEN verdict, and every own check and each check's
bad input had passed. A clean checkout of commit 150b11d ran ``make
signoff GRADE=g1125`` for the 1.125 GHz levels in the same way, in 1 hour
37 minutes: 9 of its 11 steps passed, the misses being the two levels'
OPEN verdicts, and every own check passed. Lines shortened.

``pob_port`` (30 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    5 of 5 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  corners      11 of 11 items passed, 173 s
   PASS  slack        33 of 33 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  routing      5 of 5 items passed, 503 s
   PASS  rtl          5 of 5 items passed, 550 s
   PASS  bench        17 of 17 items passed, 551 s
   PASS  equiv        5 of 5 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  clocks       13 of 13 items passed, 982 s
   PASS  exceptions   3 of 3 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  sdc          22 of 22 items passed, 982 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  power        4 of 4 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1814 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``pob_top`` (75 minutes):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  bench        25 of 25 items passed, 302 s
   PASS  grid         7 of 7 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 465 s
   OPEN  electrical   12 of 13 items passed, 466 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_data[
   PASS  slack        39 of 39 items passed, 467 s
   PASS  corners      11 of 11 items passed, 469 s
   PASS  power        12 of 12 items passed, 653 s
   PASS  macros       15 of 15 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 824 s
   PASS  lvs          7 of 7 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  clocks       13 of 13 items passed, 2388 s
   PASS  exceptions   3 of 3 items passed, 2388 s
   PASS  constrained  19 of 19 items passed, 2393 s
   PASS  sdc          30 of 30 items passed, 2396 s
   PASS  routing      5 of 5 items passed, 2592 s
   PASS  mutants      2 of 2 items passed, 3745 s
   PASS  drc          3 of 3 items passed, 4508 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, 

``pob_port_g1125`` (26 minutes):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  equiv        5 of 5 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 139 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  slack        33 of 33 items passed, 164 s
   PASS  crossings    5 of 5 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 446 s
   PASS  rtl          5 of 5 items passed, 736 s
   PASS  bench        17 of 17 items passed, 800 s
   PASS  routing      5 of 5 items passed, 849 s
   PASS  exceptions   3 of 3 items passed, 905 s
   PASS  constrained  19 of 19 items passed, 906 s
   PASS  clocks       13 of 13 items passed, 906 s
   PASS  sdc          22 of 22 items passed, 907 s
   OPEN  power        0 of 1 items passed, 986 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   OPEN  ir           0 of 1 items passed, 986 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   PASS  drc          3 of 3 items passed, 997 s
   OPEN  gatesim      23 of 24 items passed, 1153 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 12285924: 1,000 writes t
   PASS  mutants      2 of 2 items passed, 1544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_port_g1125 (not signed off): 24 passed; open: gatesim, power, ir; not applicable: frozen, mac

``pob_top_g1125`` (67 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  bench        25 of 25 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 415 s
   OPEN  electrical   12 of 13 items passed, 417 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_data[
   PASS  slack        39 of 39 items passed, 418 s
   PASS  corners      11 of 11 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 422 s
   PASS  power        12 of 12 items passed, 596 s
   PASS  macros       15 of 15 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  rtl          6 of 6 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  routing      5 of 5 items passed, 2206 s
   PASS  exceptions   3 of 3 items passed, 2218 s
   PASS  clocks       13 of 13 items passed, 2218 s
   PASS  constrained  19 of 19 items passed, 2221 s
   PASS  sdc          30 of 30 items passed, 2223 s
   PASS  mutants      2 of 2 items passed, 3290 s
   PASS  drc          3 of 3 items passed, 4025 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pob_port: build/signoff/pob_port_g1125/report.json says OPEN [open: the grade's partition run fai
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top_g1125 (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, ante

Run signoff-dd82706, release 1.1
--------------------------------

A clean checkout of commit dd82706, beside the locked limits, built all
four levels from their RTL (the 1.125 GHz grade's layouts beside the
1.0625 GHz grade's sign-off, on a second make in the same checkout) and ran
the command on each level, partition first in each grade, with
``--record``, which wrote runs/signoff.csv. ``make signoff`` took 4 hours
5 minutes on 8 threads; 30 of its 33 steps passed, the misses being the
three OPEN verdicts, and every own check passed. The layouts are bit for
bit those of the working build on which the 1.125 GHz grade was closed
(the same GDS checksums), and the figures are the same. Lines shortened.

``pob_port`` (28 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        5 of 5 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 126 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  slack        33 of 33 items passed, 128 s
   PASS  crossings    5 of 5 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  rtl          5 of 5 items passed, 629 s
   PASS  routing      5 of 5 items passed, 661 s
   PASS  bench        17 of 17 items passed, 662 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  clocks       13 of 13 items passed, 904 s
   PASS  constrained  19 of 19 items passed, 904 s
   PASS  exceptions   3 of 3 items passed, 904 s
   PASS  sdc          22 of 22 items passed, 907 s
   PASS  gatesim      24 of 24 items passed, 1107 s
   PASS  power        4 of 4 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1679 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``pob_top`` (80 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  bench        25 of 25 items passed, 312 s
   PASS  parasitics   3 of 3 items passed, 316 s
   OPEN  electrical   12 of 13 items passed, 319 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_data[
   PASS  slack        39 of 39 items passed, 322 s
   PASS  corners      11 of 11 items passed, 326 s
   PASS  grid         7 of 7 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  macros       15 of 15 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  power        12 of 12 items passed, 810 s
   PASS  rtl          6 of 6 items passed, 958 s
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1631 s
   PASS  exceptions   3 of 3 items passed, 2512 s
   PASS  clocks       13 of 13 items passed, 2512 s
   PASS  constrained  19 of 19 items passed, 2514 s
   PASS  sdc          30 of 30 items passed, 2517 s
   PASS  routing      5 of 5 items passed, 2576 s
   PASS  mutants      2 of 2 items passed, 4005 s
   PASS  drc          3 of 3 items passed, 4774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, 

``pob_port_g1125`` (31 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        33 of 33 items passed, 164 s
   PASS  corners      11 of 11 items passed, 164 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  crossings    5 of 5 items passed, 180 s
   PASS  equiv        5 of 5 items passed, 198 s
   PASS  bench        17 of 17 items passed, 859 s
   PASS  coverage     3 of 3 items passed, 873 s
   PASS  routing      5 of 5 items passed, 951 s
   OPEN  power        0 of 1 items passed, 965 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   OPEN  ir           0 of 1 items passed, 965 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   PASS  rtl          5 of 5 items passed, 1000 s
   PASS  clocks       13 of 13 items passed, 1005 s
   PASS  exceptions   3 of 3 items passed, 1005 s
   PASS  constrained  19 of 19 items passed, 1005 s
   PASS  sdc          22 of 22 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1081 s
   OPEN  gatesim      23 of 24 items passed, 1298 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 12285924: 1,000 writes t
   PASS  mutants      2 of 2 items passed, 1834 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_port_g1125 (not signed off): 24 passed; open: gatesim, power, ir; not applicable: frozen, mac

``pob_top_g1125`` (83 minutes):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  bench        25 of 25 items passed, 379 s
   PASS  placement    4 of 4 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  grid         7 of 7 items passed, 605 s
   PASS  parasitics   3 of 3 items passed, 611 s
   OPEN  electrical   12 of 13 items passed, 613 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_data[
   PASS  slack        39 of 39 items passed, 615 s
   PASS  corners      11 of 11 items passed, 617 s
   PASS  equiv        6 of 6 items passed, 653 s
   PASS  power        12 of 12 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  rtl          6 of 6 items passed, 1177 s
   PASS  lvs          7 of 7 items passed, 1358 s
   PASS  macros       15 of 15 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  clocks       13 of 13 items passed, 2896 s
   PASS  exceptions   3 of 3 items passed, 2897 s
   PASS  constrained  19 of 19 items passed, 2898 s
   PASS  sdc          30 of 30 items passed, 2902 s
   PASS  routing      5 of 5 items passed, 2983 s
   PASS  mutants      2 of 2 items passed, 3992 s
   PASS  drc          3 of 3 items passed, 4963 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pob_port: build/signoff/pob_port_g1125/report.json says OPEN [open: the grade's partition run fai
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top_g1125 (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, ante

1.125 GHz grade, working build
------------------------------

The grade's levels were signed off on the working build, not from a clean
checkout: ``signoff run signoff/LEVEL.toml -j 8 --record``, the partition
on commit d4f1a06 (27 minutes) and the top on commit 8c3ae28 (76
minutes), both on the layouts that commit b3b6ee9 builds. The pending rows
of the partition's failures were written after its run, which therefore
gives FAIL; by the command's rule a run with them would give OPEN. Lines
shortened.

``pob_port_g1125``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  slack        33 of 33 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  equiv        5 of 5 items passed, 235 s
   PASS  crossings    5 of 5 items passed, 238 s
   PASS  routing      5 of 5 items passed, 307 s
   PASS  bench        17 of 17 items passed, 618 s
   PASS  rtl          5 of 5 items passed, 733 s
   PASS  drc          3 of 3 items passed, 807 s
   PASS  coverage     3 of 3 items passed, 883 s
   ERROR power        0 of 1 items passed, 1144 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   ERROR ir           0 of 1 items passed, 1144 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12285924: 1,000 writes
   PASS  clocks       13 of 13 items passed, 1148 s
   PASS  constrained  19 of 19 items passed, 1148 s
   PASS  exceptions   3 of 3 items passed, 1149 s
   PASS  sdc          22 of 22 items passed, 1149 s
   FAIL  gatesim      23 of 24 items passed, 1181 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 12285924: 1,000 writes t
   PASS  mutants      2 of 2 items passed, 1554 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pob_port_g1125 (not signed off): 24 passed; failed: gatesim, power, ir; not applicable: frozen, m

``pob_top_g1125``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 124 s
   PASS  bench        25 of 25 items passed, 348 s
   PASS  placement    4 of 4 items passed, 355 s
   PASS  grid         7 of 7 items passed, 494 s
   PASS  power        12 of 12 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 692 s
   OPEN  electrical   12 of 13 items passed, 693 s
   PASS  slack        39 of 39 items passed, 696 s
   PASS  corners      11 of 11 items passed, 697 s
   PASS  macros       15 of 15 items passed, 1002 s
   PASS  lvs          7 of 7 items passed, 1151 s
   PASS  rtl          6 of 6 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  routing      5 of 5 items passed, 2412 s
   PASS  clocks       13 of 13 items passed, 2558 s
   PASS  exceptions   3 of 3 items passed, 2558 s
   PASS  constrained  19 of 19 items passed, 2560 s
   PASS  sdc          30 of 30 items passed, 2561 s
   PASS  mutants      2 of 2 items passed, 3610 s
   PASS  drc          3 of 3 items passed, 4373 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top_g1125 (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, ante

Run signoff-5e3d243, partition (27 minutes)
-------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        33 of 33 items passed, 148 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  crossings    5 of 5 items passed, 152 s
   PASS  equiv        5 of 5 items passed, 192 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  routing      5 of 5 items passed, 392 s
   PASS  bench        17 of 17 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 747 s
   PASS  rtl          5 of 5 items passed, 766 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 980 s
   PASS  clocks       13 of 13 items passed, 980 s
   PASS  exceptions   3 of 3 items passed, 980 s
   PASS  sdc          22 of 22 items passed, 981 s
   PASS  power        4 of 4 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1145 s
   PASS  gatesim      24 of 24 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 1641 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The partition's layout is the one of release 1.0, bit for bit, and its
figures are the same: setup +33.9 ps (SS), +194.3 ps (TT), +231.7 ps (FF);
hold +16.5, +12.0 and +5.0 ps; drop 0.81%; die 12,207 um2. Its mutants
check, with the new extra bench, caught 28 of 30 and 19 of 20 (27 of 30
in release 1.0).

Run signoff-5e3d243, top (71 minutes)
-------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  bench        25 of 25 items passed, 249 s
   PASS  placement    4 of 4 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 502 s
   OPEN  electrical   12 of 13 items passed, 503 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_da...
   PASS  slack        39 of 39 items passed, 505 s
   PASS  corners      11 of 11 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  power        12 of 12 items passed, 778 s
   PASS  macros       15 of 15 items passed, 904 s
   PASS  rtl          6 of 6 items passed, 958 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  clocks       13 of 13 items passed, 2305 s
   PASS  exceptions   3 of 3 items passed, 2305 s
   PASS  constrained  19 of 19 items passed, 2306 s
   PASS  sdc          30 of 30 items passed, 2315 s
   PASS  routing      5 of 5 items passed, 2322 s
   PASS  mutants      2 of 2 items passed, 3642 s
   PASS  drc          3 of 3 items passed, 4265 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuil...

Setup +15.3 ps (SS), +98.0 ps (TT), +141.4 ps (FF); hold +36.4 ps (SS),
+23.2 ps (TT), +15.3 ps (FF) in functional mode and +44.0, +28.2 and
+15.7 ps in shift mode; drop ``VDD`` 1.68%, ``VSS`` 1.19%; die
226,936 um2; power 107.5 mW at TT; 154,705 DRC markers of the stock
classes, none judged (runs/drc_breakdown.rst). Mutants, with the new extra
bench: 29 of 30 and 18 of 20. The one open item is the port-buffer
``tool:`` row of signoff/pending, tried again with version 1.6d.

Release bars, run signoff-5e3d243
---------------------------------

``signoff run --release`` on the build of run ``signoff-5e3d243``: the
partition gives SIGNOFF PASS with 28 checks (23 minutes), its figures
within 2% of runs/signoff.csv, and its mutants check, without the extra
bench, 27 of 30 and 19 of 20. The top gives SIGNOFF FAIL with 29 checks
passed (67 minutes), its figures within 2% of runs/signoff.csv, its
mutants check 28 of 30 and 18 of 20 without the extra bench, and only the
port-buffer item failing, which the release bars do not let stand open:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 514 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: ...
   PASS  mutants      2 of 2 items passed, 3006 s
   PASS  drc          3 of 3 items passed, 4046 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pob_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, ...

Clock figures of the command
----------------------------

The command's ``clock_latency_ns`` and ``clock_skew_ns`` span the top's
own register clock pins (8,765 with the lockup latches; the partitions are
read by their abstracts), and both come from ``scan_clk`` in shift mode at
SS. In run ``signoff-5e3d243``, ``clock_latency_ns`` (699.0 ps) is the
mean ``scan_clk`` arrival at those pins. ``clock_skew_ns`` (211.4 ps) is
their spread, from the earliest link receive register
(``u_link_rx.data[88]``, 598.6 ps, clocked early by the skew schedule) to
the latest register-port register (``u_csr.request_wdata[26]``, 809.9 ps,
behind the ``reg_clk`` mux, whose ``scan_clk`` branch waits for the core
tree). The same pins in functional mode spread by 127.0 ps of ``core_clk``
at SS, and by 58.7 ps without the 351 scheduled receive registers. Run
``signoff-01e1415`` gave 699.0 and 211.2 ps from the same pins.

The specification's limits are on ``core_clk`` (600 ps of insertion
through the hierarchy, 100 ps of skew outside the scheduled offsets) and
``port_clk``; ``scan_clk`` in shift mode, at 100 MHz, has none. The
project's clock-tree check judges them: it times ``core_clk`` in
functional mode from the top's pin through the partitions' routed
netlists to every register (the top's 8,326 and 12,796 in each
partition), leaves the scheduled sinks out of the skew, and checks each of
them against the skew schedule. Its 58.8 ps at SS is the figure that the
README gives against the 100 ps limit.

Run signoff-01e1415, partition (23 minutes)
-------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  slack        33 of 33 items passed, 151 s
   PASS  crossings    5 of 5 items passed, 241 s
   PASS  routing      5 of 5 items passed, 318 s
   PASS  rtl          5 of 5 items passed, 651 s
   PASS  equiv        5 of 5 items passed, 761 s
   PASS  bench        17 of 17 items passed, 831 s
   PASS  coverage     3 of 3 items passed, 861 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  exceptions   3 of 3 items passed, 945 s
   PASS  clocks       13 of 13 items passed, 945 s
   PASS  sdc          22 of 22 items passed, 947 s
   PASS  power        4 of 4 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  gatesim      24 of 24 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +33.9 ps (SS), +194.3 ps (TT), +231.7 ps (FF); hold +16.5 ps (SS),
+12.0 ps (TT), +5.0 ps (FF); drop 0.81%; core_clk skew 18.1 ps, port skew
7.0 ps; die 12,207 um2.

Run signoff-01e1415, top (65 minutes)
-------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    7 of 7 items passed, 86 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  bench        25 of 25 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 442 s
   OPEN  electrical   12 of 13 items passed, 443 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: dev0_in_data[0], dev0_in_da...
   PASS  slack        39 of 39 items passed, 444 s
   PASS  corners      11 of 11 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  macros       15 of 15 items passed, 667 s
   PASS  power        12 of 12 items passed, 708 s
   PASS  rtl          6 of 6 items passed, 797 s
   PASS  lvs          7 of 7 items passed, 1009 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  clocks       13 of 13 items passed, 2239 s
   PASS  exceptions   3 of 3 items passed, 2240 s
   PASS  constrained  19 of 19 items passed, 2241 s
   PASS  sdc          30 of 30 items passed, 2243 s
   PASS  routing      5 of 5 items passed, 2271 s
   PASS  mutants      2 of 2 items passed, 3138 s
   PASS  drc          3 of 3 items passed, 3910 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuil...

Setup +15.3 ps (SS), +98.4 ps (TT), +141.4 ps (FF); hold +36.9 ps (SS),
+20.0 ps (TT), +10.6 ps (FF) in functional mode and +41.7, +17.1 and
+0.8 ps in shift mode; drop ``VDD`` 1.68%, ``VSS`` 1.19%; link register
skew 30.9 ps against 47.05 ps; die 226,936 um2; power 107.5 mW at TT. The
one open item is the port-buffer ``tool:`` row of signoff/pending.

Release bars, run signoff-01e1415
---------------------------------

``signoff run --release`` on the build of run ``signoff-01e1415``: the partition gives SIGNOFF PASS with 28 checks, its figures within 2% of runs/signoff.csv. The top's gives SIGNOFF FAIL with 29 checks passed (65 minutes), its
figures within 2% of runs/signoff.csv, and only the port-buffer item
failing, which the release bars do not let stand open:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 496 s
           fail port_buffers: 3120 ports meet logic with no buffer or pad between: ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pob_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, ...

Run signoff-fd9f714, partition (21 minutes)
-------------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS pob_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,...

Setup +36.7 ps (SS), +193.1 ps (TT), +233.3 ps (FF); hold +14.7 ps (SS),
+11.4 ps (TT), +4.9 ps (FF); drop 0.81%; core_clk skew 18.3 ps, port skew
7.3 ps.

Run signoff-fd9f714, top (66 minutes)
-------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked copy beside the checkout, so nothing was compared
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        25 of 25 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          30 of 30 items passed
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pob_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,...

The open item is the port-buffer row of signoff/pending (a ``tool:`` row):
3,120 ports run by wire to a partition pin. Setup +4.7 ps (SS), +89.3 ps
(TT), +130.1 ps (FF); hold +19.1 ps (SS), +15.2 ps (TT), +1.0 ps (FF), the
same in shift mode; drop VDD 1.55% and VSS 1.29%; DRC no marker outside the
classes that stock blocks break (153,448 of those, not judged); port skew
22.0 ps against 47.05 ps.

Run signoff-b41b6de
-------------------

Partition, whole run (23 minutes)
---------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pob_port: 26 passed; not applicable: frozen, macros, antenna,
            rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup slack, func
     - 38.4 ps
     - 191.4 ps
     - 231.3 ps
   * - hold slack, func
     - 15.7 ps
     - 12.3 ps
     - 5.3 ps
   * - setup slack, shift
     - 4,794.6 ps
     - 4,841.6 ps
     - 4,868.0 ps
   * - hold slack, shift
     - 15.7 ps
     - 12.3 ps
     - 5.3 ps
   * - mean clock arrival, core_clk and port_clk
     - 268.7 ps, 245.2 ps
     - 202.6 ps, 184.5 ps
     - 167.9 ps, 152.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, utilisation
     - 32,938, 63.0%
   * - clock latency, skew, port skew, clock-pin slew (the level's own registers)
     - 310.3 ps (scan_clk, shift), 19.0 ps, 7.2 ps, 38.5 ps
   * - power of the workload, static drop
     - 4.69 mW, 0.82% (5.7 mV) against 1%
   * - router violations, wire length, vias
     - 0, 267,179 um, 384,266
   * - coverage, lines and branches
     - 99.6%, 99.6%
   * - mutants, all and control
     - 90% (27 of 30), 95% (19 of 20)

The partition's layout is the same as that of run ``route-a9bca21``, and so
are these figures.

Top, whole run (72 minutes)
---------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        25 of 25 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2941 ports meet logic with no buffer or pad between:
                dev0_in_data[0], dev0_in_data[100] ... and 2936 more [open: tool: ...]
   OPEN  slack        38 of 39 items passed
           fail setup/func/SS: -0.01155 ns (at least 0), link_rx_data[240] to
                u_link_rx.data[240]$_DFF_P_/D; 47 of 23317 endpoints miss [open: ...]
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.5651 % (at most 2), 18 mV at u_rx_queue.u_header.u_macro
                (257.786, 483.312)
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          30 of 30 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 984 of 'Min. horizontal spacing between M4 : 40nm' at
                (249.47, 432.40) in pob_top ... and 981 more; stock blocks have none
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL pob_top (not signed off): 25 passed; failed: ir, drc;
            open: slack, electrical; not applicable: frozen, antenna, rebuilt,
            faults, record

The drop and the DRC misses had no row in signoff/pending when the run
started, since no whole run had reached those checks on the top before; they
are listed there now, so that the same layout would read SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup slack, func
     - -11.6 ps
     - 85.2 ps
     - 128.1 ps
   * - hold slack, func
     - 41.8 ps
     - 23.7 ps
     - 8.4 ps
   * - setup slack, shift
     - 4,590.9 ps
     - 4,670.3 ps
     - 4,716.2 ps
   * - hold slack, shift
     - 44.7 ps
     - 26.0 ps
     - 11.4 ps
   * - mean clock arrival at the top's registers, core_clk
     - 604.9 ps
     - 466.3 ps
     - 392.1 ps
   * - port skew of core_clk (link registers, limit 47.05 ps)
     - 22.6 ps
     - 17.1 ps
     - 13.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (the top's own), cell area, utilisation
     - 71,018, 9,117 um2, 53.8% (macros 110,294 um2)
   * - clock-pin slew at TT
     - 54.0 ps (limit 60)
   * - power of the workload (TT), of it the SRAMs
     - 109.1 mW, 94.7 mW
   * - static drop, VDD and VSS
     - 1.69% and 2.57% against 2%
   * - router violations, wire length, vias
     - 0, 1,869,382 um, 839,709
   * - coverage, lines and branches
     - 99.1%, 98.75%
   * - mutants, all and control
     - 90% (27 of 30), 85% (17 of 20)

The port-buffer item lists the device ports, which run straight to the
partitions' device pins; it is a ``tool:`` row, and the own port cells check
stands in (3,021 port bits pass, run ``signoff-b41b6de``). The setup miss is
on the link receive inputs: their budget counts from a reference register
whose late arrival stands 87 ps after the receive registers' early arrival
under the derates, and the delay cells that fast-corner hold needs there cost
187 ps at the slow corner. The drop sits at an SRAM of the receive column,
whose current reaches M7 through the few M6 straps that the columns allow.
The DRC markers lie along the memories' pin edges (x = 140.2 and 249.5 um),
where the router's M4 wires end at the SRAMs' M4 pins closer than 40 nm end
to end.

Own checks of the same run
--------------------------

``make signoff`` then ran the own checks: scan shift (4 partition chains of
3,665 flops; 4 top chains of 2,188 to 2,190 and the 32 partition chains
through the top) and the four-state reset check pass, and each fails on its
bad input. Flat timing, the clock-tree check and the layout checks fail as
listed in signoff/pending; each fails on its bad inputs as it must. The
layout check stopped at the top's hold-buffer miss before the port cells
check, which was then run alone on the same files (3,021 passed); it now runs
first (commit d2ea431). The run
ended with 10 steps passed and 4 failed (top sign-off, flat timing, clock
trees, layout checks).
