# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F13 (`runs/f13_closing.rst`),
drawn by `scripts/layout_picture.sh build/flow/final.odb
runs/final_layout.png F13`: the 22 RAMs, the standard cells coloured by
unit, and the pins on the die edge, without routing, fill and taps. Logic
cells that synthesis left without a unit name take the unit of the cells
around them, so the borders between units are approximate.

## Targets

The figures are run F13's (`runs/f13_closing.rst`): one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `6d673b3`, in 3 h 30
min 29 s. Its sign-off run S14 ended `SIGNOFF PASS galley_me: 28 passed`,
every own check of `doc/checks.rst` passed on the same final views, and
`runs/signoff.csv` is S14's. Run F12 (sign-off S12), the previous pass and
the views of Release 1.0, is given beside it. Slack on paths through the
RAMs and every power figure rest on the RAMs' typical-only views and are
estimates.

| target | limit | F13 (S14) | F12 (S12) | from |
|---|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +69.3 ps at SS, +245.3 at TT, +319.3 at FF; `shift` +442.2 at SS | met, +73.4 ps at SS, +247.0 at TT, +324.5 at FF; `shift` +450.5 at SS | `slack` |
| hold, every corner | met | met, +11.9 ps at FF, +23.2 at TT, +36.4 at SS | met, +3.5 ps at FF, +10.4 at TT, +11.3 at SS | `slack` |
| slew | Liberty's 320 ps | met, 279 ps at SS | met, 307.2 ps at SS | `electrical` |
| static IR drop per rail | at most 3% | met, 2.388% (16.7 mV) on VSS | met, 2.387% (16.7 mV) on VSS | `ir` |
| DRC, LVS, routing | clean | clean | clean | `drc`, `lvs`, `routing` |
| clock slew | 60 ps | met, 54.4 ps; skew 101.1 ps and latency 445.5 ps at SS | met, 52.7 ps; skew 91.8 ps and latency 440.4 ps at SS | `clocks` |
| skew at port registers | 62.5 ps | met, 27.7 ps at SS | met, 33.8 ps at SS | `clocks` |
| full-load power | recorded | 159.89 mW with RAMs (estimate) | 159.89 mW with RAMs (estimate) | `power` |
| SLVT share of cells | at most 28% | 4.46% (5,171 of 116,057) | 4.46% (5,165 of 115,815) | `make physical-check-vt` |
| starting utilization | 52% | 52.00% | 52.00% | `make physical-check-outline` |
| die area, outline fixed at RTL freeze | at most 78,261 um2 | 78,260 um2 | 78,260 um2 | `design` |
| clock skew at port registers, `mv` launch insertion | skew within 37 ps, insertion within 588 ps at SS | pass: skew 23.6 ps (`tvec`, FF), `mv` 506.0 ps | pass: skew 33.3 ps (`tvec`, FF), `mv` 506.1 ps | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | pass, 6.23% (2.442 of 39.203 mW, estimate) | pass, 6.23% (2.441 of 39.196 mW, estimate) | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | pass, within 3% on every layer and clock | pass, within 3% on every layer and clock | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | pass, 97.8% (median 16.9 ps) | pass, 96.0% (median 12.6 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | pass: placement 72.2, tree 78.6, global route 64.3 ps against +69.3 ps (2.9, 9.3 and 5.0 ps off) | pass: placement 72.2, tree 78.6, global route 64.7 ps against +73.4 ps (1.2, 5.2 and 8.7 ps off) | `make physical-check-stages` |
| scan shift through every chain | every chain | pass, 16 chains, 19,422 flops | pass, 16 chains, 19,422 flops | `make scan-shift` |
| control outputs known after reset, four-state | every output | pass, all seven | pass, all seven | `make fourstate` |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,444 | 93,444 | `size` |
| `make signoff` from a clean checkout | within 5 hours | met, 3 h 30 min 29 s in one invocation at one commit: GDS after 2 h 00 min, sign-off 59 min, own checks 28 min | met, 4 h 02 min 53 s in one invocation at one commit: GDS after 2 h 32 min, sign-off 60 min, own checks 27 min | `runs/f13_closing.rst`, `runs/f12_closing.rst` |

Names in the last column without `make` are checks of the sign-off command.

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size).

## Status

**The block is signed off on run F13's final views** (S14: SIGNOFF PASS,
`signoff/pending` empty, every own check passing), and the closing
criterion is met: F13 was one `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit `6d673b3`, at that one commit, in 3 h 30 min 29 s,
with no stage run again and no command given by hand. The route check
found no marker at the same place in both grids and the ECO found nothing
to repair, so the routed database went to the final stage as it was. Run
F12 met the same criterion at `817c8b8` in 4 h 02 min 53 s.

F13 differs from F12 in one flow change: the tree and global-route stages
repair the data inputs' hold with 15 ps more margin, because global route
read their hold about 17 ps above sign-off (`runs/d04_hold_drop.rst`).
Hold at FF rose from +3.5 to +11.9 ps, and the worst data input from +3.5
to +23.1 ps; setup fell from +73.4 to +69.3 ps on a path that the change
does not touch.

The integration notes (`doc/integration.rst`) take their figures from F13
and S14, written by `scripts/integration_figures.py` on F13's build (the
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

Nothing is pending. Later commits add S14's record (`runs/signoff.csv`),
the run records, the layout picture, documents and a shared set-up of two
own-check scripts; none changes a flow or sign-off input. The open items
below are weaknesses, not failed checks.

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
testbench with all twelve runs passing, coverage (100% of lines and
branches) and mutants at the sign-off bars (27 of 30, 16 of 20, the
survivors each shown invisible at the ports in `doc/verification.rst`), the
four-state reset check, the constraints of both modes, the flow to GDS with
an ECO on the routed database and the router's check ahead of it, the
hand-off views with their check (`make views`, `make views-check`), and CI
with its parts side by side (18 min 52 s from a clean clone of `6d673b3`
with an empty HOME on seven cores beside a flow run). Sign-off: run F13,
one `make signoff` from a clean clone of `6d673b3` in 3 h 30 min 29 s,
gave SIGNOFF PASS (S14) with `signoff/pending` empty, and every own check
passed on its final views: RC table, endpoints, stage margins, port clocks,
SLVT, outline, idle power, scan shift, four-state and the views check.

Open:

- Routing again on the routed database: with one clock leaf cleared on
  F11's `route.odb`, the router kept 912 M1/M2 spacing markers between
  clock nets and `VSS` through two iterations and stopped with DRT-1231.
  That session had read every net's guides and assigned tracks to 874,345
  wires over the routed ones. A probe with the other nets' guides dropped
  assigned 38 wires, but its first iteration still visited every tile (19
  GB at 10%), and it was stopped before it showed whether the markers stay
  away (`runs/f12_closing.rst`). F12 and F13 did not take this path. The route
  check sends nets to the router only for markers at the same place in both
  grids, but a real marker would still go down it.
- Hold at FF is +11.9 ps in S14, on a register scan path, which leaves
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
- Detailed routing peaks at 46 GB of the machine's 47 (45.8 GB in F13),
  and the router's checker at 36.6 GB, so nothing else may run beside them.
- Global route's results do not repeat exactly between runs at the same
  thread count (hold before repair -5.5 ps in F09, -7.6 ps in F10, -7.2 ps
  in F11, -8.9 ps in F12, on the same tree; F13's -10.9 ps includes the
  inputs' margin).

The design is one flat level, so there is no flat-timing check across a
hierarchy.

## Using the repository

Tools needed: OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with
numpy and pytest, GNU time, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset check and sequencer unit test, the `signoff` bench with coverage and mutants, and the flow through placement with the floorplan check and `signoff --early`, the three side by side with their logs in `build/ci` (20 min 44 s from a clean clone on 4 cores, against 28 min 07 s one after another; 18 min 52 s on seven cores beside a flow run, at `6d673b3`) |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, each stage redone only when its inputs' content changes |
| `make stitch cts route detail eco final` | scan stitching, clock tree, global route with repair, detailed route with fill, the ECO, and the final views with the GDS |
| `make eco` | the router's check on the routed database, then the ECO on it (`doc/backend.rst`), which the final stage reads |
| `make signoff` | the whole flow to GDS and the views, a full `signoff run` into `build/signoff/full` (`SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`), then the project's own checks and the views check |
| `make views` | the hand-off views of the final database in `build/views` (section Hand-off) |
| `make views-check` | the timing models against the block's own port timing on the final views |
| `make scan-shift idle-power physical-checks` | the project's own checks on the final views (`doc/checks.rst`) |
| `make sequencer-test` | the sequencer alone, with the enable cleared in the cycle in which a frame begins (review finding R18) |
| `make gate-level-selftest physical-checks-selftest sequencer-test-selftest views-check-selftest` | each own check on bad inputs, and the sequencer test on mutated copies of the sequencer, which they must fail |
| `make cases` | regenerates the bench cases from the model |
| `python3 scripts/rc_table.py build/physical_checks/rc_table/layers.tsv RUN > tech/rc_table.tcl` | regenerates the flow's wire RC from the RC table check's fit of a routed database (`doc/backend.rst`, section Wire RC) |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

The specification, interface, microarchitecture, floorplan, back end,
integration notes, verification, testbench, model and checks are in `doc/`, and the design
review in `doc/design_review.rst`. Runs and their records are in `runs/`,
with their table in `runs/runs.rst`.
