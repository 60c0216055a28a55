Scan swap and the link band
===========================

Run ``place-8ebae17`` placed the top at commit 8ebae17 with the partition
views of the placement at 99da476 (the partition RTL is the same).

Cause
-----

At 99da476 the top missed core_clk by 92.9 ps before the setup repair,
on ``u_link_rx`` input registers far from their pins. The scan stage
replaces every flop by deleting it and creating its scan twin under the
same name, and the new cell was not a member of the ``link_band`` region
that the macro stage had put the link registers into. Only 3 of 722 cells
were still in the band at global placement, so the placer was free to pull
the link registers towards the spine, and which lane missed changed from
run to run.

Fix
---

The scan stage reads the old cell's region before deleting it and adds the
new cell to the same region.

.. code-block:: text

   macros: 722 cells of u_link_tx u_link_rx in the link band
   [INFO GPL-0014] Region name: link_band.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - core_clk before repair (ps)
     - TNS (ps)
     - core_clk after repair (ps)
     - gcell edges short at global route
   * - place-99da476
     - -92.9
     - -408.4
     - +32.9
     - 19,920
   * - place-8ebae17
     - -22.9
     - -27.8
     - +46.8
     - 2

The three endpoints that still miss before repair are bits of
``u_port0/cfg_wdata``, the register bus from ``u_csr`` at the south edge to
the far corner of the west stack. The global route that counts the
partition buses over the memory columns now reports 2 gcell edges short of
free tracks (GRT-9014), against 19,920 in the run before, and the busiest
crossing (``u_port5``) takes 55.2% of the M6 tracks of its band. Hold,
clock trees and detailed routing were not run.
