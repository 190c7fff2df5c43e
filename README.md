# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F16 (`runs/f16_closing.rst`),
drawn by `scripts/layout_picture.sh build/flow/final.odb
runs/final_layout.png F16`: the 22 RAMs, the standard cells coloured by
unit, and the pins on the die edge, without routing, fill and taps. Logic
cells that synthesis left without a unit name take the unit of the cells
around them, so the borders between units are approximate.

## Targets

The figures are run F16's (`runs/f16_closing.rst`): one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `b93a8d0`, on the
repaired RTL and functional SDC, with global route's hold repair on the
smallest delay cell and the stage margins derived again. Its sign-off run
S19 ended `SIGNOFF PASS galley_me: 28 passed`, `runs/signoff.csv` is S19's,
and every own check of `doc/checks.rst` passed on the same final views. Run
F15 (sign-off S18) is given beside it. Slack on paths through the RAMs and
every power figure rest on the RAMs' typical-only views and are estimates.

| target | limit | F16 (S19) | F15 (S18) | from |
|---|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +76.1 ps at SS, +223.9 at TT, +306.5 at FF; `shift` +448.2 at SS | met, +41.9 ps at SS, +217.9 at TT, +303.7 at FF; `shift` +456.7 at SS | `slack` |
| hold, every corner | met | met, +7.9 ps at FF, +24.7 at TT, +32.0 at SS | met, +7.4 ps at FF, +21.3 at TT, +30.6 at SS | `slack` |
| slew | Liberty's 320 ps | met, 280.7 ps at SS | met, 295.5 ps at SS | `electrical` |
| static IR drop per rail | at most 3% | met, 2.388% (16.7 mV) on VSS, 1.73% on VDD, with the supply fed at 16 um bumps on a 50 um grid for each rail over the block (`doc/integration.rst`, section Bumps) | met, 2.388% (16.7 mV) on VSS, 1.73% on VDD, with the supply fed at 16 um bumps on a 50 um grid for each rail over the block (`doc/integration.rst`, section Bumps) | `ir` |
| DRC, LVS, routing | clean | clean | clean | `drc`, `lvs`, `routing` |
| clock slew | 60 ps | met, 47.9 ps; skew 101.0 ps and latency 455.0 ps at SS | met, 45.1 ps; skew 103.3 ps and latency 454.4 ps at SS | `clocks` |
| skew at port registers | 62.5 ps | met, 28.0 ps at SS | met, 28.9 ps at SS | `clocks` |
| full-load power | recorded | 159.48 mW with RAMs (estimate) | 159.51 mW with RAMs (estimate) | `power` |
| SLVT share of cells | at most 28% | 3.58% (4,184 of 116,868) | 3.58% (4,184 of 116,799) | `make physical-check-vt` |
| starting utilization | 52% | 51.92% | 51.92% | `make physical-check-outline` |
| die area, outline fixed at RTL freeze | at most 78,261 um2 | 78,260 um2 | 78,260 um2 | `design` |
| clock skew at port registers, `mv` launch insertion | skew within 37 ps, insertion within 588 ps at SS | pass: skew 34.7 ps (`luma_b`, SS), `mv` 507.6 ps | pass: skew 30.8 ps (`luma_b`, SS), `mv` 505.6 ps | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | pass, 6.07% (2.354 of 38.795 mW, estimate) | pass, 6.07% (2.357 of 38.818 mW, estimate) | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | pass: clock wires R +3%, C +1%; M5 C -5%, every other layer within 3% | pass: clock wires R +3%, C +2%; M5 and M7 C -5%, every other layer within 2% | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | pass, 96.1% (median 15.6 ps) | pass, 99.0% (median 15.5 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | pass: placement 57.6, tree 89.0, global route 60.7 ps against +76.1 ps (18.5, 12.9 and 15.4 ps off) | **fail**: placement 37.6, tree 94.0, global route 15.5 ps against +41.9 ps (4.3, 52.1 and 26.4 ps off) | `make physical-check-stages` |
| scan shift through every chain | every chain | pass, 16 chains, 19,423 flops | pass, 16 chains, 19,423 flops | `make scan-shift` |
| control outputs known after reset, four-state | every output | pass, all seven | pass, all seven | `make fourstate` |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,029 | 93,029 | `size` |
| `make signoff` from a clean checkout | within 5 hours | met, 4 h 37 min 59 s in one invocation at one commit, with the GDS after 2 h 43 min and no ECO routing | not met as one invocation: the first stopped after 5 h 08 min in the ECO's routing, the second took 2 h 50 min from the ECO on, with sign-off 70 min and own checks 33 min; ended with the stage margin check failed | `runs/f15_closing.rst`, `runs/f14_closing.rst` |

Names in the last column without `make` are checks of the sign-off command.

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size).

## Status

**The block signs off with every own check passing.** Run F16 gave SIGNOFF
PASS (S19, 28 passed), and on its final views all ten own checks of
`doc/checks.rst` and the views check passed. `signoff/pending` is empty.

F15 had failed only the stage margins. Its eleven worst paths each carried
one 107 to 118 ps `HB4xp67` of global route's hold repair, the one delay
cell that the repair picks, and its placement and tree figures less the
old margins (90 and 10 ps) lay 56 ps apart. Commit `b93a8d0` lets global
route repair hold with `HB1xp67` alone (21 ps at fast for 40 ps at slow)
and derives the margins again from runs F06 to F15: placement 70, tree 15
and global route 0 ps (`doc/backend.rst`, section Stage margins). Setup
rose from +41.9 ps (F15) to +76.1 ps at SS, and hold at FF from +7.4 to
+7.9 ps. The commits after `b93a8d0` change documents, run records and
tests (the four-state check's frame testbench, two lines of the testbench
models), none of which the layout reads.

The integration notes (`doc/integration.rst`) take their figures from F16
and S19, written by `scripts/integration_figures.py` on F16's build (the
`make integration-figures` script).

## Releases

Release 1.1 is the flow of commit `6d673b3` with F13's final views. Its runs
and verdicts (`runs/f13_closing.rst`):

| run | what | verdict |
|---|---|---|
| F13 | `make signoff SIGNOFF_FLAGS=--record`, clean clone of `6d673b3`, one invocation | final views, GDS and hand-off views built in 3 h 30 min 29 s |
| S14 | `signoff run --record` inside F13's `make signoff` | `SIGNOFF PASS galley_me: 28 passed`, `runs/signoff.csv` written |
| own checks | `make own-checks` inside F13's `make signoff` | all ten pass |
| S15 | `signoff run signoff/galley_me.toml --release`, a run of its own on the same views | `SIGNOFF PASS galley_me: 29 passed`, record 22 of 22 |

Release 1.0 was the flow of commit `ed2f2b2`, unchanged at `817c8b8`, with
F12's final views: S12 (`--record`) and the release run S13 both ended
SIGNOFF PASS, and every own check passed (`runs/f12_closing.rst`). Release
1.1 adds the data inputs' hold margin at the tree and global route.

Both releases carry the four defects that commits `9a319d6` and `1b22dc1`
repair: a register access caught by a core reset can be acknowledged with
zero and lose its write, STATUS can miss a frame whose last result is
queued as an enable clear lands, the recursion assertion can fire after a
clear or a short core reset, and their hand-off `galley_me_func.sdc` leaves
`scan_en` free in a session without `SIGNOFF_MODE`. F14, F15 and F16,
which repair them, are not released. F16, which passes every own check, has
no release run yet.

## Hand-off

Every generated item is built from the committed files by the make target
named; none is committed. `make signoff` builds them all.

| item | where | built by |
|---|---|---|
| flow scripts | `flow/`, `Makefile`, `flow/backend.mk`, `flow/views.mk` | (committed) |
| technology set-up | `tech/setup.tcl`, written to `build/kit/` | `make kit` |
| cell lists (don't-use, clock, hold, Vt) | `build/views/kit/*.txt` | `make views` |
| RC table and its correlation record | `tech/rc_table.tcl`; `doc/backend.rst`, section Wire RC; `runs/d01_endpoint_correlation.rst` | `make physical-check-rc`, `make physical-check-endpoints` |
| stage margins | `flow/place.tcl`, `flow/cts.tcl`, `flow/route.tcl`; `doc/backend.rst`, section Stage margins | `make physical-check-stages` |
| GDS | `build/views/galley_me.gds` | `make views` |
| netlists | `build/views/galley_me.v` (simulation), `build/views/galley_me_lvs.v` (with fill, taps and supply) | `make views` |
| LEF abstract | `build/views/galley_me.lef` | `make views` |
| Liberty timing models (estimates) | `build/views/galley_me_slow.lib`, `build/views/galley_me_fast.lib` | `make views`, checked by `make views-check` |
| SPEF | `build/views/galley_me.spef` | `make views` |
| SDC | `build/views/galley_me_func.sdc`, `build/views/galley_me_shift.sdc` (from `constraints/`) | `make views` |
| integration notes | `doc/integration.rst` | (committed) |

## RTL freeze and outline

The RTL is frozen at commit `b4be5b7`, whose last change was the weak-pixel
rule of the lane cost. Later RTL changes need a reason from a report, a
review finding or a failing test. Commit `9a319d6` is the last such change:
the register port's handshake across a core reset, the frame end counted
at an enable clear and the recursion assertion, for the failing bench tests
`reset_access`, `late_clear` and `restart` (`doc/testbench.rst`). Synthesis of the frozen RTL gives 93,466
cells and 12,412 um2 of standard cells, with 27,004 um2 of macros. At 52%
starting utilization and 1.6:1 these size the outline (`doc/floorplan.rst`,
section Outline):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 348.300 | 217.620 | 75,797 |
| die | 352.620 | 221.940 | 78,261 |

## What is closed and what is open

Closed: the specification and interface, the design review with a test or
run for every finding (R1 to R37, R28 to R37 on the floorplan and the clock
tree), the bit-exact model and its cases, the full RTL (32 lanes), the
testbench with all twelve runs passing (fifteen tests, two runs carrying
several), coverage and mutants at the sign-off bars (1,207 of 1,207 lines and 514 of
514 branches; mutants 26 of 30 and 16 of 20 in control logic, the survivors each shown invisible at the ports in
`doc/verification.rst`), the four-state check (the reset, and one frame
through the datapath that shows an undriven net at `mv_data`), the constraints of
both modes, the flow to GDS with an ECO on the routed database and the
router's check ahead of it, the hand-off views with their check (`make
views`, `make views-check`, which also reads the hand-off functional SDC
as a top would), and CI with its parts side by side (25 min 27 s from a
clean clone of `b0ed08b` with an empty HOME, beside run F16's sign-off).
Sign-off of the repaired design: run F16 gave SIGNOFF PASS (S19), and all
ten own checks and the views check passed on its final views, with the
port registers balanced in the tree (`ea04186`), the RC table fitted on F14
(`247f10a`), and global route's hold repair on `HB1xp67` with the stage
margins derived again (`b93a8d0`). ECO routing on the routed database
routes the nets of a route-check marker in one attempt (`f636a72`, run
F15); F16 had no such marker.

Open:

- Stage margins: F16 passes at 18.5, 12.9 and 15.4 ps off against the bar
  of 25. The placement margin lies midway between drops of 47.7 and 92.9
  ps, which depend on whether the tree's `HB4xp67` delay cells land on the
  worst paths, so a later run can still fall outside the window.
- Global route's estimate reads the clock late (on F15 a register's clock
  38 ps and the input delays' reference 56 ps later than extraction), so
  it repairs hold that extraction does not need; `HB1xp67` keeps the cost
  of that small, but the estimate is not mended.
- ECO routing: the route session stops after the router's first two
  iterations, because from the third on it rips up the nets of about 950
  spacing markers on M1 and M2 that it finds only when it reads the routed
  database back, and then stops with DRT-1231. Their cause is not found.
  The session takes about 43 minutes at 46.9 GB however few nets it
  routes, and a net that two iterations cannot route clean fails the stage
  through the checker after it.
- Hold at FF is +7.9 ps in S19, on a register path, which leaves
  the 4 to 6 ps by which flat timing at a top can read hold worse than the
  block alone. The data inputs reach it by a margin, not by a fix at the
  cause: global route still reads their hold high, because the input
  delays' reference register is chosen with both corners loaded, its clock
  latency estimate is high and the port nets read 18% more wire
  (`runs/d04_hold_drop.rst`), and it repairs them 15 ps further to cover
  that.
- The clock tree still balances the ungated registers with delay chains
  (review finding R30), and the RAM clock taps land 11 to 30 ps before
  their registers' median by the tree's estimate (R33).
- Setup signed off at +69.3 ps on F13, +52.8 ps on F14, +41.9 ps on F15
  and +76.1 ps on F16. On F14 placement and the tree ended 26 and 30 ps
  lower than on F13 with the same flow, and the tree's hold repair
  inserted 13,415 buffers against F13's 6,852 (13,138 on F15 and F16).
- Detailed routing peaks at 46.1 GB of the machine's 47 in F16 (45.7 GB in
  F15), and the router's checker at 36.6 GB, so nothing else may run beside
  them.
- Global route's results do not repeat exactly between runs at the same
  thread count (hold before repair -5.5 ps in F09, -7.6 ps in F10, -7.2 ps
  in F11, -8.9 ps in F12, on the same tree; F13's -10.9 ps and F14's
  -3.4 ps include the inputs' margin). On F15's tree its first hold round
  ended at +9.4 ps in R31 and +5.8 ps in F16 with the same flow.

The design is one flat level, so there is no flat-timing check across a
hierarchy.

## Using the repository

Tools needed: OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with
numpy and pytest, GNU time, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state check with its self-test and sequencer unit test, the `signoff` bench with coverage and mutants, and the flow through placement with the floorplan check and `signoff --early`, the three side by side with their logs in `build/ci` (20 min 44 s from a clean clone on 4 cores, against 28 min 07 s one after another; 27 min 44 s on nine cores, at `4c42939`; 25 min 27 s beside a sign-off run, at `b0ed08b`; 28 min 10 s alone, with an empty HOME, at `91151b7`) |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, each stage redone only when its inputs' content changes |
| `make stitch cts route detail eco final` | scan stitching, clock tree, global route with repair, detailed route with fill, the ECO, and the final views with the GDS |
| `make eco` | the router's check on the routed database, the ECO on it (`doc/backend.rst`) and the check again on the ECO's result, which the final stage reads |
| `make signoff` | the whole flow to GDS and the views, a full `signoff run` into `build/signoff/full` (`SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`), then the project's own checks and the views check |
| `make views` | the hand-off views of the final database in `build/views` (section Hand-off) |
| `make views-check` | the hand-off functional SDC read as a top reads it (`scan_en` must be held), then the timing models against the block's own port timing on the final views |
| `make scan-shift idle-power physical-checks` | the project's own checks on the final views (`doc/checks.rst`) |
| `make sequencer-test` | the sequencer alone, with the enable cleared in the cycle in which a frame begins (review finding R18) |
| `make fourstate-selftest gate-level-selftest physical-checks-selftest sequencer-test-selftest views-check-selftest` | each own check on bad inputs, and the sequencer test on mutated copies of the sequencer, which they must fail |
| `make cases` | regenerates the bench cases from the model |
| `python3 scripts/rc_table.py build/physical_checks/rc_table/layers.tsv RUN > tech/rc_table.tcl` | regenerates the flow's wire RC from the RC table check's fit of a routed database (`doc/backend.rst`, section Wire RC) |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The specification, interface, microarchitecture, floorplan, back end,
integration notes, verification, testbench, model and checks are in `doc/`, and the design
review in `doc/design_review.rst`. Runs and their records are in `runs/`,
with their table in `runs/runs.rst`.
