# Dibrugarh-POB

Dibrugarh-POB is the CXL peer-to-peer ordering bridge of a server processor.
It relays posted writes between the accelerators of two sockets and holds
every flag write until the peer has confirmed that the data written before it
has been accepted, because the socket link reorders writes. The block has
eight hardened port partitions (`pob_port`, one design placed four times in R0
on the west edge and four times mirrored on the east) and a top (`pob_top`)
with the transmit and receive queues in ten SRAMs, the 256-bit socket link,
the fence unit and the register port. It is implemented in ASAP7 at
1.0625 GHz (941 ps).

<img src="runs/pob_top_placement.png" alt="pob_top placement: standard-cell density of the top and of the eight partitions, with the two SRAM columns, wires left out" width="520">

The picture shades the density of the standard cells of the top and of each
partition, drawn from the routed DEFs of run `signoff-fd9f714`. The routed
layouts are in runs/pob_top_routed.png and runs/pob_port_routed.png.

## Status

Both levels are taken from RTL to GDS: scan chains stitched, clock trees
built, routed, repaired on the routed database, filled and extracted, with
the partition's abstract and per-corner timing views written from its routed
layout and the top built on them. The RTL is frozen at commit ab2d206.
`make signoff`, run end to end on a clean checkout of commit fd9f714 (run
`signoff-fd9f714`), rebuilt both levels and ran the sign-off command's whole
run on each and every own check. The partition passes (SIGNOFF PASS, 26
checks). The top's run ends SIGNOFF OPEN: 27 checks pass, among them slack
at every corner and mode, drop, DRC, LVS, routing, clocks, gate-level
simulation and the constraint audits, and the only item open is the
port-buffer item, a `tool:` row that the command cannot judge through the
partitions' abstracts and that the own port cells check stands in for.
Nothing at the top is signed off while that row stands. The own checks
pass but for flat hold in shift mode (see Open).

This pass (runs/closure.rst) gave the top planned clock trunks to the
partitions, link pins over the spine with the receive registers on an early
branch beside them, a grid over the memory columns that feeds every SRAM
from both rails, memories streamed as empty cells, a hold repair that no
longer pads ends which already meet hold, and link references chosen on
estimated wires.

Figures come from run `signoff-fd9f714` (the layouts of that run, slow
corner and functional mode unless a row says otherwise); the sign-off
command's verdicts and figures are in runs/signoff.rst and runs/signoff.csv,
the own checks' from the same run. runs/runs.csv has every layout run, and
runs/first_pass.rst, runs/second_pass.rst and runs/closure.rst the causes and
fixes of each pass.

| target | specification | measured | source |
|---|---|---|---|
| transmit throughput | at most 2,000 core cycles per 1,000 writes | 2,000 | sign-off bench check, `test=workload` |
| receive throughput | at most 2,000 core cycles per 1,000 writes | 2,000 (2,001 to 2,002 on two of five other seeds, see Open) | sign-off bench check, `test=workload` |
| partition cells | about 24,000 | 24,561 at first synthesis (ac1b7e1); 32,926 placed at the end, with scan, tree, hold and repair cells | runs/cells.rst, own layout check |
| top own cells | about 18,000 | 26,790 at first synthesis (ac1b7e1); 47,952 placed at the end (817 of them hold buffers) | runs/cells.rst, own layout check |
| partition utilization, square | 58% | 58.0% at floorplan, 63.0% at the end; die 110.538 x 110.430 um | sign-off size |
| top utilization, shape | 52%, about 1:1.5 | 51.9% at floorplan; die 389.664 x 582.390 um (1:1.50) | sign-off size, own layout check |
| partition timing, routed | met at every corner and mode | sign-off: setup +36.7 ps (slow), hold +4.9 ps (fast); flow: setup +29.7 ps, hold +16.1 ps | sign-off slack |
| top timing, routed | met at every corner and mode | sign-off: setup +4.7 ps (slow), +89.3 ps typical, +130.1 ps fast; hold +1.0 ps (fast), +19.1 ps (slow); flow: setup +8.1 ps, hold +19.4 ps | sign-off slack |
| flat timing through the hierarchy | met | func: setup +14.3 ps slow, hold +2.6 ps fast; shift: hold -17.3 ps slow, -25.8 ps fast (see Open) | own flat timing check |
| core_clk insertion through the hierarchy | at most 600 ps | 559.7 ps slow, 432.3 ps typical, 365.7 ps fast; partition alone 280.7 ps of its 300 ps | own clock tree check |
| core_clk skew through the hierarchy | at most 100 ps outside the offsets | 48.8 ps slow, 38.4 ps typical, 39.7 ps fast; partitions' means 14 to 18 ps before the top's registers | own clock tree check |
| port clock insertion | at most 350 ps | 253.2 to 253.4 ps, all eight | own clock tree check |
| scheduled offsets | early, at most 150 ps | SRAMs 33 to 126 ps early (slow), 16 to 80 ps (fast); link receive registers 102 to 114 ps (slow), 61 to 73 ps (fast); all within 30 ps of the schedule | doc/skew_schedule.rst, own skew schedule check |
| clock-pin slew | at most 60 ps (SDC) | top 56.2 ps (core_clk, slow), scan_clk 59.4 ps in shift mode; partition met | own clock tree check |
| static drop | 2% top, 1% partition | top VDD 1.55%, VSS 1.29%; partition 0.81% | sign-off ir |
| DRC | no marker outside the classes that stock blocks break | top: no marker outside those classes (153,448 markers of the stock classes, not judged); partition passes | sign-off drc |
| hold-buffer area | under 10% of cell area per level | partition 3.11%, top 1.02% | own layout check |
| SLVT share | at most 25% of cells per level | partition 4.36%, top 8.64% | own layout check |
| M6 crossing of the memory columns | the top grid covers at most 20% of M6 over a column | grid 8.6% and 8.3% (runs/top_grid.rst) | own layout check, build/pob_top/crossing.rpt |
| coverage | 90% of lines and branches at both levels | top 99.1% lines, 98.75% branches; partition 99.6% and 99.6% | sign-off coverage check, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; partition 27 of 30 and 19 of 20 | sign-off mutants check |
| scan | four chains a level, full shift | partition 4 x 3,665 flops; all 36 top-level chains shift | own scan shift check |

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the four-state reset check, synthesizes the partition,
takes it through placement with its floorplan check (which must also fail on
a bad input), proves the placed netlist equal to the RTL, routes it and
writes its views, shifts its scan chains (and a broken copy, which must
fail), synthesizes the top, and runs `signoff run --early` on both levels.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the sign-off command
on each, partition first, and then the project's own checks with their bad
inputs: scan shift, four-state reset, flat timing through the hierarchy,
clock insertion, skew, offsets and clock-pin slew, the skew schedule,
utilization, shapes and channels, hold-buffer area, SLVT share and the
boundary cells behind the top's device ports. Each whole run writes its figures to runs/signoff.csv.
It ends with a line counting the steps that passed and failed; on a clean
checkout it took about 2 hours on 8 threads (run `signoff-fd9f714`).

| target | does |
|---|---|
| `make model` | the two Murphi models of the fence protocol (outside CI, about 8 minutes) |
| `make bench` | the testbench's runs under the sign-off command |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through the final database and GDS, with timing reports at each stage and the partition's views |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, skew schedule) in build/handoff, with a manifest of sizes, checksums, commit and source database |
| `make layout-crossing` | the M6 crossing of the memory columns at the top's global route |
| `make layout-checks`, `make flat-timing`, `make clock-tree-check`, `make skew-schedule`, `make scan-shift`, `make reset-x` | the own checks; each has a `-case` or `-cases` target that must fail |
| `make layout-pictures` | the pictures in runs/ |
| `make sim-bench`, `make sim-tests` | the testbench and the standalone checks in the four-state simulator |

Build results go to `build/`. The tools and their versions, and which tool
runs each step, are listed in tools/README.rst. The project needs the
sign-off command `signoff`, which judges every level against the locked
limits in signoff/; only its verdict SIGNOFF PASS counts as signed off.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: units, data flow, memories, clocks, resets, floorplan, budgets, verification, RTL freeze |
| doc/interface.rst | pins, formats, ordering rule, fence protocol, link, registers, resets |
| doc/partition.rst | the partition's microarchitecture |
| doc/top.rst | the top's microarchitecture |
| doc/models.rst | the protocol models |
| doc/design_review.rst | the review table |
| doc/integration.rst | integration notes and the hand-off views |
| doc/skew_schedule.rst | the skew schedule: each clock offset, the paths that it serves and its check on the routed tree |

## Open

Rows of signoff/pending are marked (pending); rows whose key starts with
`own:` are the own checks'. Figures are from run `signoff-fd9f714`.

- The top's port-buffer item (pending, a `tool:` row): the command looks
  for a buffer at the top's own level and reads each partition by its
  abstract, so it lists the 3,120 ports that run by wire to a partition pin
  (3,048 device ports, the 8 port resets and the 64 scan ports of the
  partitions' own chains). Behind each, the partition's own boundary cell
  serves as the port's buffer. The own port cells check
  (`scripts/port_cells.py`, in `make layout-checks`) reads every top port bit
  that meets only a partition pin through the partition's routed netlist and
  stands in: 3,200 bits pass, which are the 3,120 and the 80 device header
  outputs 63:54 that the partitions tie to zero (the command lists no port
  that does not switch). It fails on its bad input.
- Flat timing in shift mode (pending, own): hold misses by 17.3 ps (slow) and
  25.8 ps (fast) at 12 and 44 ends, all on the top's scan inputs into the
  first flop of a partition's chain. That flop sits behind a clock gate late
  in the partition's tree, 30 ps after the top's mean at FF, and the
  partition's timing view gives the top a hold figure at its scan_in pins
  that the flat check does not reproduce, so the level's sign-off passes
  these paths. Functional mode passes flat at both corners.
- The top closes with thin margins at sign-off: setup +4.7 ps at the slow
  corner and hold +1.0 ps at the fast corner. Hold repair runs with a margin
  just under zero, because at zero the router pads every end that meets
  hold narrowly (thousands of buffers that sign-off does not need); the
  flow's final report and sign-off agree within 3.4 ps (runs/closure.rst).
- The partition's own tree is as in the first pass (281 ps, eight stages or
  more behind its clock gates); the 600 ps of the specification are now
  split 300 ps to the partition pins and 300 ps inside, from the trees as
  built, rather than moving the gates higher in their branches.
- The partition's views for shift mode are mean-arrival files, not timing
  models: the top's scan trunk is balanced against them, and the level's
  sign-off, which takes one view per corner, times shift mode through the
  functional views.
- A whole sign-off run of the top takes about 66 minutes on 8 cores; the
  constraint audit takes about 30 minutes a mode on one thread, and DRC most
  of the rest.
- Both levels are over their planned cell counts (runs/cells.rst).
  `FIFO_DEPTH` stays at 8, the depth nearest the plan.
- The receive figure is 2,000 on the bench's seed, but 2,001 and 2,002 on
  two of five other seeds: when only one or two destinations hold lines,
  their devices take less than the link rate and an SRAM read slot goes
  unused. A depth of 10 closes it on those seeds, but the sizing rule sets
  the depth.
- Surviving mutants: at the top a byte of MISS_COUNT that only 65,536 misses
  reach, the test-mode bypass of a reset synchronizer, a synchronizer's reset
  value, two FIFO reset states and the fence unit's count clear; in the
  partition's own draw a fence-state code that no state takes, a credit count
  one cycle late with the same credit pulses, and the same MISS_COUNT byte.
  Both draws pass their bars.
- `dev_out_ready` reaches the load of the `dev_out_` registers through one
  gate and a pin buffer, the one exception to registered partition pins
  (Dibrugarh-POB interface, section Partition pins).
- The SRAM macros have a typical timing view only and no layout in the kit,
  so every SRAM timing and power figure is an estimate and the top's GDS
  holds them as empty cells, which sign-off takes as their LEF pins.
- ASAP7 has no antenna rules, so antenna repair has nothing to repair; the
  flow runs the antenna check after routing.
