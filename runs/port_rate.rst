Port rate and the second placement of both levels
=================================================

Run ``place-88c407b`` placed both levels at commit 88c407b, in which the
partition's transmit unit takes the next line's beats while a line is
mapped and decided, and has four line slots.

Cause
-----

A testbench check written from the specification measured one port
sending four-beat writes alone: 32 writes took 224 core cycles, 7.0 a
write, against the 4.25 that one beat per port clock gives. The line
assembly popped a beat only while no line was in the map and decision
stages, so the second line slot never helped and ``dev_in_ready`` fell for
490 port cycles in 200 writes.

Fix
---

Only the beat that completes a line now waits for an empty map and
decision pipeline, a registered stage Q follows the decision, and the
transmit unit has four slots, because a four-beat line holds its slot for
13 to 14 core cycles. The order tracker and the tag table are unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (place-99da476)
     - after (place-88c407b)
   * - one port alone, core cycles a write
     - 7.0
     - 4.24
   * - partition cells after synthesis
     - 24,541
     - 26,892
   * - partition side
     - 106.3 um
     - 110.5 um
   * - partition core_clk, before / after repair
     - +52.6 / +42.2 ps
     - +88.6 / +85.7 ps
   * - partition port_clk, after repair
     - +165.8 ps
     - +108.5 ps
   * - top die
     - 377.0 x 563.2 um
     - 389.7 x 582.4 um
   * - top core_clk, before / after repair
     - -22.9 / +46.8 ps (place-8ebae17)
     - -66.5 / +46.7 ps
   * - gcell edges short at global route
     - 2 (place-8ebae17)
     - 1,911

The top's miss before repair comes back with the larger stack. Its worst
path starts at ``u_port7/tx_req_dest`` at the south-east partition (124 ps
inside the partition's view), crosses about 400 ps of buffered wire to the
spine and ends in the arbiter's slot registers (``u_tx_queue.slot_dest``),
with link output ports next (-61.3 ps). The repair in detailed placement
closes both. A register on the request at the top would take the grant
spacing from four to five cycles and lose the port rate, so the request
path is left for the clock-tree stage, where the partition's clock can be
scheduled against the arbiter's. The crossing of the memory columns is
busier with the taller stacks (up to 65.9% of the M6 tracks of a band at
``u_port5``), and global routing leaves 1,911 gcell edges short of free
tracks, most of them at the partitions' inner edges. Detailed routing was
not run.

Placement at ab2d206
--------------------

Run ``place-ab2d206`` placed both levels again after the partition's input
pins were made plain registers (commit ab2d206). The partition meets with
+85.2 ps on core_clk before repair and +82.9 ps after, and +113.0 ps on
port_clk. The top misses by 73.6 ps before repair (TNS -282.2 ps, 9
endpoints) and meets with +48.6 ps after it. Before repair the worst
endpoints are now ``u_port0/rx_data`` (-73.6 ps) and ``u_port4/rx_data``
(-22.4 ps), the receive half-lines from the column-side read registers to
the partitions at the north ends of the stacks, and one transmit SRAM
write-data register (-29.5 ps). Which of the long top paths is worst moves
between runs with the placement of the spine. Global routing leaves 6
gcell edges short of free tracks, and the busiest crossing of a memory
column (``u_port5``) takes 52.6% of the M6 tracks of its band.
