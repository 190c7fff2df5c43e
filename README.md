# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F02: the ECO's database (run E03,
`runs/e03_eco.rst`), routed and filled. The flow files that made it are
those of commit `432e4a0`.

**The block is not signed off.** The frozen RTL has been taken through the
whole flow to GDS on its final floorplan, with this design's wire RC, chain
15's ports on `cfg_clk`, far registers buffered at the clock tree, a 20 ps
hold margin at global route and an ECO on the routed database that routes
every net again (run F01, `runs/f01_reflow.rst`). The full `signoff run` on
its final views (run S04, `runs/s04_signoff.rst`, at commit `6abc78c`, with
the flow files of `25b40dd`) ended:

    SIGNOFF FAIL galley_me (not signed off): 25 passed; failed: crossings, constrained; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

One miss stands in `signoff/pending`: setup at the slow corner in `func`,
-54.4 ps on two clock gate enables from `luma_a_valid` (2 of 43,436
endpoints). Both paths pass one delay cell that the ECO put halfway along
the port net, which its repair timed without the wire that it drives. Hold
is met at every corner (+2.5 ps at FF), as are slew, capacitance, clock
slew (56.2 ps), the static drop (VDD 2.488%), DRC, LVS and the routing
check. The two failures are stale entries that the new SDC left behind: a
`[[crossing]]` entry for `scan_out[15]`, removed in `1dcf87c`, and the
pending row for the `scan_in[15]` crossing, which nothing fails under any
more and which is removed. The figures of the table below come from S04
where it names S04.

The ECO now moves each new delay cell to the centre of its loads before
legalisation, so that the net that it drives is as short as its repair
timed it (commit `432e4a0`, `doc/backend.rst`). That ECO (run E03) on
R08's routed database routed with no violations, and the final stage's own
extraction reads its final views (F02) at setup +6.1 ps at the slow corner
and hold +3.0 ps at the fast one, against -50.5 and +4.2 ps for F01. The
sign-off run on F02 (S05) has not landed.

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

The sign-off figures come from run S04 on the final views of F01 (flow files
of `25b40dd`). The own checks' figures come from the final views that each
row names: SLVT share, outline, four-state and scan shift were run on F01's
views; port clocks, idle power, the RC table, endpoints and stage margins
were last run on the views of S02 (flow files of `d325fa3`), in its
`make signoff` (`doc/checks.rst`).

| target | limit | measured | from |
|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | -54.4 ps at SS in `func` on 2 clock gate enables; +182.8 ps at TT, +295.7 ps at FF; `shift` +520.4 ps | S04 `slack` |
| hold, every corner | met | met, +2.5 ps at FF, +13.2 ps at TT, +19.1 ps at SS | S04 `slack` |
| slew | Liberty's 320 ps | met, worst 314 ps | S04 `electrical` |
| static IR drop per rail | at most 3% | met, VDD 2.488% (17.4 mV), VSS 2.392% | S04 `ir` |
| DRC, LVS, routing | clean | clean | S04 `drc`, `lvs`, `routing` |
| clock slew | 60 ps | met, 56.2 ps | S04 `clocks` |
| `func` crossings bounded | every crossing | met; the pending row for `scan_in[15]` matches nothing | S04 `constrained` |
| full-load power | recorded | 161.06 mW, RAMs included (estimate) | S04 `power` |
| SLVT share of cells | at most 28% | 4.36% (5,161 of 118,356), F01 | `make physical-check-vt` |
| starting utilization | 52% | 52.00%, F01 | `make physical-check-outline` |
| clock skew at port registers | within the setup uncertainty | worst 35.5 ps (`tvec`, bar 37); `core_clk` registers 485 to 629 ps at SS; S02's views | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | 6.76% (2.644 of 39.135 mW at TT, with the final netlist and its extraction; estimate, as the RAMs' views are typical only); S02's views | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | fails with the platform's table of `d325fa3`: R +55% on M2, C -14% to -49% on every layer; HEAD's flow takes this design's values | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | 89.9% (median 17.7 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | fails: global route 74.3 ps against 77.2 (within), clock tree 43.8 ps (33.4 off), placement -2,341 ps (its log of `d325fa3` counts the `scan_en` paths; HEAD's placement leaves them out) | `make physical-check-stages` |
| scan shift through every chain | every chain | 16 chains, 19,422 flops, pass, F01 | `make scan-shift` |
| control outputs known after reset, four-state | every output | all seven, pass, F01 | `make fourstate` |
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
modes, and the flow to GDS with an ECO on the routed database. In S04
`signoff` passes lock, size, design, structure, bench, coverage, equiv,
gatesim, mutants, lvs, drc, rtl, power, grid, electrical, parasitics,
placement, corners, macros, exceptions, clocks, sdc, ir, routing and goals.
Its failures of `crossings` and `constrained` are stale entries (a crossing
entry and a pending row that the new SDC made unnecessary), both removed.
S04 wrote `runs/signoff.csv` with `--record`, which the next run compares
against.

Open:

- Setup misses by 54.4 ps at the slow corner on two clock gate enables
  from `luma_a_valid` (S03, S04). The ECO's repair times the nets that it
  makes without wire and keeps the extracted wire of the net that it
  splits. It left the delay cell `hold36376` 60 um from its load, where the
  cell drove 13.3 fF that the repair had seen as 2.2 fF, and read the path
  at +108 ps. The ECO now moves each new delay cell to the centre of its
  loads, so that its own net is short; a test session of that ECO, judged
  by global-route estimates on every net, read the enable at +291 ps where
  the old placement read -56 ps. That ECO (E03) routed with no
  violations, and its final views (F02) read setup +6.1 ps and hold +3.0
  ps by the final stage's extraction; their sign-off run (S05) has not
  landed.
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
- Port clocks, idle power, the RC table, endpoint correlation and stage
  margins have not been run on F01's final views: the ECO's router, which
  needs 43 GB, ran beside the end of S04.
- Own checks that fail on S02's views: the RC table (the platform's values,
  which HEAD's flow replaces with this design's), endpoint correlation
  after global route (89.9% within 40 ps against 95%) and the stage margins
  (the clock tree's estimate reads 33.4 ps below the signed-off WNS, and
  placement's log of `d325fa3` counts the `scan_en` paths, which HEAD's
  placement leaves out).
- Placement leaves `scan_en` on a chain of about 46 `BUFx16f` buffers built
  for slew (about 3 ns), which the shift mode at 100 MHz meets; it is not a
  tree.
- The clock tree has 145.6 ps of skew at the slow corner (S04), mostly
  delay chains that balance ungated against gated branches; chains ordered
  by clock gate halved the hold repair (run C04).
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
