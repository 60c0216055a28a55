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

<img src="runs/pob_top_placed.png" alt="pob_top after placement" width="260">

## Status

The RTL, the testbench, the protocol models, the constraints and the flow
through placement are in place at both levels, at full size. Nothing is
routed yet, there is no clock tree, and the design is not signed off. The
layout figures below come from run `place-ab2d206` (commit ab2d206, slow
corner, ideal clocks, scan flops and 5% OCV in); runs/runs.csv has every
layout run and runs/*.rst the records of the runs that decided something.
Bench figures come from the sign-off command's bench check at commit
700f556, which has the same RTL.

| target | specification | measured | run |
|---|---|---|---|
| transmit throughput | at most 2,000 core cycles per 1,000 writes | 2,000 | bench `test=workload` (sign-off bench check) |
| receive throughput | at most 2,000 core cycles per 1,000 writes | 2,000 (2,001 to 2,002 on two of five other seeds, see Open) | bench `test=workload` (sign-off bench check) |
| partition cells | about 24,000 | 24,561 at first synthesis (commit ac1b7e1, `FIFO_DEPTH` 8); 26,896 at ab2d206 with four line slots | runs/cells.rst |
| top own cells | about 18,000 | 26,790 at first synthesis (ac1b7e1); 27,858 at ab2d206 (49% and 55% over, see runs/cells.rst) | runs/cells.rst |
| partition utilization, square | 58% | 58.0% at floorplan with scan, 110.5 x 110.4 um die, 108.4 x 108.3 um core | `place-ab2d206` (runs/runs.csv) |
| top utilization, shape | 52%, about 1:1.5 | 52.0% at floorplan, 389.7 x 582.4 um die, 385.4 x 578.1 um core (1:1.50) | `place-ab2d206` (runs/runs.csv) |
| placed slack, partition | about -47 ps core, -50 ps port or better | core_clk +85.2 ps before repair, +82.9 ps after; port_clk +113.0 ps | `place-ab2d206` (runs/runs.csv) |
| placed slack, top | about -47 ps core, -50 ps port or better | core_clk -73.6 ps before repair, +48.6 ps after; port clocks +111.3 ps; reg_clk +5,751 ps | `place-ab2d206` (runs/runs.csv) |
| SLVT share | at most 25% of cells | partition 1.3%, top 4.0% after placement | `place-ab2d206` (runs/runs.csv) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, and 17 of 20 in control (commit 5fa92ca; CI repeats the check at every landing) | sign-off mutants check |
| constraints before routing | `signoff run --early` passes its checks | SIGNOFF PARTIAL at both levels; the partition's scan-pin bounds match no path until the chains are stitched (listed) | CI |

Open items, with their reasons, stand in signoff/pending and in the list
under Open below.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL, synthesizes the partition, takes it through placement with its
floorplan check (which must also fail on a bad input), proves the placed
netlist equal to the RTL, writes the partition's views, synthesizes the top,
and runs `signoff run --early` on both levels. Other targets:

| target | does |
|---|---|
| `make model` | the two Murphi models of the fence protocol (outside CI, about 8 minutes) |
| `make bench` | the testbench's runs under the sign-off command |
| `make synth` | synthesis of both levels |
| `make layout` | both levels through detailed placement, with timing reports and the partition's views |
| `make floorplan-check` | the floorplan and scan check on both placed levels |
| `make layout-pictures` | the pictures in runs/ |
| `make sim-bench`, `make sim-tests` | the testbench and the standalone checks in the four-state simulator |

Build results go to `build/`. The tools and their versions, and which tool
runs each step, are listed in tools/README.rst. The project needs the
sign-off command `signoff`, which judges every level against the locked
limits in signoff/; only its verdict SIGNOFF PASS counts as signed off.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: units, data flow, memories, clocks, resets, floorplan, budgets, verification |
| doc/interface.rst | pins, formats, ordering rule, fence protocol, link, registers, resets |
| doc/partition.rst | the partition's microarchitecture |
| doc/top.rst | the top's microarchitecture |
| doc/models.rst | the protocol models |
| doc/design_review.rst | the review table |
| doc/integration.rst | integration notes |

## Open

Each of these is also a row in signoff/pending where the sign-off command
judges it.

- Routing, clock trees, GDS, extraction and every check that needs them
  are not done at either level, so a whole sign-off run fails on them. The
  scan chains are not stitched, and the project's own scripts for the scan
  shift, the four-state reset, flat timing, hold-buffer area and the skew
  schedule are not written yet.
- The top misses core_clk by 73.6 ps before the setup repair of detailed
  placement (receive half-lines to the partitions at the north ends of the
  stacks, and a transmit SRAM write-data register), and meets with
  +48.6 ps after it. Which long top path is worst moves between runs
  (runs/port_rate.rst). A register on the transmit request would lose the
  port rate, so these paths are left for the clock-tree stage.
- Global routing of the placed top leaves 6 gcell edges short of free
  tracks, most at the partitions' inner edges; the busiest crossing of a
  memory column takes 52.6% of its band's M6 tracks. Detailed routing has
  not been run.
- Both levels are over their planned cell counts: the partition has
  26,896 cells (+12%), because four transmit line slots are needed for one
  beat per port clock, and the top's own logic 27,858 (+55%), mostly the
  fence unit's 128 counters and 64 token slots and an inverter behind most
  registers, whose only scan-capable flop has an inverted output
  (runs/cells.rst). `FIFO_DEPTH` stays at 8, the depth nearest the plan.
- The receive figure is 2,000 on the bench's seed, but 2,001 and 2,002 on
  two of five other seeds: when only one or two destinations hold lines,
  their devices take less than the link rate and an SRAM read slot goes
  unused. A depth of 10 closes it on those seeds, but the sizing rule sets
  the depth.
- Surviving mutants: a byte of MISS_COUNT that only 65,536 misses reach,
  the test-mode bypass of a reset synchronizer (the functional bench holds
  test_mode low), a synchronizer's reset value, two FIFO reset states and
  the fence unit's count clear. The partition's own configuration, run
  alone, catches 24 of 30 (listed; runs/signoff.rst).
- The partition's placed netlist is proved equal to its RTL in two steps
  (RTL to synthesis, synthesis to placement from reset); a proof from any
  state reports differences in states that no reset reaches, left by the
  timing repair.
- `dev_out_ready` reaches the load of the `dev_out_` registers through one
  gate, the one exception to registered partition pins (Dibrugarh-POB
  interface, section Partition pins).
- The SRAM macros have a typical timing view only, so every SRAM timing
  and power figure is an estimate.
- The bench's twelve runs take about 31 s of the 40 s that the sign-off
  command allows.
