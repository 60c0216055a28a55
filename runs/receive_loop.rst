Receive credit loop at 888 ps
=============================

At commit 0f41371 the workload run of the bench failed at 888 ps on its own
seed, with 2,000 core cycles for 1,000 writes on the link and 2,002 to the
devices. The figures below come from the workload run of the testbench as
the sign-off command builds it, at 888 and 941 ps, before the change on
commit 0f41371 and after it on commit f95f76b. The cycles were traced with
a monitor bound into the receive queue and the eight partitions, which is
not part of the project.

Cause
-----

The link brings one line every two cycles and the receive queue can read
one line every two cycles, so the queue runs full. In the measured part of
the run on the bench's seed, 1,017 of the 1,018 read cycles read a line.
The one left unused found lines for destinations 0 and 3 only, and neither
partition held a credit. Every unused read cycle leaves the devices two
cycles further behind the link for the rest of the run, so the receive
figure is 2,000 plus two for each (2,002.06 before rounding). Around the
unused cycle (core cycles from the start of the run, lines queued and
partition credits for destinations 0 to 7)::

    cycle  read  lines            credits
    12990  0     2 0 0 3 0 0 0 0  1 2 2 0 2 1 1 2
    12992  3     1 0 0 4 0 0 0 0  0 2 2 1 2 1 1 2
    12994  4     1 0 0 3 1 0 0 0  0 2 2 0 2 2 1 2
    12996  -     2 0 0 3 0 0 0 0  0 2 2 0 1 2 2 2
    12998  0     2 1 0 3 0 0 0 0  1 2 2 0 1 2 2 2

Partition 0 had lines read in cycles 12986 and 12990, and the credit of the
first came back to the count in 12998, twelve cycles after its read. At the
read cycles of the measured part, lines were queued for two destinations
39 times, three 276 times, four 482 times, five 209 times and six 12
times. With a twelve-cycle loop two destinations take at most four lines
in twelve cycles, against six read cycles.

Every stage of the loop took its minimum on all 374 lines whose next read
waited for their credit. None of them waited for room in the outbound
FIFO, so the FIFO did not limit this run.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles before
     - cycles after
   * - read request to half-line 0 at the partition pins (SRAM pin
       registers, macro, read data registers)
     - 3
     - 3
   * - ``rx_`` pin registers
     - 1
     - 1
   * - half-line 1 and the full flag before beat 0
     - 2
     - 1
   * - beats 0 to 3, ``line_done`` on beat 3
     - 3
     - 3
   * - owed count and ``rx_credit`` register
     - 2
     - 1
   * - credit count in the top, read in the same cycle
     - 1
     - 1
   * - read to the next read for the same line buffer
     - 12
     - 10
   * - ``line_done`` to the next ``rx_valid`` with ``rx_first``
     - 6
     - 5

Fix
---

Commit f95f76b takes two register stages out of the loop and adds no cell.
A line buffer is marked full on its half-line 0, so beat 0 leaves in the
next cycle, while half-line 1 is in the buffer a cycle before beat 2 reads
it. A freed buffer's credit is registered straight from ``line_done``, and
the owed count now holds only the two credits of a core reset, which are
paid in cycles without a freed buffer. Credit pulses can therefore come in
consecutive cycles, and the top's count already takes one a cycle. Both new
register inputs are shallower than those of ``owed`` and ``full`` before,
which take the same ``line_done``. Every ``rx_`` pin and ``rx_credit``
stays registered.

A partition now takes two lines in ten cycles, and full rate needs lines
for three destinations. A third line buffer and credit, tried on top of the
change, gave 1,999 and 2,000 on the bench's seed but no fewer failing seeds
(below), so the area was not spent.

Synthesis of the partition at 941 ps gives 26,866 cells against 26,896,
14,666 registers in both and 5,689.5 um2 against 5,689.9 um2. The
``u_rx`` endpoints keep at least 88.8 ps of slack there (84.2 ps before).
The worst endpoint of the partition moved from -20.9 ps
(``u_order_track.count``) to -61.0 ps (``u_order_track.tx_flag_token``),
in logic that the change does not touch. Each half of the change alone
moves it as well (-50.2 and -56.2 ps), so it follows how synthesis happens
to build the order tracker, and only a layout will tell.

Result
------

.. list-table::
   :header-rows: 1

   * - seed
     - 888 ps, 0f41371
     - 888 ps, f95f76b
     - 941 ps, 0f41371
     - 941 ps, f95f76b
   * - 1 (the bench's)
     - 2,000 / 2,002
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - 2
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - 3
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - 4
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,002
     - 2,000 / 2,000
   * - 5
     - 2,000 / 2,000
     - 2,000 / 2,002
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - 6
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000
     - 2,000 / 2,000

Each entry gives transmit / receive core cycles for 1,000 writes. Each
figure over 2,000 is one unused read cycle with lines for two destinations
only and both of their credits out: destinations 2 and 6 (seed 4 at 941 ps
before) and 1 and 5 (seed 5 at 888 ps after, whose last reads were 6 and 2
and 8 and 4 cycles earlier). The transmit figure is set by the link and
did not move.

Over seeds 1 to 30 the receive figure was over 2,000 in 6 runs at 888 ps
and 7 at 941 ps before the change, and in 5 and 5 after it. Before and
after, each failing run has one to three unused read cycles, none of them
behind a wait on the outbound FIFO. A third line buffer on top of the
change gave 4 and 7, and its unused read cycles all had lines for a single
destination. Loading the read priority mask with the destinations that hold
two or more lines, instead of the round-robin mask, adds no register and no
depth to the read path and gave 4 and 2, but 2,002 on the bench's seed at
941 ps, so read selection was left as it is. A loop of ten cycles still
lets one or two destinations fall short of the link for a few cycles, and
the bench's traffic, which the peer picks at random, now and then puts all
queued lines on one or two destinations. The figure on any seed therefore
turns on whether that happens in the measured part.

Other builds of the bench
-------------------------

The same seed does not give the same traffic in every build of the
testbench: the first write on the link already differs between the
simulator of the bench check and the four-state simulator. The mutants
check runs the bench once on the RTL as its own reader builds it, with no
mutant, and that build gave the same receive figure as the four-state
simulator on all 24 runs below. Receive figures on the bench's seed:

.. list-table::
   :header-rows: 1

   * - build
     - 888 ps, 0f41371
     - 888 ps, f95f76b
     - 941 ps, 0f41371
     - 941 ps, f95f76b
   * - bench check
     - 2,002
     - 2,000
     - 2,000
     - 2,000
   * - mutants check, no mutant
     - 2,000
     - 2,000
     - 2,000
     - 2,002
   * - four-state simulator (``make sim-bench``)
     - 2,000
     - 2,000
     - 2,000
     - 2,002

Over seeds 1 to 6 at both periods, the mutants check's build is over
2,000 in 3 of 12 runs on 0f41371 and 4 of 12 on f95f76b. On the bench's
seed, the third line buffer gives 2,002 in the four-state simulator at
888 ps, and the priority by queue depth 2,002 in the bench check at
941 ps. Every build is one more draw of the same odds, and sign-off runs
the workload in four of them at each level (the bench, the mutants
check, and the synthesized and routed netlists).

Verification of f95f76b
-----------------------

``signoff run --only lock,design,bench`` passes at all four levels, with
2,000 / 2,000 at both periods. The mutants check of ``pob_top`` at 941 ps
fails before it draws, because its build of the bench gives 2,002 on the
workload run with no mutant (2,000 on 0f41371). It passes at the other
levels:

.. list-table::
   :header-rows: 1

   * - level
     - caught
     - caught without the extra bench
   * - pob_port_g1125
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - pob_top_g1125
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - pob_port
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - pob_port on 0f41371
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The draw is the same at both periods, except that the receive credit
count's two mutants are replaced. Its survivor on 0f41371 (``!rx_credit``
inverted in the owed count) is gone with the term, so ``make
mutant-proofs`` no longer proves it. Two mutants survive at 888 ps that
are caught at 941 ps, on the RTL of 0f41371 as well. In the partition, a
transmit slot busy from reset leaves three slots, which keep up with the
port at 888 ps, and the ``port_rate`` run catches it only at 941 ps. At
the top, ``link_tx_hdr_valid`` left unmasked by ``link_error`` is caught by
the ``link_error`` run at 941 ps only. ``make mutant-proofs``, ``make
sim-tests`` and ``make reset-x`` pass.

Coverage by the bench alone at 888 ps is 1,204 of 1,215 lines and 478 of
484 branches at the top (99.1% and 98.8%), and 545 of 547 lines and 236
of 237 branches in the partition (99.6% and 99.6%), as at release 1.0.1.

Not checked, or failed:

* The mutants check of ``pob_top`` at 941 ps and ``make sim-bench`` fail
  the workload run on f95f76b (above).
* The netlist simulations of sign-off were not run, so their draws are
  not known at either period.
* No layout was run, so setup at 888 ps after the change is not known.

Per grade
---------

Because the change took the 1.0625 GHz top's mutant check to 2,002 on its
unmutated run, it was made a per-grade option (commit 0e48494): the
1.125 GHz grade's design files set ``POB_RX_SHORT_LOOP``, which selects the
ten-cycle loop, and the 1.0625 GHz grade keeps the loop of release 1.0.1.
The option adds no cell. Synthesis of ``pob_port`` without it gives the
netlist of release 1.0.1 unchanged, and with it the netlist of f95f76b, so
the layouts of both grades stand as built. ``make mutant-proofs`` keeps its
proof of the owed count's survivor, which holds for the 1.0625 GHz loop.
