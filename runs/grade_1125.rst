1.125 GHz grade: timing at 888 ps
==================================

The grade's levels (``pob_port_g1125``, ``pob_top_g1125``) were first built
from the RTL and flow of release 1.0.1 with only the period shortened to
888 ps (run A, commit d60cd83), and each fix below went into the next run.
Every run is a full layout at 8 threads, with scan, clock gates, OCV and
uncertainty, timed by the flow at each stage and then by the sign-off
command's ``slack`` and ``electrical`` checks on the routed layout (``signoff
run ... --only slack,electrical``). Runs A and B use the RTL of release
1.0.1; runs C to E carry the shorter receive credit loop (runs/receive_loop.rst),
which adds no cell.

First measurement
-----------------

The partition closed at 888 ps as built: the flow's final report read +22.7 ps
of setup at SS and sign-off +32.9 ps of setup and +5.9 ps of hold, against
the estimate of about -19 ps from release 1.0.1's slack. Its repair met the
shorter period at placement and did not need to be asked for more.

The top's failing endpoints in the flow, by unit and path class (run A, setup
at SS; detailed placement timed on estimated wires with ideal clocks, global
route with the tree built):

.. list-table::
   :header-rows: 1

   * - class
     - unit
     - detailed placement
     - global route
     - cause
   * - link transmit outputs
     - (top)
     - met
     - -39.2 ps, 190 ends
     - constraints: the flow's output budget 56.7 ps over sign-off's
   * - link receive inputs
     - ``u_link_rx``
     - met
     - -34.0 ps, 351 ends
     - clock schedule: the inside budget of the link is 19 ps shorter
   * - partition core-side inputs
     - ``u_port0``, ``u_port3``, ``u_port4``
     - met
     - -28.4 to -5.6 ps, 17 ends
     - long buffered wires across the memory columns, on placement estimates
   * - held-net slew
     - ``u_rx_queue`` scan enables
     - not timed
     - not timed
     - case analysis hides the nets of scan_en and test_mode from repair

Placement read every endpoint met, and the failing classes appeared with the
tree. The routed repair closed the partitions' inputs in every run (their
worst in sign-off was +2.7 ps, ``u_port4/cfg_wdata[29]`` in run D), so no
floorplan or RTL change was made for them. Sign-off on run A read +8.9 ps of
setup at SS and +10.5 ps of hold at FF, both on the receive inputs, and failed
the slew of 13 scan enable pins of ``u_rx_queue.u_header`` (388 ps at SS
against 320 ps).

Link transmit outputs
---------------------

The flow gave the transmit outputs 52.9 ps more budget behind the tree, on
the belief that sign-off credits no common clock path. Sign-off in fact times
the reference register late on setup, as the launch, so the premise was the
wrong way round (runs/link_output_budget.rst). The flow now lowers the budget
by the reference's own branch spread less its credit, and reads the transmit
outputs within 0.5 ps of sign-off on sign-off's parasitics. In run B the
class no longer appears at the tree or at global route; its worst in sign-off
is over +40 ps in every later run.

Link receive window
-------------------

The receive registers hang on their own branch, aimed early at FF so that
the link inputs need no hold delay. At 888 ps the inside budget falls from
329 to 310 ps, and each picosecond of offset at FF is about 1.65 ps at SS.
Run B aimed the branch 2 ps less early than the 1.0625 GHz grade (46 ps at
FF), as the plan proposed. Sign-off then read the window in the other
direction: the register nearest the mean, which both budgets count from,
had drifted, and the receive inputs kept +15.4 ps of setup at SS but only
+2.0 ps of hold at FF::

   Startpoint: link_rx_data[141] (input port clocked by core_clk)
   Endpoint: u_link_rx.data[141]$_DFF_P_
     0.3235 ^ u_fence_unit.count[55][0][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3308 ^ u_link_rx.data[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0020   slack (MET)

With RVT flops the window at FF was about 9 ps between 10 ps of hold and
zero setup, less than the drift of the reference between builds. The window
was widened by cell choice: the receive registers are SLVT flops, whose
setup time at SS is 15 ps shorter (21 against 36 ps) for about 2 ps more hold
time at FF, 351 cells against the 25% SLVT share. With the branch aimed at
58 ps, runs C and D read +24.8 and +1.3 ps of receive setup at SS and +21.7
and +24.5 ps of hold at FF, the reference again moving between them. The
aim was then set to 52 ps, the middle of that window.

No hold delay is placed on the receive inputs: a delay cell costs about three
times its FF delay at SS, against 1.65 for the branch. The registers stay in
the link band beside their pins, where the input buffer and wire take 30 to
45 ps at SS.

Held nets
---------

scan_en and test_mode are held by case analysis in every mode, so the timer
gives their trees no slew and the repair passes them by, while sign-off
judges every pin. In run B an INVx4 of test_mode drove eight clock mux
selects across the die with 446 ps of slew at SS. The routed repair now ends
with a design repair with those two ports freed in the functional mode, the
rest of the layout locked, and the changed nets routed again. From run C on
sign-off finds no slew over its limit.

Partition hold
--------------

With the new RTL, sign-off read the partition's hold at +4.4 ps at FF
(``u_tag_table.g_entry[12].beat_q[90]``, run C), 0.6 ps under the 5 ps that
the routed repair had aimed at. The grade's partition aims at 8 ps, and read
+6.6 ps in run D.

Runs
----

Sign-off's worst slack in ps (``slack`` check; SS setup, FF hold, functional
mode; the receive inputs alone in the last two columns):

.. list-table::
   :header-rows: 1

   * - run
     - commit, change
     - partition setup
     - partition hold
     - top setup
     - top hold
     - receive setup
     - receive hold
   * - A
     - d60cd83, release 1.0.1 at 888 ps
     - +32.9
     - +5.9
     - +8.9
     - +10.5
     - +8.9
     - +10.5
   * - B
     - 9688f7a, transmit budget by cause, receive aim 46 ps
     - (as A)
     - (as A)
     - +12.6
     - +2.0
     - +15.4
     - +2.0
   * - C
     - b4dbbe9, receive loop RTL, SLVT receive flops, aim 58 ps, held-net repair
     - +29.0
     - +4.4
     - +24.8
     - +11.0
     - +24.8
     - +21.7
   * - D
     - a70968c, partition hold aim 8 ps
     - +28.9
     - +6.6
     - +1.3
     - +11.1
     - +1.3
     - +24.5
   * - E
     - d4f1a06, receive aim 52 ps
     - (as D)
     - (as D)
     - -1.9
     - +11.0
     - +5.3
     - +17.7
   * - F
     - d4f1a06, routed repair aims at 25 ps
     - (as D)
     - (as D)
     - -7.0
     - +11.0
     - +4.4
     - +15.6
   * - G
     - b5be9e2, register bus registers in the middle of the spine
     - (as D)
     - (as D)
     - +17.2
     - +10.0
     - +17.2
     - +17.3
   * - H
     - b3b6ee9, line buffers to a memory's tap counted at 19 ps (whole run)
     - (as D)
     - (as D)
     - +13.7
     - +9.8
     - +13.7
     - +19.8

Electrical: run A failed on 13 scan enable pins and run B on 21 pins (the
test_mode tree); from run C only the port-buffer ``tool:`` row is left. In
shift mode every run held +16.5 ps or more at FF.

Register bus
------------

From run E the worst end was a top register's path into a partition pin,
``u_csr.cfg_wdata[4]`` to ``u_port4/cfg_wdata[4]``: -1.9 ps in sign-off at
SS and +22.2 ps in the flow. Sign-off read the buffered wire 24.5 ps slower
and the gated launch clock 8.4 ps later, and the partition's clock pin
10.8 ps later::

   0.5975 ^ u_csr.cfg_wdata[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1.1082 v rebuffer30960/Y (INVx2_ASAP7_75t_SL)
   1.1160 v u_port4/cfg_wdata[4] (pob_port)
   1.1336 ^ u_port4/core_clk (pob_port)
  -0.0019   slack (VIOLATED)

Run F let the routed repair aim at 25 ps, which covers that gap, but the
repair left the path at +16.2 ps in the flow and it read -7.0 ps in
sign-off: the chain of inverters was already on SLVT cells. The cause is
distance. The register bus's registers sat in ``u_csr`` at the south edge
(182, 101 um), and ``u_port4``'s core-side pins lie at the north east (277,
418 um), 415 um away. Run G holds the 82 ``u_csr.cfg_*`` registers to a
30 x 40 um box in the middle of the spine, from which every partition's
core-side pins lie within about 260 um. Their inputs come across the
register clock crossing, bounded by one period, with over 200 ps to spare.
The class then left the failing list at global route, and sign-off read
+17.2 ps of setup, on the receive inputs.

Memory taps
-----------

In run G the two bottom memories took their clock from a trunk buffer
420 um away through eleven line buffers. The tap's choice counts each line
buffer at 25 ps, and they took 18.6 ps, so both came 155.8 and 151.9 ps
early in the schedule at SS, over the 150 ps limit of the clock-tree check
(143.6 and 134.5 ps as routed). A cap of four line buffers, tried next,
left them 26.7 and 12.0 ps late. The grade now counts a line buffer at
19 ps, and in run H the memories lie 58.0 to 104.9 ps early in the
schedule at SS.

Not done or not checked: the partitions' boundary class was not given a
placement or budget change, since the routed repair closed it; the core-side
budget split (530 ps outside, 330 ps inside) was checked by flat timing,
which passes in both modes on run H (functional setup +17.0 ps at SS, hold
+15.6 ps at SS and +8.1 ps at FF, shift hold the same). The receive floor
of 43 ps was derived again for the SLVT flops after run H, on its layouts:
no receive register needs more than 41.0 ps at FF (``u_link_rx.ctl[13]``),
so the floor stands (Dibrugarh-POB skew schedule, section Floors).
