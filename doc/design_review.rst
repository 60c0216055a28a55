Dibrugarh-POB design review
===========================

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through the plan and recomputed its
budgets, and the plan was fixed for each fault it found (R1 to R11). A
second review of the revised plan raised four further cases (S1 to S4).
Nothing was run for that review. Each case was judged against the
Dibrugarh-POB interface, which adopts a fix for all four.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - 1,024 data writes to one destination, then a flag. The 10-bit count
       has wrapped to 0, so the flag is released at once while up to 78
       of the writes are still queued or on the link.
     - high
     - A written bit per destination, set by any write of the epoch,
       decides the release. The count serves only the peer's match,
       modulo 1,024.
     - ``fence`` run (1,024 and 2,048 writes, then a flag), the Murphi
       message model and its case ``fence_count_wrap``
   * - R2
     - A write and two flags to one destination. The second flag sees no
       data in the new epoch, is released at once or fenced with count 0,
       and the link delivers it before the first flag.
     - high
     - Flags count as writes of their epoch at both ends and set the
       written bit, so the next flag's fence covers the earlier flag.
     - ``fence`` run (two and eight flags in a row), the Murphi message
       model and its case ``fence_flag_after_flag``
   * - R3
     - Flags shared the data grant. With eight ports streaming a port
       waits up to 14 cycles for a grant, four answers in four cycles need
       eight cycles of SRAM writes, and a destination without credits holds
       its flag indefinitely. The four-cycle release fails.
     - high
     - A flag lane (``tx_flag_``) that the top never back-pressures,
       answers paced at one every two cycles, flags written ahead of data,
       and eight lines of each transmit destination queue kept for flags.
     - ``answers`` run, the ``pob_fence_unit`` assertion of a flag within
       four cycles of each answer in every run, the tag-table pipeline
       model and its case ``flag_lane_answer_then_token``
   * - R4
     - A core reset alone cleared the outbound FIFO's write pointer and
       not its read pointer, which then saw 11 entries in an 8-entry FIFO.
       A port reset alone cleared the FIFOs inside a write that the core
       side had half taken, and the next write completed it.
     - high
     - Either reset clears a FIFO whole on both sides. First beats are
       marked and fragments dropped. A write is counted only on its last
       beat.
     - ``port_reset`` run (a reset in each cycle of a write across the
       FIFOs), ``core_reset`` run
   * - R5
     - A core reset of one bridge while the peer runs. Credits restart at
       32 against a full peer queue, epochs restart that the peer has half
       counted, and the peer's flags wait for answers that never come.
     - high
     - The link and both bridges' core sides form one reset domain. A
       start exchange follows every core reset, and a start after the
       exchange sets a sticky link error that stops the bridge sending.
     - ``core_reset`` and ``link_error`` runs
   * - R6
     - About 1,250 macro inputs need 50 ps hold at FF. A late SRAM clock
       offset of 100 ps costs about 11% of the top's cell area in hold
       buffers, over the 10% limit before scan and link hold take any.
     - high
     - SRAM clocks are scheduled early by at most 150 ps, write paths start
       from registers beside the macro pins, and the hold-buffer area is
       budgeted by source (see Dibrugarh-POB specification, section
       Clocks).
     - ``make clock-tree-check`` (each SRAM offset against the skew
       schedule and the 150 ps limit) and the hold-buffer check of ``make
       layout-checks``. In the first routed run the SRAM clocks arrive 46
       to 80 ps early and hold buffers take 9.1% of the top's cell area;
       in run ``signoff-b41b6de`` 32 to 85 ps early and 11.15%, over the
       limit after a repair round on the routed database.
   * - R7
     - M5 and M7 run north to south and the macros block M1 to M4, so a
       partition's 949 core signals must cross a column on 1,531 M6 tracks
       in a 98 um span, before the power grid takes its share.
     - medium
     - The top grid covers at most 20% of M6 over the columns, the share
       that the measured crossing leaves (15% before it was measured),
       macros stand up to 12 um apart so that M2 and M4 cross in the gaps,
       and partition core pins are on M6.
     - ``make layout-crossing``, on the top's global routes. In the first
       routed run the busiest band (``u_port2``) uses 36.7% of its M6
       tracks, global routing leaves one gcell edge over capacity by one
       track, and detailed routing leaves 448 violations, at the partitions'
       pins beside the core grid's straps. Once those straps stop 1.08 um
       short of the partitions, run ``signoff-b41b6de`` uses 34.4% in the
       busiest band and routes with none. With the SRAMs' own M6 straps
       (8.6% of M6 over a column) the busiest band uses 33.2% and the top
       still routes with none.
   * - R8
     - At ``FIFO_DEPTH`` 10 the pointers run 0 to 19, and the Gray code of
       19 to 0 changes three bits. A sample in mid-change reads 15 entries
       in a 10-entry FIFO.
     - medium
     - Pointers count modulo twice the depth in a code that changes one
       bit on every step, the wrap included (the middle section of the
       5-bit reflected Gray code for depths 9 and 10).
     - pointer-code assertions in ``pob_async_fifo``, standalone FIFO
       check ``pob_async_fifo_tb`` at depths 8, 9 and 10 through wraps
       and resets
   * - R9
     - The plan applied 5% OCV to the macros, which have only a typical
       view. Sign-off asks for 10% there, so budgets built on 5% fail its
       constraint check.
     - medium
     - 10% derate on both macros in all modes and corners. Budgets use
       240 ps and 196 ps clock to output.
     - 10% macro derate in the top's functional and shift constraints,
       checked by the sign-off constraint check, which passes in the early
       run of both levels. The partition has no macros.
   * - R10
     - The shipped SRAM model ORs each write into the old contents and
       starts unknown, so the first line read back mismatches the
       reference model.
     - medium
     - The project's model of both macros, with the LEF's pins, is
       used in all simulations.
     - every testbench run with the project's macro models, standalone
       zero-rewrite check ``pob_sram_model_tb``
   * - R11
     - The peer selects its counter by remote port, local destination and
       epoch, and the token carried no destination.
     - medium
     - The token carries port, destination, tag, epoch and count.
     - ``answers`` run (fences to every destination), the Murphi message
       model
   * - S1
     - Flags released at once could reach the top faster than the
       transmit SRAMs take lines, on a lane that cannot stall. Answers
       sent two cycles apart can arrive one cycle apart after the link
       reorders them.
     - high
     - Flags released at once travel on the granted ``tx_`` path.
       Returned answers wait in a 64-entry queue in the top and reach the
       partitions at most one every two cycles.
     - ``answers`` run, and the ``pob_tx_queue`` and ``pob_fence_unit``
       overflow assertions in every run
   * - S2
     - A write overtakes the start message on the reordering link and is
       dropped by a peer that has not yet seen the start. A start that
       arrives while the peer is still in reset hangs the link.
     - high
     - Start acknowledge. Traffic is sent only after both the peer's start
       and the acknowledge have arrived. Starts leave 256 cycles after
       reset, and the two core resets must be released within 128 cycles
       of each other.
     - ``start`` run (release skews up to 128 cycles, late start and
       acknowledge), ``link_error`` run
   * - S3
     - A FIFO reset asserted asynchronously into logic still running on
       the other clock. One unit sees the last beat taken while another
       sees an empty FIFO.
     - high
     - Synchronous resets in each domain. A domain sees another's reset
       only through a synchronizer, and the FIFO clear is a four-state
       handshake between the two sides (see Port partition
       microarchitecture, section Reset handshake).
     - ``port_reset`` and ``resets`` runs, ``resets`` from four random
       start states, the sign-off crossing check, which passes on the
       placed partition and top
   * - S4
     - A core reset cuts off an outbound write that a running device has
       partly taken, with no indication, so the device merges it with the
       next write or waits for beats that never come.
     - high
     - ``dev_out_abort``. The port side completes the write with aborted
       beats, each held until taken.
     - ``core_reset`` run, with the device models checking every aborted
       write

A port takes its writes in order, so a full destination queue or a full
tag table stalls that port. This was raised and is not a fault. Every held
flag waits only on writes that have already been counted and are ahead of
the stall, so the stall cannot deadlock (see Dibrugarh-POB specification,
section Ordering and progress).

Clock trunk review
------------------

The clock trunk, the link branches and the scan trunk changed the
clocking plan, and the changed plan was reviewed in the same way before it
was built (T1 to T6). The review computed delays and slews from the
library tables and the platform's wire values; nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - With a buffer every 80 um the trunk from the pin to a partition pin
       (about 591 um) has ten ``BUFx16f`` stages, as many as the tree
       builder's, about 290 ps at SS. The planned 460 ps at the latest
       register cannot be reached; about 577 ps is expected.
     - high
     - Segments of up to 120 um at double spacing on M6 and M7 (double
       width was tried and left: sign-off's extraction put that trunk 27 ps
       later than the router's), a root buffer beside the pin, and an
       expected figure of about 550 ps.
     - ``make clock-tree-check`` (insertion and skew through the
       hierarchy at every corner); run ``signoff-fd9f714``: 559.7 ps at SS,
       skew 48.8 ps
   * - T2
     - The link window model had the sign of the receive registers'
       position wrong (26 ps before the reference at SS, not after), and
       it underestimated the hold delay at FF by about 45 ps against the
       measured path.
     - high
     - The window is worked from the routed paths at both corners. The
       receive registers are placed beside their pins and clocked early
       by a branch balanced at FF, where hold decides, and the hold delay
       on the inputs stays in the budget.
     - sign-off ``slack`` at SS and FF on the link inputs and the flat
       timing check; run ``signoff-fd9f714`` (runs/closure.rst)
   * - T3
     - The receive registers' outputs are single-cycle paths to the spine
       registers, not multicycle paths. An early clock adds about 40 ps
       of hold delay on each of them and on their scan hops.
     - medium
     - The multicycle claim is removed, and the hold delay behind the
       receive registers is counted with the rest.
     - hold-buffer share in ``make layout-checks`` (1.02% of the top's cell
       area in run ``signoff-fd9f714``)
   * - T4
     - The partitions' ``scan_clk`` pins lie on their outer edges, 116 um
       across the partition from a leaf in the channel; M7 runs north to
       south, so the real route is 163 to 185 um long and its far-end slew
       is 59 to 91 ps at SS against 60 ps.
     - medium
     - The scan trunk's leaves stand at the outer end of the gap between
       each pair of partitions, level with the pair's midpoint, and drive
       the two pins over about 61 um each.
     - ``scan_clk`` slew in ``make clock-tree-check`` (shift mode): 59.4 ps
       at SS in run ``signoff-fd9f714``, against 77.0 ps before
   * - T5
     - The partitions and the top's registers are balanced at SS only.
       Buffer chains, the trunk and the partition tree scale differently
       to FF, so the partitions arrive 11 to 26 ps later than the top's
       registers there.
     - low
     - The chains use ``BUFx12f`` and the balance is checked at every
       corner. The receive registers' branch, which decides hold at FF, is
       balanced at FF.
     - partition balance rows of ``make clock-tree-check`` at every corner
       (run ``signoff-fd9f714``: partitions 14 to 18 ps before the top's
       registers at SS)
   * - T6
     - The changed section contradicted text left in place: the link
       budget "at the mean clock of the link registers" and "only the SRAM
       clock pins are scheduled", and a trunk of ``BUFx16f`` against "BUFx4
       to BUFx12f with a BUFx16f at the root".
     - medium
     - One reference everywhere (the top's register nearest the mean of
       the top's own registers), the receive registers listed as a
       scheduled offset, and the buffer list stated per part.
     - sign-off ``sdc`` and ``clocks`` checks, the flat timing check

Shift balance and margins review
--------------------------------

The second round of closure changed the clocking plan again: the
partition's ``scan_clk`` root at its pin, the partitions' shift-mode mean
25 ps after the top's at FF, two delay cells at each partition's core reset
pin, the link receive branch aimed at 35 ps at FF, an 80 ps hold budget at
the partition's scan inputs and SRAM taps no more than 130 ps early. These
were built and judged on trial layouts first, and reviewed afterwards on
the layout of run ``signoff-01e1415``, by hand from the specification and
that run's reports (S1 to S5). No fault fails a check of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The link receive inputs meet hold at FF (11.7 ps at the least)
       only because the branch came 48.5 to 60.7 ps early against its
       35 ps aim. At 35 ps the credit and control inputs would miss by up
       to 6.8 ps, and the schedule's 30 ps tolerance would accept that.
     - medium
     - Stated in the specification (section Link window). Open: a floor
       of 42 ps at FF for the receive registers in the schedule check.
     - sign-off hold at FF and the flat timing check (both pass in run
       ``signoff-01e1415``)
   * - S2
     - The 80 ps scan input budget was derived from 600 ps of insertion
       and no lag. At FF with the lag it sums to about 77 ps; at SS to
       about 115 to 130 ps.
     - medium
     - The specification gives the derivation at FF and says that SS
       rests on the flat check; the comment in the partition's shift
       constraints keeps the first derivation (open).
     - flat timing check in shift mode (+63.6 ps SS, +20.5 ps FF at these
       pins)
   * - S3
     - The reset delay cells serve a removal check that guards nothing in
       shift mode, since ``test_mode`` holds the synchronized resets
       inactive, and they halve the functional recovery margin at SS
       (+198.8 ps left).
     - low
     - Kept: no exception is written without a proof, and the recovery
       and removal margins stay wide at both corners.
     - flat timing check (asynchronous group), sign-off slack
   * - S4
     - The 25 ps shift lag is set on estimated wires and not measured as
       built.
     - low
     - Open: the clock-tree check compares the partitions' means with the
       top's in functional mode only.
     - flat timing check in shift mode (device outputs +24.7 ps at FF)
   * - S5
     - The specification gave the top's tree as built for 50 ps of slew
       (45 in the flow), two different figures for the partition's
       ``scan_clk`` slew, no word on the layout's 15 ps of receive budget,
       and a link window table that predicts far more setup at SS than the
       flat paths show.
     - low
     - Text brought to the build; the link window table is still the
       planning figure (open).
     - ``make clock-tree-check``, sign-off slack

Release 1.0 review
------------------

Release 1.0 was read as a hand-off (README, sign-off records, closure
record, skew schedule, constraints and layout pictures) and ``make signoff``
was run once more on a clean checkout of it, which reproduced every figure
of run ``signoff-01e1415``. The findings below (H1 to H9) were fixed or
recorded for release 1.0.1, and each fix is covered by the run or test
named beside it. Figures after a fix are from run ``signoff-5e3d243``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The link receive branch was aimed at 35 ps at FF, where the
       receive inputs need 42.4 ps (flat timing) for hold. Hold passed
       only because the routed branch came 48.5 to 60.7 ps early. A
       branch landing on its aim would miss by up to 7.4 ps, and the
       schedule check, with its 30 ps tolerance, would pass it.
     - medium
     - The branch is aimed at its least offset as routed, 48 ps at FF
       (a 43 ps floor and 5 ps). It is balanced 13 ps less early on
       estimated wires, the least estimated-to-routed gain of two builds,
       which builds the same tree. The schedule check gives each group a
       floor from the path that it serves: 43 ps at FF for the receive
       registers, and for each SRAM the offset at which the hold at its
       inputs would reach zero. Setup at SS (16 ps on the data lanes)
       bounds the aim from above.
     - ``make skew-schedule`` floor rows and their bad input (receive
       registers 36 ps early); sign-off hold at the receive inputs
       +15.3 ps at FF
   * - H2
     - Shift-mode hold at FF was +0.8 ps at the top's ``scan_in[0]``,
       because the routed hold patch timed functional mode only and left
       every end fed from an input to the router's repair.
     - medium
     - The patch finds ends under its 20 ps floor in both modes, and takes
       input-fed ends where their setup in both modes exceeds the margin
       by 120 ps, more than the slowest delay cell at SS. The link receive
       inputs, whose window is shared, stay with the early branch.
     - sign-off slack (worst hold +15.7 ps at FF in shift mode, +15.3 ps
       in functional mode, setup +15.3 ps at SS), flat timing in shift mode
   * - H3
     - The partitions' shift-mode lag of 25 ps at FF was set on estimated
       wires and never measured as built (S4).
     - low
     - The clock-tree check measures the partitions' mean ``scan_clk``
       arrival against the top's registers in shift mode at SS, TT and
       FF, and the skew schedule judges it against 25 ps at FF scaled to
       the other corners, within 19 ps at FF and TT and 65 ps at SS (the
       flat shift hold at the partitions' inputs and the device outputs).
     - ``make skew-schedule`` lag rows and their bad input (a late scan
       tree)
   * - H4
     - Texts lagged the build: the partition's shift constraints gave the
       first derivation of the 80 ps scan input budget, the
       specification's link window table was the planning figure, and
       the specification quoted a device input's flat hold (+63.6 and
       +20.5 ps) as the scan inputs' (S2, S5).
     - low
     - The constraint comment derives the budget at FF with the lag; the
       table is dropped for the skew schedule's table of worst paths; the
       scan inputs' own figures (+107.9 and +23.8 ps) are given.
     - reading; ``make skew-schedule`` writes the path table
   * - H5
     - Ten mutants survived the bench (six at the top, four in the
       partition's own draw), among them a byte of ``MISS_COUNT`` that
       only 65,536 misses reach, the test-mode term of a reset
       synchronizer and the fence unit's count increment.
     - medium
     - New and extended bench runs catch five: ``miss_count`` (an extra
       bench, 65,536 misses a port, then a core reset) catches both miss
       count bytes, ``resets`` enters test mode during a core reset, and
       ``answers`` sends peer tokens in both epochs of every port and
       destination. Two partition mutants (the order tracker's answer
       select bit and the inverted credit term of the owed count) are
       proved to change no output. Four remain open: two only move a
       crossing's or a restart's latency, which the specification does
       not fix, and two have no finished proof (specification, section
       Verification).
     - sign-off mutants check; ``make mutant-proofs`` and its bad
       inputs
   * - H6
     - The flow's margins covered the gap to sign-off's extraction and
       timer without a measurement of either.
     - medium
     - ``make extraction-split`` times each final layout in the flow's
       session on the flow's SPEF and on sign-off's, and splits each gap
       into extraction and timing setup. No tried extraction setting
       brought the top's gated branches within 3 ps (sign-off puts them
       -1.5 to +6.0 ps later at SS), so each margin is derived from the
       measured gap beside its setting.
     - runs/extraction_split.rst, ``make extraction-split`` and its bad
       input
   * - H7
     - The sign-off record gave ``clock_skew_ns`` 211.2 ps and
       ``clock_latency_ns`` 699.0 ps beside the clock-tree check's 58.8 ps
       without saying what they span, and 154,701 unjudged DRC markers
       without a breakdown.
     - low
     - runs/signoff.rst says which clock, mode and pins each figure spans
       and why the limits are judged on the clock-tree check;
       runs/drc_breakdown.rst breaks the markers down by rule and place.
     - ``make drc-breakdown`` and its bad input
   * - H8
     - Releases were named by a tag that main does not carry.
     - low
     - Each release is named by its commit, with its design, layout and
       RTL commits and its run, in the README and the release note.
     - reading
   * - H9
     - The top's GDS draws the standard cells' and the partition's vias'
       shapes twice: the cells' layouts are read over their LEF pins, and
       the partition's GDS over cells of the same name. Sign-off merges
       the repeats, so no check changes, but the hand-off GDS carries them.
     - low
     - Open. Reading the partition's GDS without its copies of those cells
       drops the LEF pin shapes that the partition's copies carry, which
       sign-off's LVS may read, and was not taken.
     - runs/drc_breakdown.rst (81,208 repeated markers in the window
       reports)

1.125 GHz grade review
----------------------

The plan of the 1.125 GHz grade was reviewed against the budgets and limits
at 888 ps before work began (G1, G2). The findings from G3 on were raised
while the grade was built and timed (runs/grade_1125.rst,
runs/receive_loop.rst, runs/link_output_budget.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A receive fix that adds area (a FIFO depth of 10, about 265 um2 of
       cells) takes the partition past its locked 12,210 um2, and with one
       RTL the 1.0625 GHz grade fails its outline too.
     - high
     - No outline in the grade's locked limits until its RTL freeze. The
       grade's receive fix adds no cell, so the grade keeps release
       1.0.1's outline, held as a ``die_area_um2`` goal in its
       configurations.
     - sign-off size and goals on both grades; RTL freeze at 0e48494
   * - G2
     - The receive shortfall at 888 ps (2,002 core cycles for 1,000
       writes) was sized against the devices, whereas the partition's
       credit loop limits a destination.
     - high
     - Traced on the workload run: one unused read cycle with lines for
       two destinations whose credits were out, behind a twelve-cycle
       loop. The grade's loop is two cycles shorter, with no cell added.
     - bench workload run at 888 and 941 ps; six seeds recorded in
       runs/receive_loop.rst
   * - G3
     - With the shorter loop common to both grades, the 1.0625 GHz top's
       mutant check built the bench anew and its unmutated workload run
       gave 2,002 at 941 ps, where release 1.0.1's gave 2,000. Each build of
       the bench draws other traffic from the same seed, and any unused
       read cycle in the measured part adds two cycles.
     - high
     - The loop is a per-grade option (``POB_RX_SHORT_LOOP``) set by the
       1.125 GHz grade's design files, so the 1.0625 GHz grade keeps
       release 1.0.1's netlist. The figure on any seed still turns on the
       traffic (5 to 7 of 30 seeds over 2,000 at either period, before and
       after), which stays open.
     - sign-off bench and mutants checks of all four levels
   * - G4
     - The flow added 52.9 ps to the link transmit outputs' budget, on the
       belief that sign-off credits no common clock path; at 888 ps the
       class failed at global route by 39.2 ps.
     - medium
     - Sign-off times the reference register late on setup, so the flow
       now lowers the budget by the reference's own branch spread less its
       credit, and reads the outputs within 0.5 ps of sign-off on
       sign-off's parasitics.
     - runs/link_output_budget.rst
   * - G5
     - The receive window at FF was about 9 ps wide with RVT flops, less
       than the drift of the budgets' reference register between builds:
       one build aimed 2 ps less early kept 2.0 ps of hold at FF.
     - high
     - SLVT receive flops (15 ps less setup time at SS) and the branch
       aimed at 52 ps at FF, the middle of two builds' window.
     - sign-off slack at the receive inputs; skew schedule floors;
       ``make rx-need`` (largest need 41.0 ps at FF on release 1.1's
       layouts, under the 43 ps floor; 49.6 ps on release 1.1.1's, open)
   * - G6
     - scan_en and test_mode are held by case analysis, so the repair
       never saw the slew of their trees; sign-off read 388 ps and 446 ps
       at SS on scan enables and clock mux selects.
     - medium
     - The routed repair ends with a design repair with both ports freed
       in the functional mode.
     - sign-off electrical slew on both grades
   * - G7
     - A top register's path into a partition pin read 24.1 ps less in
       sign-off than in the flow, beyond the 15 ps routed margin.
     - medium
     - The grade's routed repair aims at 25 ps.
     - sign-off slack at SS
   * - G8
     - Sign-off read the grade partition's hold at +4.4 ps at FF against
       the routed repair's 5 ps aim.
     - low
     - The grade's partition aims at 8 ps.
     - sign-off slack at FF
