Link transmit outputs against sign-off's timer
==============================================

The link transmit outputs (``link_tx_*``) leave the top from the
``u_link_tx`` registers, with 612 ps outside counted from the clock of the
top's register nearest the mean arrival (``set_output_delay -reference_pin``).
On the layout of release 1.0.1 (run ``signoff-5e3d243``, the build of commit
5e3d243) the flow's final timing session read the worst of them,
``link_tx_hdr[45]``, at +13.2 ps at SS and sign-off at +92.7 ps. Behind the
tree the flow had raised their budget by 52.6 ps, a tenth of the mean core_clk
arrival, on the belief that sign-off credits no common clock path on setup.

The flow's side is flow/timing.tcl in the router, as the final timing rule
runs it, on the hand-off parasitics (``final.spef``). Sign-off's side is its
kept timing session for mode func at SS, retold by hand in OpenSTA (``sta``
3.1.0) with the same Liberty files, the netlist that sign-off exported, its
``SS.spef`` and the constraints of 5e3d243. That session picked another
reference register than sign-off's own; with sign-off's
(``u_tx_queue.u_data1.read_data[102]``) put in its place it gives sign-off's
setup and hold slack at all 367 link outputs to within 0.001 ps. Both timers
have reconvergence pessimism removal on.

Cause
-----

An output delay with a reference pin is timed in sign-off against the
reference's clock arrival on the same side of the derate as the data path,
late on setup and early on hold. The clock path that the reference shares
with the transmit register is then late on both sides, and no pessimism is
left to remove. The router times the reference as a capture clock, early on
setup, and credits the shared path alone (up to ``clkbuf_3_0_0__15420_/Y``),
so its required time falls short by the spread of the reference's own
branch. The premise of the budget was therefore the wrong way round: the
router was the pessimistic timer, and the 52.6 ps made it more so.

Setup at SS, ``link_tx_hdr[45]`` from ``u_link_tx.link_tx_hdr[45]``, flow::

   572.727 ^ u_link_tx.link_tx_hdr[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   773.532   data arrival time
  1422.320 ^ u_rx_queue.u_data3.read_data[125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1394.320   clock uncertainty
  1451.271   clock reconvergence pessimism
   786.699   output external delay
    13.168   slack (MET)

Sign-off, the same output::

   575.636 ^ u_link_tx.link_tx_hdr[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   780.172   data arrival time
  1512.882 ^ u_tx_queue.u_data1.read_data[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1484.882   clock uncertainty
  1484.882   clock reconvergence pessimism
   872.882   output external delay
    92.710   slack (MET)

.. list-table:: ``link_tx_hdr[45]``, setup at SS, ps
   :header-rows: 1

   * - line
     - flow
     - sign-off
   * - reference arrival used
     - 481.3 (early)
     - 571.9 (late)
   * - reconvergence pessimism credited
     - 57.0
     - 0.0
   * - launch clock at the register
     - 572.7
     - 575.6
   * - register to port
     - 200.8
     - 204.5
   * - clock uncertainty
     - 28.0
     - 28.0
   * - output delay
     - 664.6
     - 612.0
   * - slack
     - +13.2
     - +92.7

The 79.5 ps between them are the 52.6 ps added to the budget, 31.9 ps of
the reference's own branch in the router (570.1 late, 481.3 early, 57.0
credited), 1.7 ps by which sign-off's reference is clocked later than the
flow's (571.9 against 570.1 late), less 6.6 ps by which the data reach the
port earlier in the flow (8.3 ps earlier on its own extraction, 1.7 ps later
by its timer). On sign-off's SPEF, with
sign-off's reference and the bare 612 ps, the router reads 32.6 to 32.9 ps
under sign-off at every transmit output: 31.0 ps of reference branch (571.9
against 483.8 + 57.1 at ``link_tx_hdr[45]``) and 1.7 ps of launch clock,
which the router puts later on the same parasitics. The data path agrees to
0.1 ps.

Fix
---

Behind the tree, ``uncredited_link_margin`` (flow/constraints.tcl) now reads
the reference's early and late arrival and the largest credit that the
router gives any transmit path, and lowers the output budget by late minus
early minus that credit, 31.9 ps at SS on this layout (580.1 ps in place of
664.6). Where the credit differs between transmit registers the largest one
keeps every output at or under sign-off's reading. In the layout's session
of both modes and corners the reference is
``u_tx_queue.u_header.read_data[2]``, which shares more of the tree with the
transmit registers: the credits are 67.5 and 72.5 ps, the budget falls by
16.0 ps, and the worst transmit output reads +94.9 ps at SS.

.. list-table:: Link transmit outputs, setup, func mode, ps
   :header-rows: 1

   * - session
     - sign-off worst
     - flow worst, before
     - flow worst, after
     - flow less sign-off, before
     - flow less sign-off, after
   * - SS, flow's SPEF
     - +92.7
     - +13.2
     - +97.6
     - -91.8 to -77.7
     - -7.4 to +6.8
   * - SS, sign-off's SPEF
     - +92.7
     - +7.1
     - +92.5
     - -85.8 to -85.5
     - -0.5 to -0.2
   * - SS, sign-off's SPEF and reference
     - +92.7
     - +7.1
     - +92.5
     - -85.8 to -85.5
     - -0.4 to -0.1
   * - FF, flow's SPEF
     - +189.4
     - +145.8
     - +192.7
     - -49.1 to -41.9
     - -2.2 to +5.0
   * - FF, sign-off's SPEF
     - +189.4
     - +139.5
     - +189.7
     - -50.1 to -49.9
     - +0.1 to +0.3

The ranges are over all 367 outputs. What is left on the flow's own SPEF is
extraction, which the split of the same layout puts at -11.0 to +6.1 ps on
the port ends, and which the repair margins of the top cover. The worst
setup and hold of the final timing reports do not move (+7.3 ps at SS and
+128.1 ps at FF, both on the receive inputs).

Not changed or not checked
--------------------------

The same cause reads the transmit outputs' hold short in the router, by 32.3
to 32.8 ps at SS and 15.4 to 15.6 ps at FF on sign-off's SPEF (worst +30.9 ps
at FF against +46.4 ps in sign-off). The hold budget is left as it is,
since it errs on the safe side and stays above the routed hold floor. The
receive inputs, whose reference launches the data, agree within 1.7 ps
(runs/extraction_split.rst) and were not examined further. No layout was run
with the change, so its effect on repair in the stages from the clock tree on
is not measured. Sign-off's FF session was not retold; its own table stood for
it. The typical corner, mode shift (which has no link budget) and the 888 ps
grade were not timed. Why the retold session picks another reference register
than sign-off (0.7 ps apart at ``link_tx_hdr[45]``) was not traced.
