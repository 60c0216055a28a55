Extraction and timing setup against sign-off
============================================

The flow extracts its final layout itself (``final.spef``) and times it in
the session of its final report. Sign-off extracts the same layout with
another engine, from the same rules file and the same cut resistances on V1
to V8, and
times it with another timer. ``make extraction-split`` times the final
layout of each level in the flow's session on the flow's SPEF and on
sign-off's SPEF of the same corner, and joins both with sign-off's own
table (``sta.tsv``). The difference between the first two columns is
extraction. The difference between the second and sign-off is timing setup,
which the target splits further by timing sign-off's SPEF again with the link
budgets as the constraints give them (without ``link_input_margin`` and the
output spread of flow/constraints.tcl) and then with sign-off's reference
registers. What is left after that is the timer.

All figures below are from the layout of run ``signoff-01e1415`` (release
1.0), in ps. The target took 3 min 21 s on 2 threads for both levels, both
modes and both corners. Arrivals are midway between early and late, as in
sign-off's table.

Top
---

.. list-table:: Top, functional mode
   :header-rows: 1

   * - quantity
     - corner
     - flow SPEF
     - sign-off SPEF
     - sign-off
     - extraction
     - timing setup
   * - worst setup
     - SS
     - +7.3
     - -0.3
     - +15.3
     - -7.6
     - +15.7
   * - worst hold
     - SS
     - +32.2
     - +34.7
     - +36.9
     - +2.5
     - +2.1
   * - worst setup
     - FF
     - +128.4
     - +124.7
     - +141.4
     - -3.7
     - +16.7
   * - worst hold
     - FF
     - +8.8
     - +8.8
     - +10.6
     - -0.1
     - +1.8
   * - link receive setup
     - SS
     - +7.3
     - -0.3
     - +16.4
     - -7.6
     - +16.8
   * - link receive hold
     - FF
     - +11.4
     - +13.6
     - +15.3
     - +2.2
     - +1.7
   * - link transmit setup
     - SS
     - +13.2
     - +7.1
     - +92.2
     - -6.1
     - +85.1
   * - link transmit hold
     - FF
     - +26.8
     - +30.9
     - +46.4
     - +4.2
     - +15.5
   * - reference register arrival
     - SS
     - 525.7
     - 528.5
     - 527.8
     - +2.8
     - -0.8
   * - reference register arrival
     - FF
     - 340.7
     - 343.3
     - 342.6
     - +2.6
     - -0.7
   * - gated registers, mean arrival
     - SS
     - 531.2
     - 533.9
     - 533.0
     - +2.7
     - -0.9
   * - gated registers, mean arrival
     - FF
     - 343.8
     - 346.2
     - 345.4
     - +2.5
     - -0.8
   * - link receive registers, mean arrival
     - SS
     - 439.6
     - 439.5
     - 438.6
     - -0.1
     - -1.0
   * - link receive registers, mean arrival
     - FF
     - 289.7
     - 290.2
     - 289.4
     - +0.5
     - -0.8
   * - memory clock pins, mean arrival
     - SS
     - 449.2
     - 452.0
     - not listed
     - +2.8
     -
   * - partition clock pins, mean arrival
     - SS
     - 254.7
     - 266.3
     - not listed
     - +11.6
     -

The reference register differs on each side: the flow takes
``u_rx_queue.u_data3.read_data[125]`` at SS and ``u_tx_queue.u_data3.read_data[50]``
at FF, and sign-off ``u_tx_queue.u_data3.read_data[100]`` and
``u_fence_unit.token_fill[4][1]``. Each is the register nearest the mean of
the top's registers, so the choice moves with the mean, and the mean moves
+2.8 ps by extraction and -0.9 ps by the timer. Timed with sign-off's
reference in place of its own, the flow's session changes the link slack by
0.3 to 0.6 ps at SS and by 0.2 to 3.0 ps at FF.

The 5,625 registers behind the top's 159 clock gates are clocked later in
sign-off than in the flow by -1.5 to +6.0 ps at SS and -0.5 to +5.3 ps at FF.
Extraction alone puts them -0.6 to +6.9 ps (SS) and +0.3 to +6.2 ps (FF)
later, and the timer 0.7 to 0.9 ps earlier at every register alike.

.. list-table:: Top, registers behind a clock gate, sign-off later than the flow
   :header-rows: 1

   * - gate
     - registers
     - SS
     - FF
     - extraction, SS, mean
   * - ``u_rx_queue.u_spine_hdr_gate``
     - 72
     - +5.6 to +6.0
     - +5.0 to +5.3
     - +6.5
   * - ``u_fence_unit.g_slot[5].u_slot_gate``
     - 16
     - +4.8 to +4.9
     - +4.0 to +4.1
     - +5.7
   * - ``u_fence_unit.g_slot[52].u_slot_gate``
     - 16
     - +4.8
     - +4.0
     - +5.6
   * - ``u_link_tx.u_hdr_gate``
     - 64
     - +2.8 to +3.7
     - +2.7 to +3.4
     - +4.1
   * - ``u_link_tx.u_data_gate``
     - 256
     - +2.3 to +3.5
     - +2.4 to +3.3
     - +3.8
   * - ``u_tx_queue.u_data3.u_read_gate``
     - 128
     - -1.5 to -1.1
     - -0.5 to -0.3
     - -0.4

In shift mode the scan clock trunk runs on M6 and M7, and every scan_clk
register of the top is later on sign-off's SPEF by 14.6 ps on average at SS
(12.9 at FF), the gated ones by -1.6 to +18.8 ps. Worst hold in shift mode is
+1.7 ps in the flow, +0.0 on sign-off's SPEF and +0.8 ps in sign-off at FF.

Partition
---------

.. list-table:: Partition, functional mode
   :header-rows: 1

   * - quantity
     - corner
     - flow SPEF
     - sign-off SPEF
     - sign-off
     - extraction
     - timing setup
   * - worst setup
     - SS
     - +25.7
     - +33.2
     - +33.9
     - +7.5
     - +0.8
   * - worst hold
     - SS
     - +17.1
     - +16.5
     - +16.5
     - -0.5
     - 0.0
   * - worst setup
     - FF
     - +228.2
     - +229.3
     - +231.7
     - +1.1
     - +2.4
   * - worst hold
     - FF
     - +5.6
     - +5.1
     - +5.0
     - -0.5
     - 0.0
   * - core_clk reference arrival
     - SS
     - 269.9
     - 269.3
     - 268.3
     - -0.6
     - -1.0
   * - port_clk reference arrival
     - SS
     - 247.6
     - 246.4
     - 245.1
     - -1.3
     - -1.3
   * - gated registers, mean arrival
     - SS
     - 270.0
     - 269.4
     - 268.4
     - -0.5
     - -1.0
   * - gated registers, mean arrival
     - FF
     - 167.9
     - 168.2
     - 167.3
     - +0.2
     - -0.8

The 11,194 registers behind the partition's 107 clock gates are clocked
later in sign-off by -3.2 to +1.0 ps at SS and -1.6 to +1.0 ps at FF, by
extraction -2.1 to +2.0 ps and -0.8 to +1.8 ps. The partition has no macros
and no link ports. Its reference registers differ by name on each side, and
sign-off's arrive 0.6 to 2.5 ps earlier than the flow's. In shift mode its
gated registers are later in sign-off by -1.9 to +2.3 ps (SS) and -0.6 to
+2.1 ps (FF).

Cause
-----

Fitted over every routed net (``scripts/extraction_layers.py``), sign-off's
extraction gives the top routing layer of each level more capacitance per um
than the flow's, and every lower layer less. Resistance per um agrees within
2% and per via sign-off's is 4% higher.

.. list-table:: Capacitance per um of wire, sign-off over flow
   :header-rows: 1

   * - level
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - top
     - 0.866
     - 0.939
     - 0.924
     - 0.950
     - 0.947
     - 1.064
   * - partition
     - 0.771
     - 0.876
     - 0.924
     - 0.911
     - 1.060
     -

Nets with 90% or more of their length on the two top layers carry 2.3% (top)
and 1.0% (partition) more capacitance in sign-off, those with under 10% there
6.4% and 12.7% less. A clock path is therefore later in sign-off where it
runs long on the top layer, and a data path on the lower layers is quicker:

- The core trunk to the partitions' clock pins runs on M6 and M7, and each of
  its eight stages adds 0.2 to 3.3 ps in sign-off (9.5 to 13.4 ps at the
  pins at SS). The scan trunk, on the same layers, moves the top's scan_clk
  registers 12.9 (FF) to 14.6 ps (SS) later on average.
- ``u_rx_queue.u_spine_hdr_gate`` hangs on ``clknet_4_0__f__15420_``, which has
  113 um of M7 and 16.5 fF in the flow against 18.6 fF in sign-off. Gates on
  short M2 and M3 nets, such as the memories' read gates, come out earlier
  in sign-off.
- The partition routes to M6, where its tree stays short, so its gated
  branches agree within 2.1 ps. Its setup is 7.5 ps better in sign-off
  because its logic is wired on M2 to M4.
- The ends that lose most setup at the top (up to 40.5 ps) start at a
  partition pin, whose clock pin is 11.6 ps later, and cross the columns on
  M7 (``u_port3/tx_header[38]`` to ``u_tx_queue.u_header.macro_wdata[38]``:
  94.8 ps in the flow, 54.3 ps in sign-off).

The timer is the other part. On the same SPEF, sign-off's clock arrivals are
0.6 to 1.4 ps earlier at every register. At ports whose budget counts from a
reference register, sign-off reads the outputs up to 68 ps better than the
flow's session with the same budgets and the same reference (the link
transmit outputs by 31.7 ps at SS and 18.5 ps at FF, the partition's core
outputs by up to 26 ps), and the inputs by 1.4 to 1.7 ps. Sign-off's path
reports list no such output path, so the cause inside the timer was not
traced. The flow adds 52.9 ps to the link output budget for a common clock
path that it takes sign-off not to credit. On this layout the flow reads the
link transmit outputs 79 ps worse than sign-off at SS.

Margins
-------

.. list-table::
   :header-rows: 1

   * - margin
     - set
     - gap measured
     - derivation
   * - ``setup_margin``
     - 10
     - At SS, ends within 30 ps in the flow lose up to 9.1 ps in sign-off
       (``u_port3/rx_header[6]`` from ``u_rx_queue.u_header.read_data[6]``:
       24.4 ps in the flow, 15.3 ps in sign-off; extraction -10.5, timer
       +1.4). The top's own register ends gain 3.4 to 8.3 ps.
     - 10 = 9.1 ps from extraction to sign-off + 0.9 ps. The gap between the
       estimated wires behind the tree and the extraction is not measured
       here.
   * - ``eco_setup_margin``
     - 15
     - The same 9.1 ps, on the routed database. Ends launched at a partition
       pin lose up to 40.5 ps, but hold 54 ps or more in sign-off.
     - 15 = 9.1 ps + 5.9 ps, which this layout does not call for. A path from a
       partition pin that the repair leaves under 41 ps would fail.
   * - ``eco_hold_floor``
     - 20
     - At FF, register ends lose hold in sign-off by up to 6.3 ps among those
       at 20 to 30 ps in the flow (``u_rx_queue.spine_hdr[54]``, behind the
       latest gate), 9.6 ps among those at 30 to 50 ps
       (``u_rx_queue.spine_hdr[5]`` from ``u_link_rx.hdr[5]``) and 14.4 ps at
       most, on a partition pin at 99.7 ps.
     - 20 = 9.6 ps + 10.4 ps. The build that set the floor lost 14.9 ps on
       such an end (+10.7 ps in the flow, -4.2 ps in sign-off), which the
       floor also covers.
   * - ``link_input_margin``
     - 15
     - At SS the receive inputs read 22.3 ps in the flow without the margin
       and 16.4 ps in sign-off: 5.9 ps, of which 2.1 ps is the later arrival
       of sign-off's reference (527.8 against 525.7) and 3.8 ps the receive
       path and the timer.
     - 15 = 3.8 ps + a drift of the reference of up to 11.2 ps. This layout
       drifted 2.1 ps. Three earlier builds drifted 7.5 to 14 ps, and the
       largest of them needs 17.8 ps.

Flow-side settings
------------------

The partition's gated branches already agree with sign-off's within 3.2 ps.
At the top no setting of the flow's extraction that was tried brings them
within 3 ps, because the gap lies in the capacitance by layer while the
settings move resistance. Cut resistance 1.25 times that of flow/load.tcl
(``make extraction-split EXTRACTION_VIA_SCALE=1.25``) moves every arrival
later in the flow:

.. list-table:: Registers behind a gate, sign-off later than the flow
   :header-rows: 1

   * - level, mode, corner
     - flow as built
     - cut resistance x 1.25
   * - top, func, SS
     - -1.5 to +6.0
     - -4.2 to +3.6
   * - top, func, FF
     - -0.5 to +5.3
     - -3.5 to +2.5
   * - top, shift, SS
     - -3.0 to +18.2
     - -3.9 to +14.3
   * - partition, func, SS
     - -3.2 to +1.0
     - -4.7 to -0.4

The spread stays about 8 ps wide at SS, the partition moves away from
sign-off, and the scan trunk keeps most of its gap, so no change to
flow/load.tcl is proposed. Cut resistance of zero (which the extraction then
replaces by a value of its own), 1.5 and 2 times, the older extraction engines
of the router, a wider or narrower coupling reach and context depth, a
resistor limit, resistance from the technology LEF and sign-off's values for
V0 and V9 were tried by hand on
the top at SS, and none narrowed the spread. The margins are therefore
derived from the measured gap, as above. A correction of the top layer's
capacitance in the rules file was not tried.

Not checked
-----------

Sign-off's table lists no arrival at the memories' and partitions' clock
pins, so their rows hold the extraction part only. The typical corner was not
timed. The gap between the estimated wires of the stages behind the tree and
the extraction, which ``setup_margin`` also covers, is not measured here.
``make extraction-split-case`` sees the target stop on a missing SPEF and on
a table cut short.

Release 1.0.1
-------------

``make signoff`` now runs the target on its own build. On the layout of
run ``signoff-5e3d243`` (release 1.0.1), where the partition is unchanged
and the top differs by the routed hold patch alone, it gave the same
split: the top's gated registers -1.5 to +6.0 ps later in sign-off at SS
and -0.5 to +5.3 ps at FF (extraction -0.6 to +6.9 and +0.3 to +6.2 ps),
the reference registers 2.1 ps apart at SS, the partition's gated
registers -3.2 to +1.0 ps, and the receive inputs' setup +7.3 ps in the
flow against +15.9 ps in sign-off. The top's hold at FF, now on the
receive inputs (``u_link_rx.ctl[9]``), reads +11.1 ps in the flow and
+15.3 ps in sign-off, of which 2.5 ps is extraction.
