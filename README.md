# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F07 (`runs/f07_closing.rst`),
drawn by `scripts/layout_picture.sh build/flow/final.odb
runs/final_layout.png F07`: the 22 RAMs, the standard cells coloured by
unit, and the pins on the die edge, without routing, fill and taps. Logic
cells that synthesis left without a unit name take the unit of the cells
around them, so the borders between units are approximate.

## Targets

Two runs are given. Run F07, `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit `76dbd95`, is the last whose sign-off run (S08) ended
`SIGNOFF PASS galley_me: 27 passed` with every own check of `doc/checks.rst`
passing on the same final views (`runs/f07_closing.rst`); `runs/signoff.csv`
is S08's. Run F10, from a clean clone of commit `77b713a`, is the latest
(`runs/f10_closing.rst`): its flow reached the views in 2 hours without an
ECO repair, but its sign-off run S09 ended `SIGNOFF FAIL` on the port skew
of two `mv` registers and on one M3 corner-spacing pair. Slack on paths
through the RAMs and every power figure rest on the RAMs' typical-only views
and are estimates.

| target | limit | F07 (S08) | F10 (S09) | from |
|---|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +80.7 ps at SS, +249.6 at TT, +325.6 at FF; `shift` +442.6 at SS | met, +73.9 ps at SS, +250.8 at TT, +328.9 at FF; `shift` +442.5 at SS | `slack` |
| hold, every corner | met | met, +5.6 ps at FF, +11.9 at TT, +14.1 at SS | met, +6.9 ps at FF, +8.8 at TT, +6.7 at SS | `slack` |
| slew | Liberty's 320 ps | met | met | `electrical` |
| static IR drop per rail | at most 3% | met, 2.387% (16.7 mV) | met, 2.388% (16.7 mV) | `ir` |
| DRC, LVS, routing | clean | clean | LVS clean; DRC and routing fail on one M3 corner-spacing pair (M3.S.6) | `drc`, `lvs`, `routing` |
| clock slew | 60 ps | met, 57.7 ps; skew 95.6 ps and latency 444.1 ps at SS | met, 54.0 ps; skew 109.0 ps and latency 443.0 ps | `clocks` |
| skew at port registers | 62.5 ps | met | missed, 65.4 ps at `mv_data[35]` | `clocks` |
| full-load power | recorded | 159.82 mW with RAMs (estimate) | 159.90 mW (estimate) | `power` |
| SLVT share of cells | at most 28% | 4.46% (5,168 of 115,903) | 4.46% (5,165 of 115,772) | `make physical-check-vt` |
| starting utilization | 52% | 52.00% | 52.00% | `make physical-check-outline` |
| die area, outline fixed at RTL freeze | at most 78,261 um2 | 78,260 um2 | 78,260 um2 | `design` |
| clock skew at port registers, `mv` launch insertion | skew within 37 ps, insertion within 588 ps at SS | pass: skew 31.9 ps (`tvec`, FF), `mv` 510.7 ps | fail: `mv` skew 52.6 ps at SS and 38.6 at FF; `mv` 542.9 ps | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | pass, 6.27% (2.452 of 39.127 mW, estimate) | pass, 6.27% (2.457 of 39.202 mW, estimate) | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | pass, within 4% on every layer and clock | pass, within 4% on every layer and clock | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | pass, 97.2% (median 13.2 ps) | pass, 95.9% (median 12.9 ps) | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | pass: placement 72.2, tree 78.6, global route 63.3 ps against +80.7 ps (8.5, 2.1 and 17.4 ps off) | pass: placement 72.2, tree 78.6, global route 64.9 ps against +73.9 ps (1.7, 4.7 and 9.0 ps off) | `make physical-check-stages` |
| scan shift through every chain | every chain | pass, 16 chains, 19,422 flops | pass, 16 chains, 19,422 flops | `make scan-shift` |
| control outputs known after reset, four-state | every output | pass, all seven | pass, all seven | `make fourstate` |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,444 | 93,444 | `size` |
| `make signoff` from a clean checkout | within 5 hours | missed, 5 h 53 min, three ECO routing attempts | flow and views 2 h 0 min, then sign-off and own checks in a second invocation, 1 h 41 min; not passed | `runs/f10_closing.rst` |

Names in the last column without `make` are checks of the sign-off command.

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size).

## Status

**The block is not signed off at the latest commit.** Run F07 (commit
`76dbd95`) gave SIGNOFF PASS with every own check passing, but took 5 hours
53 minutes against 5 hours. Run F10 (commit `77b713a`) carries the changes
that removed F07's ECO routing: the tree's far-register bar at 45 ps in up
to four passes, and global route's second hold round below its whole 20 ps
margin. F10's flow reached the views in 2 hours with nothing for the ECO to
repair (register clock slew 54.0 ps at typical, hold +5.8 ps extracted).
Its sign-off failed for two reasons:

- the far-register step had given two `mv` output registers a buffer of
  their own, 35 ps behind the rest of the interface, so the port skew
  failed in sign-off's `clocks` (65.4 ps against 62.5) and in the own port
  clock check (52.6 ps against 37). Commit `342348a` keeps port registers
  off far buffers and moves them to the nearest leaf of their own branch;
  on F10's stitched database this put the two on the other `mv` registers'
  leaf (12.0 ps of `mv` spread by the tree's estimate). It has not been
  routed yet.
- one pair of M3 line ends on adjacent tracks (`net10114`, `net11577`)
  stands closer than 20 nm corner to corner, which `drc` (M3.S.6) and
  `routing` report though the router's last iteration counted none. Its
  cause and repair are still open.

The sign-off command refuses `--record` and `--release` in one run, so
F10's `make signoff SIGNOFF_FLAGS="--record --release"` stopped at the
command and was run again with `--record` in the same clone, rebuilding
nothing before the ECO. `signoff/pending` holds S09's three failed items
and the own port clock check with their figures. They come out before the
next closing run, because a row under which nothing fails fails the run.
Release 1.0 has not been run.

The integration notes (`doc/integration.rst`) take their figures from F10
and S09, written by `make integration-figures` on F10's build; F07's build,
which passed, was lost with the machine. They will change with the next
closing run.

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
review finding or a failing test. Synthesis of the frozen RTL gives 93,466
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
an ECO on the routed database, the hand-off views with their check
(`make views`, `make views-check`, 192 port arcs within 0.5 ps and 4 ps on
F07), the integration notes (`doc/integration.rst`, figures of F10), and CI
with its parts side by side (23 min 50 s from a clean clone of `510b802`
with an empty HOME on five cores beside a flow run). Run F07, one
`make signoff` from a clean clone of `76dbd95`, gave SIGNOFF PASS (S08) and
every own check passed on its final views: RC table, endpoints, stage
margins, port clocks, SLVT, outline, idle power, scan shift, four-state and
the views check.

Open:

- Sign-off at the latest commit: F10 failed on the port skew of two `mv`
  registers (answered by `342348a`, not yet routed) and on one M3
  corner-spacing pair whose cause is not found. The deck checks a fifth of
  the die's windows, so other such pairs may stand unseen.
- `make signoff` within 5 hours at one commit with SIGNOFF PASS: F07 passed
  in 5 h 53 min; F10 reached its views in 2 h 0 min without an ECO repair,
  but did not pass.
- Hold is thin: +5.6 ps at FF in S08, +6.7 ps at SS in S09.
- The clock tree still balances the ungated registers with delay chains
  (review finding R30), and the RAM clock taps land 11 to 30 ps before
  their registers' median by the tree's estimate (R33).
- Detailed routing peaks at about 47 GB of the machine's 47, so nothing
  else may run beside it.
- Global route's results do not repeat exactly between runs at the same
  thread count (hold before repair -5.5 ps in F09, -7.6 ps in F10, on the
  same tree).
- Release 1.0 has not been run.

The design is one flat level, so there is no flat-timing check across a
hierarchy.

## Using the repository

Tools needed: OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with
numpy and pytest, GNU time, and the sign-off command `signoff`, which is the project's
sign-off: only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset check and sequencer unit test, the `signoff` bench with coverage and mutants, and the flow through placement with the floorplan check and `signoff --early`, the three side by side with their logs in `build/ci` (20 min 44 s from a clean clone on 4 cores, against 28 min 07 s one after another; about 19 to 20 minutes expected on 15) |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, each stage redone only when its inputs' content changes |
| `make stitch cts route detail eco final` | scan stitching, clock tree, global route with repair, detailed route with fill, the ECO, and the final views with the GDS |
| `make eco` | the ECO on the routed database (`doc/backend.rst`), which the final stage reads |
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
