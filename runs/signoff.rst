Sign-off runs on the routed levels
==================================

These are the sign-off command's own lines, shortened, from the whole runs on
the layout of run ``route-a9bca21`` (the flow of commit a9bca21 on RTL
ab2d206), partition first. Both runs were made with ``--record``, which wrote
runs/signoff.csv. The figures in the tables are from each run's report.

Partition, whole run
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      24 of 24 items passed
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

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, utilisation
     - 32,938, 63.0%
   * - clock latency, skew, clock-pin slew (the level's own registers)
     - 310.3 ps, 19.0 ps, 38.5 ps
   * - power of the workload, static drop
     - 4.69 mW, 0.82% (5.7 mV) against 1%
   * - router violations, wire length, vias
     - 0, 267,180 um, 384,266
   * - coverage, lines and branches
     - 99.6%, 99.6%
   * - mutants, all and control
     - 90% (27 of 30), 95% (19 of 20)

Top, whole run
--------------

The top's run had judged these checks when this record was written; routing,
DRC, LVS, drop, levels and the record were still running. The pending rows
of rtl, parasitics, corners, exceptions, constrained, sdc and power had
nothing under them and were removed, and the crossing of the partitions' chain inputs is listed
in signoff/pob_top.toml since (a run of the crossings check alone then
passed).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        25 of 25 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  rtl          6 of 7 items passed
           fail pending/registers: nothing fails under the pending row pob_top:rtl:registers
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[35]
                (asynchronous) to u_port7.scan_in[3] (core_clk)
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row pob_top:parasitics
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 14 pins over; worst _34603_/A1 1.184 ns (at most 0.32)
           fail port_buffers: 3008 ports meet logic with no buffer or pad between:
                csr_req, dev0_in_data[0], dev0_in_data[100] and 3005 more
   OPEN  slack        34 of 39 items passed
           fail setup/func/SS: -0.055545 ns, u_port7/tx_data[2] to
                u_tx_queue.u_data0.macro_wdata[2]$_DFF_P_/D; 258 of 23317 endpoints miss
           fail output_setup/func/SS: -0.18393 ns, u_port4/dev_out_data[98] to
                dev4_out_data[98]; 456 of 1924 endpoints miss
           fail hold/func/SS: -0.36022 ns, dev4_out_ready to u_port4/dev_out_ready;
                1458 of 23223 endpoints miss
           fail hold/func/TT: -0.28298 ns; 1464 of 23223 endpoints miss
           fail hold/func/FF: -0.24026 ns; 1560 of 23223 endpoints miss
   FAIL  corners      11 of 12 items passed
           fail pending/*: nothing fails under the pending row pob_top:corners
   PASS  macros       15 of 15 items passed
   OPEN  clocks       10 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.047797 ns (at most 0.04705),
                u_link_tx.link_tx_data[10]$_DFF_P_/CLK at 0.6004, mean 0.6482;
                2 of 718 port registers over
           fail slew/func/TT: 61.524 ps (at most 60),
                u_link_tx.link_tx_data[59]$_DFF_P_/CLK; 8 of 8765 pins over
   FAIL  exceptions   3 of 4 items passed
           fail pending/*: nothing fails under the pending row pob_top:exceptions
   FAIL  constrained  19 of 20 items passed
           fail pending/*: nothing fails under the pending row pob_top:constrained
   FAIL  sdc          30 of 31 items passed
           fail pending/*: nothing fails under the pending row pob_top:sdc
   FAIL  power        12 of 13 items passed
           fail pending/*: nothing fails under the pending row pob_top:power

The slew misses sit on the scan inputs of the core and register clock muxes:
scan_clk runs from its south pin to the mux beside core_clk on the north edge
without a tree. The port-buffer item counts the device ports, which run
straight to the partitions' device pins, and the register port's inputs. The
hold and output-setup misses are those of the device ports, whose budgets the
top judges against the ideal port clock while the partitions' port trees lie
inside their views (runs/first_pass.rst).
