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

<img src="runs/pob_top_routed.png" alt="pob_top after routing" width="260">

## Status

Both levels are taken from RTL to GDS: scan chains stitched, clock trees
built, routed, repaired on the routed database, filled and extracted, with
the partition's abstract and per-corner timing views written from its routed
layout and the top built on them. The RTL is frozen at commit ab2d206. The
partition passes the sign-off command's whole run (SIGNOFF PASS). The
top does not: its whole run fails on timing, the electrical limits and the
routing of the partitions' pins, listed in signoff/pending and below (its
state at this landing is in runs/signoff.rst). Nothing is signed off at the
top.

Layout figures come from run `route-a9bca21` (the flow of commit a9bca21 on
RTL ab2d206, slow corner, functional mode, unless a row says otherwise);
runs/runs.csv has every layout run and runs/first_pass.rst the causes and
fixes of this pass. Sign-off figures come from the whole runs on that layout
(runs/signoff.rst, runs/signoff.csv); own-check figures from the own checks'
make targets on the same files.

| target | specification | measured | source |
|---|---|---|---|
| transmit throughput | at most 2,000 core cycles per 1,000 writes | 2,000 | sign-off bench check, `test=workload` |
| receive throughput | at most 2,000 core cycles per 1,000 writes | 2,000 (2,001 to 2,002 on two of five other seeds, see Open) | sign-off bench check, `test=workload` |
| partition cells | about 24,000 | 24,561 at first synthesis (ac1b7e1); 32,938 placed at the end, with scan, tree, hold and repair cells | runs/cells.rst, own layout check |
| top own cells | about 18,000 | 26,790 at first synthesis (ac1b7e1); 61,390 placed at the end (10,986 of them hold buffers) | runs/cells.rst, own layout check |
| partition utilization, square | 58% | 58.0% at floorplan, 63.0% at the end; die 110.538 x 110.430 um, core 108.378 x 108.270 um | `route-a9bca21` |
| top utilization, shape | 52%, about 1:1.5 | 51.9% at floorplan, 53.3% at the end; die 389.718 x 582.390 um, core 385.398 x 578.070 um (1:1.50) | `route-a9bca21` |
| partition timing, routed | met at every corner and mode | setup +31.0 ps (core_clk), +101.2 ps (port_clk), hold +16.3 ps; sign-off slack passes | `route-a9bca21`, sign-off |
| top timing, routed | met at every corner and mode | flow: core_clk setup -44.8 ps (107 endpoints), hold -18.8 ps; sign-off: setup -55.5 ps, output setup -183.9 ps, hold -360.2 ps (slow) | `route-a9bca21`, sign-off |
| flat timing through the hierarchy | met | func: setup -58.6 ps slow, hold -53.6 ps slow, -45.7 ps fast; shift: hold -501.9 ps slow, -341.7 ps fast | own flat timing check |
| core_clk insertion through the hierarchy | at most 600 ps | 668.4 ps slow, 510.3 ps typical, 427.3 ps fast; partition alone 281.0 ps slow | own clock tree check |
| core_clk skew through the hierarchy | at most 100 ps outside the offsets | 107.6 ps slow, 82.4 ps typical, 75.8 ps fast | own clock tree check |
| port clock insertion | at most 350 ps | 396.9 ps (port0) and 399.2 ps (port4); the other six 293 ps | own clock tree check |
| SRAM clock offsets | early, at most 150 ps | 46 to 80 ps early | build/pob_top/clock_offsets.tsv, own clock tree check |
| clock-pin slew | at most 60 ps (SDC) | partition met; top 103.2 ps at an SRAM clock buffer, 73.6 ps on the long port clock lines | own clock tree check |
| hold-buffer area | under 10% of cell area per level | partition 3.12%, top 9.14% | own layout check |
| SLVT share | at most 25% of cells per level | partition 4.36%, top 6.03% | own layout check |
| M6 crossing of the memory columns | the top grid takes at most 15% of M6 | busiest partition band 36.7% of its M6 tracks (u_port2) | build/pob_top/crossing.rpt |
| coverage | 90% of lines and of branches at both levels | top 99.1% lines, 98.5% branches; partition 99.6% and 99.6% | sign-off coverage check, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; partition's own draw 27 of 30 and 19 of 20 | sign-off mutants check |
| scan | four chains a level, full shift | partition 4 x 3,665 flops; top 2,190, 2,190, 2,190, 2,188; all 36 top-level chains shift | own scan shift check |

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
clock insertion, skew, offsets and clock-pin slew, utilization, shapes and
channels, hold-buffer area and SLVT share. It ends with a line counting the
steps that passed and failed.

| target | does |
|---|---|
| `make model` | the two Murphi models of the fence protocol (outside CI, about 8 minutes) |
| `make bench` | the testbench's runs under the sign-off command |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through the final database and GDS, with timing reports at each stage and the partition's views |
| `make layout-crossing` | the M6 crossing of the memory columns at the top's global route |
| `make layout-checks`, `make flat-timing`, `make clock-tree-check`, `make scan-shift`, `make reset-x` | the own checks; each has a `-case` or `-cases` target that must fail |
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

## Open

Each of these is also a row in signoff/pending where the sign-off command
judges it.

- The top's sign-off timing misses in three classes (slow corner unless
  noted). Hold misses by -360.2 ps (-240.3 ps fast) at 1,458 endpoints, the
  worst at device inputs into the partitions, with the link receive
  registers among them, and output setup by -183.9 ps at 456 device
  outputs. The top has no register of its own on a port clock, so its device budgets are judged
  against the ideal port clock at its pin, while the partitions' port trees
  (about 250 ps, and 180 ps more of clock line to u_port0 and u_port4) lie
  inside their views; the flow leaves these ports to sign-off. Core setup
  -55.5 ps at 258 endpoints, from the partitions' transmit data into the
  transmit SRAM write-data registers.
- The top's electrical check: 14 pins over the 320 ps slew limit, worst
  1.184 ns at the scan input of the core clock mux, because scan_clk runs
  from its south pin to the mux beside core_clk on the north edge with no
  tree; and 3,008 ports meet logic with no buffer, because the device ports
  run straight to the partitions' device pins and the register port's inputs
  to their first gates.
- The top's detailed route leaves 513 violations (448 in the router's check
  of the final layout), shorts and spacing faults
  on M6 at the partitions' core-side pins and pin-access faults at the device
  pins of the east stack. The partition's core-side pins stand on every other
  M6 track along its edge, and the top's router reaches them with little room
  to turn.
- `make signoff` has not been run end to end as one command: its steps (both
  layouts, both whole runs and every own check with its bad inputs) were run
  one by one on the files of run route-a9bca21.
- The top's whole run on this layout had judged 20 checks when this landing
  was made (runs/signoff.rst); routing, DRC, LVS and drop were still
  running, so their rows in signoff/pending rest on the router's own report,
  not on the command. Its clocks check misses by a little: two link transmit
  registers 47.8 ps from the mean against 47.05 ps of port skew, and eight
  link transmit clock pins at 61.5 ps of slew at the typical corner.
  The top's free rows are filled with 3.4 million of the kit's one-site
  fillers, so its final DEF is 390 MB, and each of the command's constraint
  audits on it (one a mode) ran for 35 to 40 minutes on one thread.
- The top's clock tree reaches its latest sink through the hierarchy at
  668 ps once routed, over the 600 ps limit. The
  partition's own tree takes 281 ps against its planned 250 ps share,
  because the clock gates in front of most registers keep every path at eight
  stages or more, and the partitions' core_clk pins hang on the same net as
  the top's clock mux (runs/first_pass.rst). The skew through the hierarchy
  is 107.6 ps, over 100 ps.
- The port clocks of u_port0 and u_port4 run 170 um from their pins and
  arrive 397 and 399 ps deep, over 350 ps; their in-line buffers and the
  memories' own clock buffers are over the 60 ps clock-pin slew limit.
- Flat timing through the hierarchy misses in both modes. In functional mode
  the link outputs and a transmit SRAM write-data register miss setup by up
  to 58.6 ps, and the link receive registers miss hold by up to 53.6 ps,
  against the mean clock arrival of every register in the hierarchy.
  In shift mode the top's scan_clk reaches the partitions through a chain of
  buffers that no tree balances, so the first flop of a partition chain misses
  hold by up to 501.9 ps against its scan_in pin; the partitions' views carry
  no scan_clk arcs, so neither level's sign-off sees it.
- The top's repair on the routed database undid each of its three rounds,
  because each brought new routing faults, so its final layout is its
  detailed route.
- The top's hold buffers take 9.14% of its cell area, under the 10% limit
  but with little room.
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
  holds them as empty cells.
- ASAP7 has no antenna rules, so antenna repair has nothing to repair; the
  flow runs the antenna check after routing.
