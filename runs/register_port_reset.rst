Register port across a core reset
=================================

The register front end of ``pob_csr`` saw a core reset only through the
acknowledge falling. A reset that fell after the core side had completed an
access, but before ``csr_ack`` rose, cleared the register that had been
written while the high acknowledge already in the ``reg_clk`` synchronizer
still reached the host, which then lowered ``csr_req``. The access was
never performed after the reset. Commit 9328573 synchronizes ``core_rst_n``
on ``reg_clk`` as well (``u_reg_core_reset_sync``); while that copy is
asserted the front end takes no acknowledge, holds its acknowledge
synchronizer cleared and keeps its request up, and an access acknowledged
before the reset is not presented again. The change is in the top alone.

Failing case
------------

The ``core_reset`` run of the testbench ends with three sweeps, a
``WIN_CTRL`` write of port 3 window 5, a ``SCRATCH`` write and a
``LINK_STATUS`` read, in which ``core_rst_n`` falls for its minimum 64 core
cycles at every second core cycle after the request for the first 12 and
every fourth after that, until ``csr_ack`` rises ahead of the reset. With
the RTL before the mend (commit 1dff841) the run failed and every other
run passed; offsets 0 to 8 passed, so the old front end failed once the core
side had completed:

.. code-block:: text

   BENCH FAIL at 5965000: csr_ack rose while core_rst_n was low
   BENCH FAIL at 5993899: csr_ack for WIN_CTRL of window 5 of port 3 rose during a core reset that fell 10 core cycles after the request
   BENCH FAIL at 6085000: WIN_CTRL of window 5 of port 3 written over a core reset 10 core cycles after the request at 1cb0 reads 00000000, expected 00000051 under mask ffffffff
   BENCH FAIL at 7475000: SCRATCH written over a core reset 10 core cycles after the request at 0010 reads 00000000, expected 5c3a000a under mask ffffffff
   BENCH FAIL at 9474658: LINK_STATUS reads 0000000f over a core reset 10 core cycles after the request, expected 00000000 under 1F
   BENCH FAIL: 9 errors in test core_reset

With the mended RTL the bench passes at both grades (25 of 25 items each).
The undisturbed access takes 33 core cycles at 941 ps and 34 to 35 at
888 ps, and the sweeps reach offsets 32 to 36. The ``core_reset`` run now
simulates 15 us instead of 5 us, and the twelve runs took 38.1 s together
on four cores at 941 ps (33.3 s before).

Layouts
-------

Both tops were laid out anew from the mended RTL with the flow of release
1.1; no ECO was made on release 1.1's databases. The partitions' inputs do
not change, and they were rebuilt with the same GDS checksums as the
working build. The top gains three flops (the new synchronizer, outside the
scan chains) and loses the two of the front end's state register, so its
scan chains are four of 2,189 flops.

The 1.0625 GHz top closed as built. The 1.125 GHz top failed two own checks
on its first build, and the fixes below each went into the next build
(commits cb4bd88 and 150b11d):

.. list-table::
   :header-rows: 1

   * - build
     - failing check
     - cause
     - fix
   * - first
     - clock-pin slew 62.4 ps at SS at ``core_tree_east_1/A`` (limit 60)
     - the core tree's centre buffer lies inside the register bus box of
       ``u_csr.cfg_*``, and the legalizer, which keeps every other cell
       out of a region, moved it 12 um below the box: its net grew from
       159 to 198 um
     - a trunk buffer drawn inside a register region joins the region
   * - second
     - flat timing at SS: ``link_tx_data[3]`` -6.8 ps, two more transmit
       outputs short
     - the register drove 13.1 fF of wire to its inverter, and the flat
       check times the reference register's branch without the flow's
       credit
     - the transmit pin buffers start as BUFx4, as the receive inputs'
       do; the registers then sit nearer their pins (8.9 fF)
   * - third
     - clock-pin slew 62.0 ps at SS at 11 pins of the BUFx4 leaf
       ``clkbuf_leaf_11__14669_`` (20 link transmit flops over 56 um)
     - the tree builder's choice of leaf drive
     - the routed repair gives the buffer of every clock net with a sink
       over the constraints' 60 ps the next larger drive (BUFx6f here)
   * - fourth
     - none
     -
     -

The fourth build passes every own check on the working build: flat timing
+11.9 ps setup at SS and +8.1 ps hold at FF, the clock tree check's 1,215
items, the skew schedule's 141 and the layout checks. Sign-off's slack
check on it (``--only slack,electrical``) read +7.5 ps of setup at SS and
+9.5 ps of hold at FF. The flow's own final report reads -1.5 ps on 10
link receive inputs, whose layout budget holds 15 ps more than the
constraints (``link_input_margin``). The 1.0625 GHz grade names no
register region and no clock slew limit for its repair, so its layouts
are unchanged by these three fixes.
