Long top paths mended in the RTL
================================

At commit 9ad72a7 both levels met 941 ps after detailed placement, but the
top needed the setup repair for it. At global placement, before any repair,
core_clk missed by 140.6 ps with 64 failing endpoints::

    unit                           worst_ps  failing  worst_endpoint
    u_csr                            -140.6        8  u_csr.tx_writes[31]$_DFF_P_/D
    (top)                             -93.5        5  link_tx_data[13]
    u_tx_queue                        -47.4       40  u_tx_queue.flag_head_data[119]$_DFF_P_/D
    u_port3                           -44.1        7  u_port3/rx_header[17]
    u_port0                           -32.3        4  u_port0/rx_data[126]

The target is a placed design within about 5% of the period (47 ps) before
repair. Every run below is synthesis and placement of the top with the rules
of the layout make include, at the slow corner with ideal clocks. The
partition's RTL did not change, and its placement from 99da476 repeats the
figures of 9ad72a7 exactly.

Write counters
--------------

``u_csr`` counted ``link_tx_hdr_valid`` straight from the pin register on
the north edge. The pulse took about 270 ps of repeaters to reach the
register band and then entered the carry of the 32-bit increment, which
synthesis built as a chain of about 20 gates. Commit 4606216 adds a copy of
the pulse register in ``u_link_tx``, so the pin register drives its pin
alone, and a second register in ``u_csr``. The counter now increments
under an enable, so the pulse selects the sum instead of entering the
carry. ``RX_WRITES`` is built the same way from a register in
``u_rx_queue``. Both counters lag the link by two cycles, which the
register port cannot see (Top-level microarchitecture, Register port).

The count path now has 120 ps of slack, and the whole top came to -32.1 ps.
``u_tx_queue.flag_head_data`` met by 55.7 ps in the same run without any
change of its own.

Receive bus
-----------

One set of read data registers beside the receive column, and one
``rx_first`` register, drove the ``rx_`` pins of all eight partitions. The
west partitions sit across the transmit column from them, and the worst
path to ``u_port0`` spent over 600 ps in repeaters after the half-line
multiplexer.

A register stage after the multiplexer, one copy for each column side, was
tried first. It passed every other bench test but made the partition credit
loop one cycle longer, and the workload run measured 2,002 cycles for 1,000
writes against the limit of 2,000, so it was dropped. Commit 99da476 keeps
delivery at three cycles and gives the receive wrappers two copies of their
read data registers, and the queue two copies of ``rx_first``. The west
copies drive ``u_port0`` to ``u_port3`` and the east copies the rest. The
west pins improved from -44.1 ps to -28.5 ps. Most of the wire to the
west still follows the multiplexer within one cycle, so the gain is small.

Link registers out of the band
------------------------------

``link_tx_data`` is driven by its pin register and nothing else, and its
D side had 270 to 310 ps of slack, so its miss was placement alone. In the
run of 99da476 the same happened on the input side::

    unit                           worst_ps  failing  worst_endpoint
    u_link_rx                         -92.9        8  u_link_rx.data[144]$_DFF_P_/D
    u_port0                           -28.5        2  u_port0/rx_data[146]

The macro stage places 722 cells of ``u_link_tx`` and ``u_link_rx`` in the
``link_band`` region, but the scan stage destroys every swapped flop and
creates its scan twin as a new instance, which is not a member of the
region. After the scan stage only 3 members remain, and at global placement
642 of the 737 link cells lay below the band, up to 170 um from the north
edge. Which
lane misses then depends on where the placer happens to pull them.

As a trial, the 719 link cells outside the region were added to it again on
the scan stage's database of 99da476, and global placement and timing were
run as in the flow. The top then missed by 22.9 ps with three failing
endpoints (``u_port0/cfg_wdata``), within the target. The cell count after
the repair of global placement grew from 49,954 to 56,421, most likely
because the link lanes now reach the spine from the band. The scan stage has to carry
the region over to each scan twin before the band can be relied on. That
change is not part of this record.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 9ad72a7
     - 4606216
     - 99da476
     - 99da476, band kept (trial)
   * - core_clk WNS at global placement (ps)
     - -140.6
     - -32.1
     - -92.9
     - -22.9
   * - core_clk TNS at global placement (ps)
     - -1,608.8
     - -104.1
     - -408.4
     - -27.8
   * - failing endpoints
     - 64
     - 5
     - 10
     - 3
   * - ``u_csr.tx_writes`` (ps)
     - -140.6
     - 121.9
     - 88.8
     - 74.3
   * - ``link_tx_`` ports (ps)
     - -93.5
     - -28.5
     - 55.2
     - 32.1
   * - ``u_link_rx`` registers (ps)
     - 70.9
     - 56.9
     - -92.9
     - 97.4
   * - ``u_tx_queue.flag_head_*`` (ps)
     - -47.4
     - 55.7
     - 90.3
     - 6.7
   * - ``rx_`` pins of u_port0 to u_port3 (ps)
     - -44.1
     - -32.1
     - -28.5
     - 37.7
   * - ``rx_`` pins of u_port4 to u_port7 (ps)
     - 28.7
     - 46.2
     - 24.5
     - 70.6
   * - core_clk WNS after placement (ps)
     - 77.2
     - 73.9
     - 32.9
     - not run
   * - top cells and registers at synthesis
     - 26,790 and 8,183
     - 26,913 and 8,187
     - 27,858 and 8,764
     - 27,858 and 8,764

The copies of the receive read data cost 577 registers. The testbench
passed under the sign-off command (lock, design and bench) at 4606216 with
the testbench of 9def70d, where the lock check found no lock to compare, and
at 99da476 with that of 0f63755. Both workload figures are 2,000 cycles.

Not changed or not checked
--------------------------

``u_tx_queue.flag_head_data`` got no RTL change because it met in both new
runs, but it kept only 6.7 ps in the trial, so it may return. The top was
not proved equivalent to its RTL and its netlist was not simulated. Hold is
not judged before the clock tree.
