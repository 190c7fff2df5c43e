# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database, routed and filled, of run R06
(`runs/r06_detailed_route.rst`). The flow files that made it are those of
commit `78c97af`.

**The block is not signed off.** The frozen RTL has been taken through the
whole flow to GDS on its final floorplan: detailed routing converged to no
violation (run R06), and a full `signoff run` was made on the routed
database (run S01, `runs/s01_first_signoff.rst`), which ended:

    SIGNOFF FAIL galley_me (not signed off): 23 passed; failed: ir, slack, clocks, electrical, constrained

Every miss stands in `signoff/pending` with its figure: hold at the fast
corner (-15.5 ps on one scan path, 6 endpoints), slew on up to 34 pins (386
ps against 320), clock slew on 4 pins at the typical corner (79 ps against
60), the static drop on VSS (3.007% against 3%), and the unbounded path from
`scan_in[15]` into chain 15 in `func`. DRC, LVS and the routing check pass.

An ECO stage on the routed database (`make eco`, run E01,
`runs/e01_eco.rst`) reads in its own timing session hold +10.0 ps at the
fast corner and setup +81.6 ps after its repair, puts the far clock
registers on their own buffers, and widens the M8 and M9 straps to their
maximum of 2.0 um, which brought the VSS drop to 2.59% in a hand-run
estimate on the S01 database. Its slew repair left 23 of 42 pins over
320 ps (up to 334 ps, at the fast corner) in the same session, so slew is
not yet repaired. Routed incrementally, the router stopped twice on
untouched nets (DRT-1231). Routing every net again from its guides then
converged to no violation in 2 hours 2 minutes. The final stage now reads
the ECO's database, but its final views and a sign-off run on them have not
been made: nothing of the ECO has been signed off, and the figures below are
still those of S01.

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

Figures come from the flow files of commit `78c97af`, the full sign-off run
S01 on its routed database, and the project's own checks on the same final
views (`doc/checks.rst`).

| target | limit | measured | from |
|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +80.4 ps | S01 `slack` |
| hold, every corner | met | -15.5 ps at FF, -9.3 ps at SS, on `u_mv_output.entry[0][1]/SI` (6 endpoints) | S01 `slack` |
| slew | Liberty's 320 ps | 386 ps at SS on 19 pins, 34 pins at FF | S01 `electrical` |
| static IR drop per rail | at most 3% | VDD within, VSS 3.007% (21 mV) | S01 `ir` |
| DRC, LVS, routing | clean | clean | S01 `drc`, `lvs`, `routing` |
| clock slew | 60 ps | 79.0 ps at TT on 4 of 19,422 pins | S01 `clocks` |
| full-load power | recorded | 159.75 mW, RAMs included (estimate) | S01 `power` |
| SLVT share of cells | at most 28% | 4.8% (5,154 of 107,311) | `make physical-check-vt` |
| starting utilization | 52% | 52.00% | `make physical-check-outline` |
| clock skew at port registers | within the setup uncertainty | worst 35.8 ps (`tvec`, bar 37); `core_clk` registers 484 to 604 ps at SS | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | 6.77% (2.643 of 39.059 mW at TT, with the S01 final netlist and its extraction; estimate, as the RAMs' views are typical only) | `make idle-power` at commit `05d6684` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | fails: R +55% on M2, C -13% to -50% on every layer | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | 90.7% (median 19.9 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | fails: global route 74.3 ps against 80.4 (within), clock tree 43.8 ps (36.6 off), placement's logged figure counts the `scan_en` paths | `make physical-check-stages` |
| scan shift through every chain | every chain | 16 chains, 19,422 flops, pass | `make scan-shift` |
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
modes, and the flow to GDS. In S01 `signoff` passes design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, power, drc, lvs, routing, corners, parasitics,
sdc, exceptions and goals, and its figures are recorded in `runs/signoff.csv`.

Open:

- Hold, slew, clock slew and the VSS drop (`signoff/pending`) wait for the
  final views of the ECO's routed database (run E01) and a sign-off run on
  them (`make signoff`). Incremental routing of the ECO left about 900
  spacing violations on M1 and M2 near the new cells and stopped on
  untouched nets, so the stage routes every net again, which takes two
  hours on top of the detail stage's two. Slew also needs more than `repair_design` gave
  in the ECO: 23 pins stay over 320 ps at the fast corner, the worst ten on
  one 77-load net driven by a `BUFx10`, which the repair, working from
  wire-load estimates, did not see.
- The `scan_in[15]` crossing: chain 15's ports must be timed on `cfg_clk` in
  the functional SDC, which reruns the flow from synthesis. A bound within the
  specification's longest max delay (1.25 ns) cannot be met while the port
  counts from `core_clk` (1,431 ps of arrival).
- The platform's RC table misses OpenRCX by far more than 5%, so every
  estimate before extraction is off. The flow should take per-layer values
  from extraction of this design (`doc/checks.rst`, section RC table).
  That is also the likely reason for the endpoint correlation of 90.7%.
- Placement leaves `scan_en` on a chain of about 46 `BUFx16f` buffers built
  for slew, and its log's WNS counts those paths, which sign-off holds
  constant (run R05).
- The clock tree has 215 ps of skew at the slow corner, mostly delay chains
  that balance ungated against gated branches; chains ordered by clock gate
  halved the hold repair (run C04).
- Detailed routing needs 41 GB and 2 hours 11 minutes on eight threads, so
  nothing else of size can run beside it on a 48 GB machine.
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
| `make stitch cts route detail eco final` | scan stitching, clock tree, global route with repair, detailed route with fill, the ECO, and the final views with the GDS |
| `make eco` | the ECO on the routed database (`doc/backend.rst`), which the final stage reads |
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
