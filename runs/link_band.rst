Link registers held in the link band
====================================

In the first top placement of the full RTL (commit 933116c) the placer pulled
the ``u_link_tx`` and ``u_link_rx`` registers towards the spine, where their
data come from and go to. The link budget leaves about 300 ps inside the top
for the pin register and its wire, so 45 top-level outputs, led by
``link_tx_data``, missed before the setup repair::

    unit                           worst_ps  failing  worst_endpoint
    (top)                            -195.5       45  link_tx_data[137]
    u_port3                          -120.0        7  u_port3/rx_data[85]
    u_link_tx                         -40.2        1  u_link_tx.link_tx_data[242]$_DFF_P_/D

The trial global route of the same placement also overflowed badly, with
29,559 gcell edges short of tracks and up to 473% of capacity at the edge of
u_port5.

The macro stage now puts every cell of ``u_link_tx`` and ``u_link_rx`` (721
cells) in an inclusive region over the band between the partition stacks and
the north edge, as the floorplan of the plan intends. Other cells may still be
placed there. With the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - free placement
     - link band
   * - core_clk WNS at global placement (ps)
     - -195.5
     - -91.1
   * - core_clk TNS at global placement (ps)
     - -3950.3
     - -707.2
   * - failing endpoints at global placement
     - 56
     - 26
   * - core_clk WNS after placement (ps)
     - 29.2
     - 40.1
   * - gcell edges short of tracks at global route
     - 29,559
     - 25

The link ports no longer appear among the failing endpoints. On a working copy
with later, uncommitted queue changes the band made the slack before repair
worse instead (-22.1 ps to -140.6 ps), through the path from
``link_tx_hdr_valid`` to the write counter of ``u_csr`` at the south edge,
which the band stretches across the die. That path needs its own register in
the RTL either way.
