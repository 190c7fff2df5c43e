# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F01: the ECO's database (run E02),
routed and filled. The flow files that made it are those of commit
`25b40dd`.

**The block is not signed off.** The frozen RTL has been taken through the
whole flow to GDS on its final floorplan, through an ECO on the routed
database, and a full `signoff run` was made on the result (run S02,
`runs/s02_signoff.rst`), which ended:

    SIGNOFF FAIL galley_me (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack, constrained; not applicable: frozen, antenna, rebuilt, levels, faults

The three failures are pending rows of run S01 that nothing failed under any
more: the ECO brought the VSS drop to 2.564%, the slew within 320 ps and the
clock slew to 57.0 ps, and the rows are removed. Two misses stand in
`signoff/pending`: hold at the fast corner (-2.1 ps on one scan path, on a
register that the ECO put on a clock buffer of its own), and the unbounded
path from `scan_in[15]` into chain 15 in `func`. DRC, LVS and the routing
check pass. The figures of the table below come from that run.

The flow at HEAD differs from that of `d325fa3`, and its results are not
signed off: the functional SDC times chain 15's ports on `cfg_clk` (which
removes the `scan_in[15]` crossing and the sign-off-only SDC), every stage
estimates wires from this design's extraction (`tech/rc_table.tcl`), the
grid draws M8 and M9 at 2.0 um, the clock tree stage gives far registers
their own clock buffers, the repair at global route keeps a 20 ps hold
margin, and the ECO passes the routed database on when its extraction shows
nothing to repair, repairs setup when the extraction misses it, and routes
every signal net again after its repair. Run F01 (`runs/f01_reflow.rst`)
took it from synthesis to the final views: placement at +93.8 ps, global
route without overflow at setup -5.2 ps and hold +8.4 ps by its estimate,
detailed routing (R08) with no violations, the ECO (E02) with 226 new or
resized cells against R08's extraction (setup -28.4 ps, hold -39.7 ps), its
full route with no violations, and the final views and GDS. Only the
timing checks of `signoff` have been run on them (run S03,
`runs/s03_timing.rst`, at `25b40dd`):

| check | S03 |
|---|---|
| setup, `func` | -54.4 ps at SS on 2 endpoints (TNS -97.7 ps); +182.8 ps at TT, +295.7 ps at FF |
| setup, `shift` | met, +520.4 ps at SS |
| hold, both modes | met, +2.5 ps at FF, +13.2 ps at TT, +19.1 ps at SS |
| slew and capacitance | met |

Hold, the miss of S02, is met. The two setup misses run from `luma_a_valid`
into two clock gate enables through one delay cell that the ECO put on the
port net, which the ECO timed without its wire (it repairs with no
parasitics on the nets that it makes). The rest of the command's checks,
the `--record` run and five of the own checks (port clocks, RC table,
endpoints, stage margins, idle power) have not been run on these views. The
SLVT share (4.36%), outline, four-state and scan shift checks pass on them.
`signoff --early` on a placed database of the same flow files (the CI run
at `e4424c8`) passes `constrained`, with the crossing gone.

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

Figures come from the flow files of commit `d325fa3`, the full sign-off run
S02 on the final views of its ECO database, and the project's own checks on
the same final views in the same `make signoff` (`doc/checks.rst`).

| target | limit | measured | from |
|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +77.2 ps | S02 `slack` |
| hold, every corner | met | -2.1 ps at FF on `u_writer_b.write_data[62]/SI` (1 endpoint); +4.6 ps at TT, +15.9 ps at SS | S02 `slack` |
| slew | Liberty's 320 ps | met | S02 `electrical` |
| static IR drop per rail | at most 3% | met, VSS 2.564% (17.9 mV) | S02 `ir` |
| DRC, LVS, routing | clean | clean | S02 `drc`, `lvs`, `routing` |
| clock slew | 60 ps | met, 57.0 ps | S02 `clocks` |
| `func` crossings bounded | every crossing | `scan_in[15]` into chain 15 unbounded | S02 `constrained` |
| full-load power | recorded | 159.82 mW, RAMs included (estimate) | S02 `power` |
| SLVT share of cells | at most 28% | 4.8% (5,157 of 107,938) | `make physical-check-vt` |
| starting utilization | 52% | 52.00% | `make physical-check-outline` |
| clock skew at port registers | within the setup uncertainty | worst 35.5 ps (`tvec`, bar 37); `core_clk` registers 485 to 629 ps at SS | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | 6.76% (2.644 of 39.135 mW at TT, with the final netlist and its extraction; estimate, as the RAMs' views are typical only) | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | fails with the platform's table of `d325fa3`: R +55% on M2, C -14% to -49% on every layer; HEAD's flow takes this design's values | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | 89.9% (median 17.7 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | fails: global route 74.3 ps against 77.2 (within), clock tree 43.8 ps (33.4 off), placement -2,341 ps (its log of `d325fa3` counts the `scan_en` paths; HEAD's placement leaves them out) | `make physical-check-stages` |
| scan shift through every chain | every chain | 16 chains, 19,422 flops, pass | `make scan-shift` |
| control outputs known after reset, four-state | every output | all seven, pass | `make fourstate` |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,466 | P04 |

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size). Power figures rest on the RAMs'
typical-only views and are estimates.

## What is closed and what is open

Closed: the specification and interface, the design review with a test or
run for every finding (R1 to R27), the bit-exact model and its cases, the
full RTL (32 lanes), the testbench with all twelve runs passing, coverage
(100% of lines and branches) and mutants at the sign-off bars (27 of 30, 16
of 20, the survivors each shown invisible at the ports in
`doc/verification.rst`), the four-state reset check, the constraints of both
modes, and the flow to GDS with an ECO on the routed database. In S02
`signoff` passes lock, size, design, structure, bench, coverage, equiv,
crossings, placement, gatesim, mutants, rtl, grid, lvs, parasitics, corners,
power, drc, macros, exceptions, sdc, routing, goals and record, and its
`ir`, `electrical` and `clocks` items all pass (their only failures were
the stale pending rows). Its figures lie within 2% of `runs/signoff.csv`,
which S01 wrote.

Open:

- Setup misses by 54.4 ps at the slow corner on two clock gate enables
  from `luma_a_valid` (S03). The ECO times its repair with no parasitics on
  the nets that it makes or splits (its log warns EST-0027, wire load
  models), so it read +8.7 ps where the final views read -54.4 ps, through
  one delay cell on the port net. S02's hold miss had the same cause on a
  new clock net. Two test sessions that gave the changed nets an estimate
  failed (`runs/s03_timing.rst`), and the fix is still to find. A repair
  needs another ECO round, about three hours with its full route.
- The `scan_in[15]` crossing (S02): fixed in HEAD's functional SDC, which
  times chain 15's ports on `cfg_clk`; the `constrained` check has not been
  run on that flow's final views.
- A full pass of HEAD's flow takes about 8 hours: the repair at global
  route takes about 40 minutes, because it routes again after each delay
  cell, detailed routing 2 hours 26 minutes at a peak of 43.3 GB (R08), and
  the ECO's full route 2 hours 16 minutes (E02). Routing only the ECO's
  changed nets stopped with DRT-1231 on untouched pins twice in E02, after
  1 hour 40 minutes and 2 hours, and was given up.
- The routed database misses hold by up to 39.7 ps and setup by 28.4 ps by
  the ECO's extraction (R08), where global route's estimate read hold +8.4
  ps and setup -5.2 ps: the estimate after global route is too far from the
  extraction to steer the repairs, and the ECO has to make them.
- The ECO of E02 again put one clock leaf on a buffer of its own (its bar is
  58 ps at the slow corner, and the clock slew at typical, which sign-off
  limits, read 56.5 ps), which is how S02's hold miss arose.
- Global route gives clock wires the signal layers' capacitance (0.25 to
  0.35 fF/um on M4 to M6, against 0.197 fF/um extracted on clock nets), so
  its clock figures are pessimistic: it reads the RAM clock buffer
  `clkbuf_ram_5` at 361 ps of input slew (F01), where S02's extraction read
  every RAM clock buffer at 120 ps or less.
- The next full sign-off run must be made with `--record`: the sign-off-only
  SDC is gone, so the exception count drops from 15 to 14 and other figures
  move. S03 ran only `slack` and `electrical`, without it.
- Own checks that fail on S02's views: the RC table (the platform's values,
  which HEAD's flow replaces with this design's), endpoint correlation
  after global route (89.9% within 40 ps against 95%) and the stage margins
  (the clock tree's estimate reads 33.4 ps below the signed-off WNS, and
  placement's log of `d325fa3` counts the `scan_en` paths, which HEAD's
  placement leaves out).
- Placement leaves `scan_en` on a chain of about 46 `BUFx16f` buffers built
  for slew (about 3 ns), which the shift mode at 100 MHz meets; it is not a
  tree.
- The clock tree has 215 ps of skew at the slow corner, mostly delay chains
  that balance ungated against gated branches; chains ordered by clock gate
  halved the hold repair (run C04).
- Detailed routing needs 43 GB (R08), so nothing else of size can run
  beside it on a 48 GB machine.

The design is one flat level, so there is no flat-timing check across a
hierarchy.

## Using the repository

Tools needed: OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with
numpy and pytest, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset check, sequencer unit test, `signoff` bench, coverage and mutants, the flow through placement with the floorplan check, and `signoff --early` on the placed database (31 minutes in the CI run of commit `2bf5e9c`, from a clean checkout) |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, each stage redone only when its inputs' content changes |
| `make stitch cts route detail eco final` | scan stitching, clock tree, global route with repair, detailed route with fill, the ECO, and the final views with the GDS |
| `make eco` | the ECO on the routed database (`doc/backend.rst`), which the final stage reads |
| `make signoff` | the whole flow to GDS, a full `signoff run` into `build/signoff/full`, then the project's own checks |
| `make scan-shift idle-power physical-checks` | the project's own checks on the final views (`doc/checks.rst`) |
| `make sequencer-test` | the sequencer alone, with the enable cleared in the cycle in which a frame begins (review finding R18) |
| `make gate-level-selftest physical-checks-selftest sequencer-test-selftest` | each own check on bad inputs, and the sequencer test on mutated copies of the sequencer, which they must fail |
| `make cases` | regenerates the bench cases from the model |
| `python3 scripts/rc_table.py build/physical_checks/rc_table/layers.tsv RUN > tech/rc_table.tcl` | regenerates the flow's wire RC from the RC table check's fit of a routed database (`doc/backend.rst`, section Wire RC) |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The specification, interface, microarchitecture, floorplan, back end,
verification, testbench, model and checks are in `doc/`, and the design
review in `doc/design_review.rst`. Runs and their records are in `runs/`,
with their table in `runs/runs.rst`.
