# Dibrugarh-POB

Dibrugarh-POB is the CXL peer-to-peer ordering bridge of a server processor.
It relays posted writes between the accelerators of two sockets and holds
every flag write until the peer has confirmed that the data written before it
has been accepted, because the socket link reorders writes. The block has
eight hardened port partitions (`pob_port`, one design placed four times in R0
on the west edge and four times mirrored on the east) and a top (`pob_top`)
with the transmit and receive queues in ten SRAMs, the 256-bit socket link,
the fence unit and the register port. It is implemented in ASAP7 in two
speed grades: 1.0625 GHz (941 ps, levels `pob_port` and `pob_top`) and
1.125 GHz (888 ps, levels `pob_port_g1125` and `pob_top_g1125`), with the
same function, pins, pin sides and outline.

<img src="runs/pob_top_placement.png" alt="pob_top placement: standard-cell density of the top and of the eight partitions, with the two SRAM columns, wires left out" width="520">

The picture shades the density of the standard cells of the top and of each
partition, drawn from the routed DEFs of run `signoff-4bf61b6` (release
1.1.1, `make layout-pictures`). The routed layouts are in
runs/pob_top_routed.png and runs/pob_port_routed.png, and those of the
1.125 GHz grade, from run `signoff-150b11d`, in
runs/pob_top_g1125_placement.png, runs/pob_top_g1125_routed.png and
runs/pob_port_g1125_routed.png.

## Releases

Each release is one commit of main, built by `make signoff` on a clean
checkout of that commit; the commits after it add its records and
documents, and work that no release has built yet (doc/release.rst).

| release | release commit | design and layout | RTL | `make signoff` run | partitions | tops |
|---|---|---|---|---|---|---|
| 1.1.1 | 150b11d | 4bf61b6 (1.0625 GHz), 150b11d (1.125 GHz) | 9328573 | `signoff-4bf61b6`, `signoff-150b11d` | `pob_port` SIGNOFF PASS; `pob_port_g1125` SIGNOFF OPEN (routed netlist's receive figure, power, drop) | `pob_top` SIGNOFF OPEN (port-buffer `tool:` row); `pob_top_g1125` SIGNOFF OPEN (port-buffer `tool:` row, levels) |
| 1.1 | dd82706 | dd82706 | 0e48494 | `signoff-dd82706` | `pob_port` SIGNOFF PASS; `pob_port_g1125` SIGNOFF OPEN (routed netlist's receive figure, power, drop) | `pob_top` SIGNOFF OPEN (port-buffer `tool:` row); `pob_top_g1125` SIGNOFF OPEN (port-buffer `tool:` row, levels) |
| 1.0.1 | 5e3d243 | 5e3d243 | ab2d206 | `signoff-5e3d243` | `pob_port` SIGNOFF PASS | `pob_top` SIGNOFF OPEN (port-buffer `tool:` row) |
| 1.0 | 4874264 | 01e1415 | ab2d206 | `signoff-01e1415` | `pob_port` SIGNOFF PASS | `pob_top` SIGNOFF OPEN (port-buffer `tool:` row) |

Release 1.1.1 is commit 150b11d. It mends the register port across a core
reset (RTL freeze at commit 9328573, runs/register_port_reset.rst), and
both tops are laid out anew. `make signoff` on a clean checkout of commit
4bf61b6 (run `signoff-4bf61b6`, 8 threads) built the 1.0625 GHz levels and
signed them off with every own check, the DRC marker record, the
extraction split and each own check's bad input; it was stopped before its
1.125 GHz steps, because that grade's top failed two own checks on that
commit's layout. `make signoff GRADE=g1125` on a clean checkout of 150b11d
(run `signoff-150b11d`) built and signed off the 1.125 GHz levels. The
commits between the two change only the 1.125 GHz top's flow settings, two
flow steps that act only where such settings name them, and documents; the
1.0625 GHz layouts built on a clean checkout of 150b11d have the GDS
checksums of run `signoff-4bf61b6`. The runs gave every figure of the
Status section and runs/signoff.csv.

- `pob_port`: **SIGNOFF PASS** (27 checks), its layout the same as
  release 1.1's by every figure.
- `pob_top`: **SIGNOFF OPEN** (28 checks pass); open only on the
  port-buffer `tool:` row, so it is not signed off.
- `pob_port_g1125`: **SIGNOFF OPEN** (24 checks pass); open, as in release
  1.1: the workload run on the routed netlist (2,003 core cycles for 1,000
  writes to the devices, three attempts missed) and the power and drop
  that the command takes from that run (see Open).
- `pob_top_g1125`: **SIGNOFF OPEN** (27 checks pass); open: the
  port-buffer `tool:` row and the levels item, since its partition's run
  is OPEN.

Every own check passed on both grades, and each failed on its bad input
(run once, on the 1.0625 GHz levels).

No level's run under the release bars (`signoff run --release`) was made
for release 1.1.1 (see Open). Release 1.1 (commit dd82706, run
`signoff-dd82706`) and release 1.0.1 (commit 5e3d243, run
`signoff-5e3d243`) are described in doc/release.rst, and release 1.0.1
also in the Status section's last part.

## Status

Both grades are taken from RTL to GDS: scan chains stitched, clock trees
built, routed, repaired on the routed database (with a scripted hold patch
and a last slew repair of the held nets at the top), filled and extracted,
with each partition's abstract and per-corner timing views written from
its routed layout and each grade's top built on them. The figures below
come from runs `signoff-4bf61b6` (the 1.0625 GHz levels) and
`signoff-150b11d` (the 1.125 GHz levels) of release 1.1.1, whose layouts
are bit for bit those of the working build on which the register port
mend was laid out (runs/register_port_reset.rst). The grades share one RTL; the
1.125 GHz grade's design files set `POB_RX_SHORT_LOOP`, a receive credit
loop two cycles shorter, which adds no cell (Dibrugarh-POB specification,
section RTL freeze). How the grade was closed at 888 ps is in
runs/grade_1125.rst, the receive loop in runs/receive_loop.rst and the
link output budget in runs/link_output_budget.rst.

### Targets by grade

Sign-off figures are at SS in functional mode unless a cell says otherwise;
own checks are the project's (`make signoff` runs them on each grade).

| target | specification | `pob_port` | `pob_top` | `pob_port_g1125` | `pob_top_g1125` | source |
|---|---|---|---|---|---|---|
| core_clk | 1.0625 GHz, 1.125 GHz | 941 ps | 941 ps | 888 ps | 888 ps | design files |
| transmit and receive throughput | at most 2,000 core cycles per 1,000 writes, transmit at `link_tx_`, receive at the `devN_out_` pins | 2,000 and 2,000 on the RTL and both netlists | 2,000 and 2,000 on the RTL and both netlists | 2,000 and 2,000 on the RTL; receive 2,003 on the routed netlist (open) | 2,000 and 2,000 on the RTL and both netlists | sign-off bench and gatesim |
| setup, routed, SS / TT / FF | met in every mode | +33.9 / +194.3 / +231.7 ps | +6.2 / +98.4 / +138.6 ps | +28.9 / +158.6 / +207.3 ps | +7.5 / +82.0 / +117.8 ps | sign-off slack |
| hold, routed, SS / TT / FF, functional | at least 5 ps | +16.5 / +12.0 / +5.0 ps | +30.7 / +25.7 / +15.0 ps | +14.9 / +13.2 / +6.6 ps | +43.0 / +28.5 / +9.5 ps | sign-off slack |
| hold, routed, SS / TT / FF, shift | at least 5 ps | +16.5 / +12.0 / +5.0 ps | +48.6 / +30.7 / +17.5 ps | +14.9 / +13.2 / +6.6 ps | +43.0 / +28.5 / +9.5 ps | sign-off slack |
| shift setup | met | over 4.78 ns | over 4.75 ns | over 4.76 ns | over 4.81 ns | sign-off slack |
| flat timing through the hierarchy | met in both modes |  | func setup +25.7 ps SS, +140.6 ps FF; hold +17.1 ps SS, +5.6 ps FF; shift hold the same |  | func setup +11.9 ps SS, +126.1 ps FF; hold +15.6 ps SS, +8.1 ps FF; shift hold the same | own flat timing check |
| link receive window | hold at least 10 ps at FF |  | hold +17.0 ps at FF (`link_rx_data[55]`); registers 53.1 to 62.5 ps early at FF, floor 43 ps (under the largest need, open) |  | setup +7.5 ps at SS, hold +22.5 ps at FF; registers 60.9 to 73.0 ps early at FF, floor 43 ps (under the largest need, open) | sign-off slack, own skew schedule check |
| core_clk insertion and skew | at most 600 ps and 100 ps through the hierarchy; 300 ps inside a partition | 280.4 ps | 541.9 ps, skew 54.7 ps | 288.4 ps | 568.7 ps, skew 66.2 ps | own clock tree check |
| clock-pin slew | at most 60 ps |  | 53.9 ps |  | 56.2 ps | own clock tree check |
| scheduled offsets and shift lag | within 150 ps and over their floors; lag within its tolerance |  | pass, 141 items |  | pass, 141 items | own skew schedule check |
| outline | 12,210 um2 and 226,940 um2 at most (release 1.0.1's; the 1.125 GHz grade adds no area) | 12,207 um2 | 226,936 um2, 1:1.50 | 12,207 um2 | 226,936 um2, 1:1.50 | sign-off size and goals |
| cells | estimates | 26,880 logic; 32,913 placed | 49,177 placed | 26,909 logic; 34,182 placed | 51,555 placed | sign-off size |
| utilization at floorplan | 58% square, 52% at about 1:1.5 | 58.0% | 51.9% | 58.0% | 51.9% | own layout check |
| hold-buffer area | under 10% | 3.10% | 2.49% | 4.29% | 2.49% | own layout check |
| SLVT share | at most 25% of cells | 4.37% | 6.47% | 3.76% | 8.98% | own layout check |
| power at TT |  | 4.69 mW | 107.2 mW | no figure (open) | 72.6 mW without the partitions (open) | sign-off power |
| static drop | 1% partition, 2% top | 0.81% | 1.42% | no figure (open) | 1.82% without the partitions | sign-off ir |
| DRC | no judged marker | pass | pass | pass | pass | sign-off drc |
| mutants (bench alone) | 26 of 30, 14 of 20 | 28 of 30 (27), 19 of 20 | 29 of 30 (28), 18 of 20 | 28 of 30 (27), 19 of 20 | 28 of 30 (27), 18 of 20 | sign-off mutants |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.1%, 98.8% | 99.6%, 99.6% | 99.1%, 98.8% | sign-off coverage |
| scan and reset | full shift; no unknown after reset | 4 chains of 3,665 flops | 36 chains; reset passes | 4 chains of 3,665 flops | 36 chains; reset passes | own scan shift and reset checks |

The partitions' inputs are those of release 1.1, and their figures are
release 1.1's. Both tops were laid out anew from the mended RTL. The
1.0625 GHz top keeps its standing, open only on the port-buffer `tool:`
row, with setup at SS +6.2 ps (+15.3 ps in release 1.1) on a path from the
receive queue into partition 3 and hold at FF +15.0 ps (+16.1 ps).

The 1.125 GHz grade closes timing at 888 ps at both levels in sign-off and
in the own checks, on release 1.0.1's outline. Its partition is not signed
off: the workload run on its routed netlist takes 2,003 core cycles for
1,000 writes to reach the devices, so that run, and the power and drop
that sign-off takes from it, stay open, and with them the top's levels
item (see Open). The top's power and drop leave the partitions out, since
the command counts each copy with its own run's power, of which there is
none; scaled from the 1.0625 GHz grade by 941/888 the eight add about
40 mW.

### Release 1.0.1

Release 1.0.1 answers the review of release 1.0 (doc/design_review.rst,
H1 to H9): the top's hold at FF rises to +15.3 ps in functional mode and
+15.7 ps in shift mode (from +10.6 and +0.8 ps) with setup at SS unchanged,
the skew schedule check holds each scheduled group to a floor and measures
the partitions' shift lag, the testbench catches five more mutants, and
the flow's margins are derived from a measured split of its gap to
sign-off (runs/closure.rst, section Release 1.0.1).

Figures in this section come from run `signoff-5e3d243` (slow corner and
functional mode unless a row says otherwise); the sign-off command's
verdicts and figures are in runs/signoff.rst, the own checks' from the
same run. runs/signoff.csv now holds the rows of runs `signoff-4bf61b6` and `signoff-150b11d`. runs/runs.csv has the layout runs, and runs/first_pass.rst,
runs/second_pass.rst and runs/closure.rst the causes and fixes of each pass.

| target | specification | measured | source |
|---|---|---|---|
| transmit throughput | at most 2,000 core cycles per 1,000 writes | 2,000 | sign-off bench check, `test=workload` |
| receive throughput | at most 2,000 core cycles per 1,000 writes | 2,000 (2,001 to 2,002 on two of five other seeds, see Open) | sign-off bench check, `test=workload` |
| partition cells | about 24,000 | 24,561 at first synthesis (ac1b7e1); 32,913 placed at the end, with scan, tree, hold and repair cells | runs/cells.rst, own layout check |
| top own cells | about 18,000 | 26,790 at first synthesis (ac1b7e1); 49,237 placed at the end (2,601 of them hold cells) | runs/cells.rst, own layout check |
| partition outline | 12,210 um2 at most (outline at RTL freeze) | 12,207 um2, 110.538 x 110.430 um; 58.0% utilization at floorplan, 63.0% at the end | sign-off size and goals |
| top outline | 226,940 um2 at most, about 1:1.5 | 226,936 um2, 389.664 x 582.390 um (1:1.50); 51.9% at floorplan | sign-off size and goals, own layout check |
| partition timing, routed | met at every corner and mode | setup +33.9 ps (slow), +194.3 ps (typical), +231.7 ps (fast); hold +16.5, +12.0, +5.0 ps; shift setup over 4.78 ns | sign-off slack |
| top timing, routed | met at every corner and mode | setup +15.3 ps (slow), +98.0 ps (typical), +141.4 ps (fast); hold +36.4, +23.2, +15.3 ps; shift mode: hold +44.0, +28.2, +15.7 ps, setup over 4.74 ns; link receive inputs' hold +15.3 ps at FF | sign-off slack |
| flat timing through the hierarchy | met | func: setup +15.9 ps slow, +143.9 ps fast; hold +17.1 ps slow, +5.6 ps fast; shift: hold +17.1 ps slow, +5.6 ps fast | own flat timing check |
| core_clk insertion through the hierarchy | at most 600 ps | 552.0 ps slow, 423.6 ps typical, 355.8 ps fast; partition alone 280.4 ps of its 300 ps | own clock tree check |
| core_clk skew through the hierarchy | at most 100 ps outside the offsets | 58.8 ps slow, 43.9 ps typical, 35.2 ps fast; partitions' means 8.5 to 13.8 ps before the top's registers (slow) | own clock tree check |
| port clock insertion and skew | at most 350 ps, 80 ps | 253.3 to 253.5 ps, skew 8.9 ps, all eight | own clock tree check |
| scheduled offsets | early, at most 150 ps | SRAMs 48.1 to 111.3 ps early (slow), 29.5 to 69.7 ps (fast); link receive registers 83.5 to 95.6 ps (slow), 48.5 to 60.7 ps (fast); all within 17.8 ps of the schedule (tolerance 30 ps) and over their floors (link receive registers 43 ps at FF); partitions' shift-mode lag 48.2 / 37.0 / 31.6 ps (slow, typical, fast) against 37.4 / 29.2 / 25.0 ps scheduled, within 65 / 19 / 19 ps | doc/skew_schedule.rst, own skew schedule check |
| clock-pin slew | at most 60 ps (SDC) | 53.9 ps (core_clk, slow), scan_clk 53.9 ps in shift mode | own clock tree check |
| static drop | 2% top, 1% partition | top VDD 1.68%, VSS 1.19%; partition 0.81% | sign-off ir |
| DRC | no marker outside the classes that stock blocks break | top: no marker outside those classes (154,705 markers of the stock classes, not judged, broken down by rule and place in runs/drc_breakdown.rst; 461 of 2,301 windows); partition passes (16,186 such markers) | sign-off drc |
| hold-buffer area | under 10% of cell area per level | partition 3.10%, top 2.59% | own layout check |
| SLVT share | at most 25% of cells per level | partition 4.37%, top 6.60% | own layout check |
| M6 crossing of the memory columns | the top grid covers at most 20% of M6 over a column | grid 8.6% and 8.3% (runs/top_grid.rst) | own layout check, build/pob_top/crossing.rpt |
| coverage | 90% of lines and branches at both levels | top 99.1% lines, 98.75% branches; partition 99.6% and 99.6% | sign-off coverage check, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20; partition 28 of 30 and 19 of 20, with the extra bench `miss_count`; under the release bars, which leave it out, top 28 of 30 and 18 of 20, partition 27 of 30 and 19 of 20; two partition survivors proved to change no output (`make mutant-proofs`) | sign-off mutants check |
| scan | four chains a level, full shift | partition 4 x 3,665 flops; all 36 top-level chains shift | own scan shift check |

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the lock, design and bench checks of the 1.125 GHz
grade, the mutant proofs and the four-state reset check (each
also on its bad input), synthesizes the partition,
takes it through placement with its floorplan check (which must also fail on
a bad input), proves the placed netlist equal to the RTL, routes it and
writes its views, shifts its scan chains (and a broken copy, which must
fail), synthesizes the top, and runs `signoff run --early` on both levels.

    make signoff

rebuilds both levels of both grades from a clean checkout to GDS, runs the
sign-off command on each, partition first, and the project's own checks;
`make signoff GRADE=g1125` (or `GRADE=` for the 1.0625 GHz grade) takes one
grade. With the 1.0625 GHz grade it also writes the record of the DRC markers
(runs/drc_breakdown.rst), measures the extraction split and runs each own
check on its bad input. The own checks are: scan shift, mutant proofs,
four-state reset, flat timing through the hierarchy, clock insertion, skew,
offsets and clock-pin slew, the skew schedule with its floors and the
shift lag, utilization, shapes and channels, hold-buffer area, SLVT share
and the boundary cells behind the top's device ports. Each whole run
writes its figures to runs/signoff.csv. It ends with a line counting the
steps that passed and failed; on a clean checkout both grades took 4 hours
5 minutes on 8 threads (run `signoff-dd82706`), and one grade about 2 hours
(runs `signoff-4bf61b6` and `signoff-150b11d`, their layouts built first
in the same checkout).

| target | does |
|---|---|
| `GRADE=g1125` on any target | the 1.125 GHz grade's levels (build/pob_port_g1125, build/pob_top_g1125, checks in build/checks_g1125) |
| `make model` | the two Murphi models of the fence protocol (outside CI, about 8 minutes) |
| `make bench` | the testbench's runs under the sign-off command |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through the final database and GDS, with timing reports at each stage and the partition's views |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, skew schedule) in build/handoff, with a manifest of sizes, checksums, commit and source database |
| `make layout-crossing` | the M6 crossing of the memory columns at the top's global route |
| `make layout-checks`, `make flat-timing`, `make clock-tree-check`, `make skew-schedule`, `make scan-shift`, `make reset-x` | the own checks; each has a `-case` or `-cases` target that must fail |
| `make mutant-proofs` | the proofs that two surviving mutants change no output; `make mutant-proofs-case` must fail |
| `make drc-breakdown RUN=NAME` | the DRC markers of the build's sign-off runs by rule and place, written to runs/drc_breakdown.rst |
| `make extraction-split` | the final layouts timed in the flow on its own and on sign-off's SPEF, beside sign-off's timing |
| `make layout-pictures` | the pictures in runs/ |
| `make sim-bench`, `make sim-tests` | the testbench and the standalone checks in the four-state simulator |

Build results go to `build/`. The tools and their versions, and which tool
runs each step, are listed in tools/README.rst. The project needs the
sign-off command `signoff`, which judges every level against the locked
limits in signoff/; only its verdict SIGNOFF PASS counts as signed off.

## Documents

| document | contents |
|---|---|
| doc/release.rst | the releases by commit, and each release's verdicts, views and open items |
| doc/specification.rst | the plan: units, data flow, memories, clocks, resets, floorplan, budgets, verification, RTL freeze |
| doc/interface.rst | pins, formats, ordering rule, fence protocol, link, registers, resets |
| doc/partition.rst | the partition's microarchitecture |
| doc/top.rst | the top's microarchitecture |
| doc/models.rst | the protocol models |
| doc/design_review.rst | the review table |
| doc/integration.rst | integration notes and the hand-off views |
| doc/skew_schedule.rst | the skew schedule: each clock offset, the paths that it serves and its check on the routed tree |
| runs/register_port_reset.rst | the register port across a core reset: the failing case, the mend and the tops' new layouts |
| runs/grade_1125.rst | the 1.125 GHz grade's timing at 888 ps, by run, with causes and fixes |
| runs/receive_loop.rst | the receive credit loop traced at 888 ps, and the receive figure by seed and build |
| runs/link_output_budget.rst | the link transmit outputs against sign-off's timer, and the flow's budget |

## Open

Rows of signoff/pending are marked (pending). Figures are from runs
`signoff-4bf61b6` and `signoff-150b11d` (release 1.1.1) unless an item
says otherwise.

- No level has been run under the release bars (`signoff run --release`)
  for release 1.1.1, since the two grades' whole runs, one at a time, took
  the time there was. Release 1.1's runs under those bars were made on the
  two partitions only (`pob_port` SIGNOFF PASS with 28 checks,
  `pob_port_g1125` SIGNOFF FAIL on its three pending items), with that
  release's bench and top RTL. The tops' runs, about 75 minutes each, have
  been made for neither release. Under those bars an open item fails, so
  each top will fail at least on its port-buffer row.
- The link receive floor of 43 ps at FF is now under the largest need of
  a receive register on both tops (`make rx-need` on the working build of
  release 1.1.1's layouts: 49.6 ps at `u_link_rx.data[25]` on the 1.125 GHz
  top, 43.2 ps at `u_link_rx.data[148]` on the 1.0625 GHz top; 41.0 and
  42.3 ps on release 1.1's layouts). Every register's offset is over its
  own need and sign-off's receive hold at FF is +22.5 and +17.0 ps, but a
  branch landing between the floor and those needs would pass the skew
  schedule check and miss hold (Dibrugarh-POB skew schedule, section
  Receive floor of the 1.125 GHz grade). The floor was not raised for this
  release, whose runs had been made with it.
- The bench does not reach the register front end's state in which the
  host still holds `csr_req` high after `csr_ack` has risen (coverage:
  `rtl/pob_csr.sv` line 96, the else branch), because the host lowers
  `csr_req` at the first edge that sees the acknowledge. So the case of a
  core reset that arrives after an access is acknowledged and before the
  host lowers its request, which must not perform the access again after
  the reset, is covered by the design's reasoning alone and by no test.
- The 1.125 GHz grade's receive figure on the routed netlists (pending,
  three attempts): the sign-off command runs the workload on the RTL in
  the bench and mutant checks and on the synthesized and routed netlists,
  and each build draws other traffic from the same seed. On the grade's
  partition the routed netlist's run took 2,003 core cycles for 1,000
  writes, where the RTL's builds give 2,000. Every read cycle of the
  receive queue that finds no destination with both a line and a credit
  puts the devices two cycles further behind the link, and over 30 seeds 5
  to 7 runs are over 2,000 at either period with the release 1.0.1 loop,
  the grade's shorter loop, a third line buffer or a read priority by
  queue depth (runs/receive_loop.rst). The shorter loop also took the
  1.0625 GHz top's mutant check to 2,002 on its unmutated run, which is why
  it is the 1.125 GHz grade's alone.
- The 1.125 GHz grade's power and static drop (pending at the partition):
  the sign-off command takes both from the workload run on the routed
  netlist, which fails as above, so it gives no partition figure at
  888 ps. The top's run passes its power and drop checks with 72.6 mW and
  1.82%, but counts each partition copy with its own run's power, of which
  there is none, so both figures leave the eight partitions out (37.5 mW of
  release 1.0.1's 107.5 mW). Scaled from release 1.0.1 by 941/888 the plan
  expects about 1.78% at the top and 0.86% in the partition.
- The 1.125 GHz top is open on the levels item (pending) while its
  partition's run is not PASS.
- The 1.125 GHz top catches 27 of 30 mutants with the bench alone (28 of
  30 at release 1.0.1): `link_tx_hdr_valid` left unmasked by `link_error`
  is caught by the `link_error` run at 941 ps and survives at 888 ps, on
  release 1.0.1's RTL too; the locked bench stays as it is. Its partition
  keeps 27 of 30 and 19 of 20, where a transmit slot held busy from reset
  now survives and another is caught. `make mutant-proofs` proves two
  survivors of the 1.0625 GHz grade; the grade's own survivors have no
  proof.

- The top's port-buffer item (pending, a `tool:` row, at both grades' tops),
  tried again with the command's version 1.6d: the command looks for a buffer at the top's own
  level and reads each partition by its abstract, so it lists the 3,120
  ports that run by wire to a partition pin (3,048 device ports, the 8 port
  resets and the 64 scan ports of the partitions' own chains). Behind each,
  the partition's own boundary cell serves as the port's buffer. The own
  port cells check (`scripts/port_cells.py`, in `make layout-checks`) reads
  every top port bit that meets only a partition pin through the
  partition's routed netlist and stands in: 3,200 bits pass, which are the
  3,120 and the 80 device header outputs 63:54 that the partitions tie to
  zero (the command lists no port that does not switch). It fails on its
  bad input. While this row stands the top is not signed off.
- The flow's extraction and timer differ from sign-off's, and no tried
  extraction setting brought them within 3 ps on the top's gated branches
  (sign-off clocks them -1.5 to +6.0 ps later at SS; cut resistance scaled
  by 1.25 narrowed the spread but moved the partition away). Each flow
  margin is derived from the measured gap beside its setting
  (runs/extraction_split.rst, `make extraction-split`). At 888 ps a top
  register's path into a partition pin read 24.1 ps less in sign-off, for
  which the grade's routed repair aims at 25 ps. The link output budget's
  79 ps is resolved: sign-off times the reference register late on setup,
  and the flow now takes back the 52.9 ps it had added and the reference's
  branch spread (runs/link_output_budget.rst).
- The top's GDS draws the shapes of the standard cells and of the
  partition's vias twice: the cells' layouts are read over their LEF pins,
  and the partition's GDS over cells of the same name. Sign-off merges the
  repeats (its DRC window reports hold 82,118 repeated items on run
  `signoff-4bf61b6`, its list
  none), so no check changes. Reading the partition's GDS without its own
  copies of those cells drops LEF pin shapes that sign-off's LVS may read,
  and was not taken.
- The partition's own tree is as in the first pass (280 ps, eight stages or
  more behind its clock gates); the 600 ps of the specification are split
  300 ps to the partition pins and 300 ps inside, from the trees as built,
  rather than moving the gates higher in their branches. The tree builder
  puts a root and a leaf buffer in front of the partition's clock muxes
  (49 ps at SS); replacing them with one buffer beside each mux took the
  insertion about 27 ps lower in a trial, which was not taken, since it
  would move both grades' partitions again.
- The partition's views for shift mode are mean-arrival files, not timing
  models: the top's scan trunk is balanced against them, and the level's
  sign-off, which takes one view per corner, times shift mode through the
  functional views. Shift timing across the boundary is covered by the
  flat check only.
- A whole sign-off run of a top takes about 75 minutes on 8 cores (run
  `signoff-4bf61b6`); the constraint audit takes about 30 minutes a mode
  on one thread, and DRC most of the rest.
- Both levels are over their planned cell counts (runs/cells.rst).
  `FIFO_DEPTH` stays at 8, the depth nearest the plan.
- The 1.0625 GHz grade's receive figure is 2,000 on the bench's seed in
  every sign-off build, but over 2,000 on some other seeds (above): when
  only one or two destinations hold lines and their credits are out, a read
  slot of the receive queue goes unused.
- Surviving mutants (both draws pass their bars). At the top, a port's
  inbound write-pointer synchronizer cut to one stage and, in the control
  draw, the outbound FIFO's core side staying in ready under a core reset
  only move traffic by a cycle or a few, which the interface leaves free,
  so no test can see them. The inbound FIFO's read side active in the
  cycle in which a core reset arrives (top, control draw) and the window
  map loading its result in every cycle (partition, control draw) should
  change no output, but no proof has finished. The partition's two other
  survivors are proved to change no output (`make mutant-proofs`). The
  miss count's third byte is caught only by the extra bench `miss_count`,
  which a release does not count (Dibrugarh-POB specification, section
  Verification).
- `dev_out_ready` reaches the load of the `dev_out_` registers through one
  gate and a pin buffer, the one exception to registered partition pins
  (Dibrugarh-POB interface, section Partition pins).
- The SRAM macros have a typical timing view only and no layout in the kit,
  so every SRAM timing and power figure is an estimate and the top's GDS
  holds them as empty cells, which sign-off takes as their LEF pins.
- ASAP7 has no antenna rules, so antenna repair has nothing to repair; the
  flow runs the antenna check after routing.
