Cell counts at first synthesis
==============================

Both levels were synthesized from the RTL of commit ac1b7e1, the first with
every unit in place, at the slow corner (SS, RVT and LVT) against their
functional constraints. The flat netlists are those that layout takes
(``make synth``). The counts by unit come from a second synthesis with the
units kept apart (``make synth-units``), which shares less logic across unit
borders and so comes out slightly larger. Scan flops are counted as the plain
flops that they replace one for one after the floorplan, so the counts with
scan are the same.

Partition
---------

``pob_port`` at its default FIFO depth of 8 has 24,561 cells in the flat
netlist, 2.3% over the planned 24,000. The tag table, which holds the header
and beat of 32 waiting flags, is 40% of the partition.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``pob_tag_table``
     - 9,795
     - 6,061
     - 2,231.1
   * - ``pob_port_tx``
     - 3,123
     - 1,512
     - 600.0
   * - ``pob_async_fifo`` (outbound)
     - 2,412
     - 1,518
     - 559.8
   * - ``pob_port_rx``
     - 2,399
     - 1,457
     - 524.0
   * - ``pob_async_fifo`` (inbound)
     - 2,380
     - 1,494
     - 551.3
   * - ``pob_window_map``
     - 1,932
     - 653
     - 358.6
   * - ``pob_order_track``
     - 1,292
     - 238
     - 170.5
   * - ``pob_port_cfg``
     - 633
     - 186
     - 89.8
   * - ``pob_port_egress``
     - 595
     - 188
     - 82.3
   * - ``pob_port_ingress``
     - 391
     - 186
     - 64.5
   * - clock and reset roots
     - 22
     - 6
     - 3.5
   * - total, units kept apart
     - 24,974
     - 13,499
     - 5,235.3
   * - flat netlist
     - 24,561
     - 13,499
     - 5,244.8

FIFO depth
----------

The partition was synthesized at each accepted depth by setting
``FIFO_DEPTH`` on the module for that run alone. Depth 8 is nearest the
planned size, so the default stays at 8.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - cells, units kept apart
     - registers
     - both FIFOs
     - against 24,000
   * - 8
     - 24,974
     - 13,499
     - 4,792
     - +4.1%
   * - 9
     - 25,823
     - 13,884
     - 5,636
     - +7.6%
   * - 10
     - 26,230
     - 14,247
     - 6,049
     - +9.3%

Top
---

The top's own logic has 26,790 cells in the flat netlist, with the eight
partitions as black boxes and the ten SRAM macros counted among the cells.
That is 49% over the planned 18,000. The fence unit alone takes 13,339 cells:
128 ten-bit write counters, 64 token slots with their count compare, and the
64-entry queue of returned answers. A second cause runs through every unit.
The only flops with a scan twin (DFFHQN) have an inverted output, and
registers keep their polarity for the equivalence checks, so most registers
need an inverter behind them (7,119 inverters against 8,183 registers in the
flat netlist, against 2,424 in the partition, where entry stores feed wide
selects that absorb them).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
   * - ``pob_fence_unit``
     - 1
     - 13,339
     - 3,506
   * - ``pob_tx_queue``
     - 1
     - 4,783
     - 690
   * - ``pob_sram_256x128``
     - 8
     - 4,320
     - 2,136
   * - ``pob_rx_queue``
     - 1
     - 1,860
     - 533
   * - ``pob_csr``
     - 1
     - 1,061
     - 306
   * - ``pob_link_tx``
     - 1
     - 747
     - 367
   * - ``pob_link_rx``
     - 1
     - 734
     - 367
   * - ``pob_sram_256x64``
     - 2
     - 568
     - 278
   * - clock and reset roots
     - 1
     - 51
     - 16
   * - total, units kept apart
     -
     - 27,463
     - 8,199
   * - flat netlist
     -
     - 26,790
     - 8,183

The SRAM wrappers' cells include their macros, one each, and the pin
registers that drive every macro input and take its read data.

Later synthesis
---------------

At commit 8ebae17 the partition has 24,541 cells (13,499 registers) and the
top's own logic 27,858 cells (8,764 registers) in the flat netlists. The top
grew by the write-count pulse registers and the receive read-data copies for
each column side.
