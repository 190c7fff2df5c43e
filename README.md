# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Layout after global route](runs/route_global_layout.png)

The picture is the database after global route and its repair, run R05b
(`runs/r05_pair_channel.rst`), at commit `78c97af`.

**The block is not signed off.** The frozen RTL has been taken through
placement, scan stitching, the clock tree and global route on its final
floorplan (run R05b: no overflow, setup +79.3 ps and hold -3.0 ps at the
flow's own estimate). Detailed routing is running in the flow's own session;
its first iteration ended with 35,624 violations and 40 GB of memory. No
routed GDS and no full `signoff` run exist yet, so `signoff/pending` has not
been written.

## RTL freeze and outline

The RTL is frozen at commit `b4be5b7`, whose last change was the weak-pixel
rule of the lane cost. Later RTL changes need a reason from a report, a
review finding or a failing test. Synthesis of the frozen RTL gives 93,466
cells and 12,412 um2 of standard cells, with 27,004 um2 of macros. At 52%
starting utilization and 1.6:1 these size the outline (`doc/floorplan.rst`,
section Outline):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 348.300 | 217.620 | 75,797 |
| die | 352.620 | 221.940 | 78,261 |

## Targets

Figures come from commit `78c97af` and the runs named. Flow figures are the
flow's own, with placement or global-route parasitics, not sign-off's.

| target | limit | measured | from |
|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | bench `workload` |
| setup, `func`, slow corner | met | +79.3 ps after repair at global route | R05b |
| hold, fast corner | met | -3.0 ps after repair at global route | R05b |
| setup and hold, `shift` | met | not timed yet | |
| SLVT share of cells | at most 28% | 4.8% (5,154 of 107,311) | R05b |
| starting utilization | 52% | 52.00% | P04 |
| static IR drop per rail | at most 3% | not run (needs the routed database) | |
| idle standard-cell power | at most 15% of full load | 6.8% (2.69 of 39.6 mW), an estimate from global-route parasitics at the typical corner | `make idle-power` on a global-route netlist, development run |
| pre-route RC against OpenRCX, M2-M7 | within 5% | not run on the routed block | |
| 1,000 worst endpoints after global route | 95% within 40 ps | not run against sign-off | |
| stage slack less margin against signed-off WNS | within 25 ps | not run against sign-off | |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,466 | P04 |

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size). The idle-power figure rests on
global-route parasitics and on typical-only RAM views, so it is an estimate.

## What is closed and what is open

Closed: the specification and interface, the design review with a test or
run for every finding (R1 to R27), the bit-exact model and its cases, the
full RTL (32 lanes), the testbench with all twelve runs passing, coverage
(100% of lines and branches) and mutants at the sign-off bars (27 of 30, 16
of 20, the survivors each shown invisible at the ports in
`doc/verification.rst`), the four-state reset check, the constraints of both modes, the
technology set-up, and the flow through global route on the final
floorplan. On the global-route database `signoff` passes size, gatesim,
equiv and rtl (on the 10 um-channel variant, R05a), and placement, macros,
structure and crossings (R05b).

Open:

- Detailed routing, the GDS and the full `signoff` run with its pending list.
  The router needs about 40 GB on eight threads, so nothing else of size can
  run beside it on this 48 GB machine.
- The project's own checks have run only on earlier databases: scan shift
  (passed on the stitched, clock-tree and global-route netlists), idle power
  (as above), SLVT share (passed). Port-clock insertion read 620 ps at the
  `mv` registers against a bar of 588 ps on a stand-in with estimated
  parasitics, and the stage-margin check fails on the placement stage,
  whose log line counts the `scan_en` paths that sign-off holds constant.
  The RC check, tried on a small example, found the platform's resistance
  table up to 60% above OpenRCX on M2, so it is expected to fail.
- Placement leaves `scan_en` on a chain of about 46 `BUFx16f` buffers built
  for slew (run R05).
- The clock tree has 215 ps of skew at the slow corner, mostly delay chains
  that balance ungated against gated branches; scan chains ordered by clock
  gate halved the hold repair (run C04).
- Clearing the enable in the exact cycle in which a frame begins (R18) is
  specified but not covered by a committed run.

The design is one flat level, so there is no flat-timing check across a
hierarchy.

## Using the repository

Tools needed: OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with
numpy and pytest, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset check, `signoff` bench, coverage and mutants, the flow through placement with the floorplan check, and `signoff --early` on the placed database (32 minutes from a clean checkout on seven cores) |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, each stage redone only when its inputs' content changes |
| `make stitch cts route detail final` | scan stitching, clock tree, global route with repair, detailed route with fill, and the final views with the GDS |
| `make signoff` | the whole flow to GDS, a full `signoff run` into `build/signoff/full`, then the project's own checks |
| `make scan-shift idle-power physical-checks` | the project's own checks on the final views (`doc/checks.rst`) |
| `make gate-level-selftest physical-checks-selftest` | each own check on bad inputs, which it must fail |
| `make cases` | regenerates the bench cases from the model |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The specification, interface, microarchitecture, floorplan, back end,
verification, testbench, model and checks are in `doc/`, and the design
review in `doc/design_review.rst`. Runs and their records are in `runs/`,
with their table in `runs/runs.rst`.
