# Galley-ME

Galley-ME is the motion estimator of a 4K120 TV frame-rate converter. It runs
3-D recursive search on gradient data and scores 8x8 luma blocks between two
frames, forward and backward, with 11 candidates a direction. One block
position is finished every 48 cycles of an 800 MHz clock, which is 16.7 M
blocks a second against the 15.55 M that 3840x2160 at 120 Hz needs. The block
is implemented flat on ASAP7 with 16 window SRAMs in a ring around the
datapath and 6 vector SRAMs.

![Routed layout](runs/final_layout.png)

The picture is the final database of run F03 (`runs/f03_reflow.rst`),
drawn by `scripts/layout_picture.sh build/flow/final.odb
runs/final_layout.png F03`: the 22 RAMs, the standard cells coloured by
unit, and the pins on the die edge, without routing, fill and taps. Logic
cells that synthesis left without a unit name take the unit of the cells
around them, so the borders between units are approximate. F03 ran the flow
files of commit `5bf3ba2`, with the ECO's routing script of `ba1b584`.

## Targets

F03 is the current flow (`runs/f03_reflow.rst`); its own checks ran on its
final views beside its sign-off run S07 (`runs/s07_signoff.rst`), which
ended `SIGNOFF FAIL galley_me (not signed off): 26 passed; failed:
electrical` and wrote `runs/signoff.csv`. F02 is the previous flow, with the sign-off figures of run S05 and
the own checks of `doc/checks.rst`. Slack on paths through the RAMs and
every power figure rest on the RAMs' typical-only views and are estimates.

| target | limit | F03 | F02 | from |
|---|---|---|---|---|
| block interval within a row | at most 48 cycles | 48.000 | 48.000 | bench `workload` |
| cycles a block over whole rows | at most 51.4 | 48.65 | 48.65 | bench `workload` |
| setup, `func` and `shift`, every corner | met | met, +14.5 ps at SS, +270.8 ps at FF | +6.1 ps at SS, +201.5 at TT, +302.7 at FF; `shift` +529.4 | S07 and S05 `slack` |
| hold, every corner | met | met, +2.2 ps at FF, +30.0 ps at SS | +2.8 ps at FF, +14.0 at TT, +21.8 at SS | S07 and S05 `slack` |
| slew | Liberty's 320 ps | fails, 28 pins over at SS (worst 341.5 ps), 36 at FF | worst 307 ps | S07 and S05 `electrical` |
| static IR drop per rail | at most 3% | met, 2.388% (16.7 mV) | VDD 2.478%, VSS 2.392% | S07 and S05 `ir` |
| DRC, LVS, routing | clean | clean | clean | S05, S07 |
| clock slew | 60 ps | met, 52.7 ps; skew 131.3 ps and latency 451.2 ps at SS | 55.6 ps; skew 144.8 ps, latency 503.3 ps | S07 and S05 `clocks` |
| full-load power | recorded | 159.73 mW with RAMs (estimate) | 161.06 mW with RAMs (estimate) | S05 `power`, `make idle-power` |
| SLVT share of cells | at most 28% | 4.50% (5,158 of 114,639) | 4.36% | `make physical-check-vt` |
| starting utilization | 52% | 52.00% | 52.00% | `make physical-check-outline` |
| die area, outline fixed at RTL freeze | at most 78,261 um2 | 78,261 um2 | 78,261 um2 | `doc/floorplan.rst` |
| clock skew at port registers, `mv` launch insertion | skew within 37 ps, insertion within 588 ps at SS | pass: skew 21.8 ps (`tvec`), `mv` 503.7 ps | fail: `mv` 594.0 ps | `make physical-check-port-clocks` |
| idle standard-cell power | at most 15% of full load | pass, 6.28% (2.453 of 39.052 mW, estimate) | 6.79% | `make idle-power` |
| pre-route RC against OpenRCX, M2-M7 | within 5% | pass, within 3% on every layer and clock | fail, 24 to 72% high in capacitance (D01) | `make physical-check-rc` |
| 1,000 worst endpoints after global route | 95% within 40 ps | pass, 97.0% (median 12.7 ps) | fail, 12.9% | `make physical-check-endpoints` |
| stage slack less margin against signed-off WNS | within 25 ps | pass: placement 20.0, tree 13.4, global route -4.0 ps against S07's +14.5 ps (5.5, 1.1 and 18.5 ps off) | fail, placement 87.7 ps off | `make physical-check-stages` |
| scan shift through every chain | every chain | pass, 16 chains, 19,422 flops | pass | `make scan-shift` |
| control outputs known after reset, four-state | every output | pass, all seven | pass | `make fourstate` |
| cells at synthesis | about 50,000, ceiling 100,000 | 93,444 | 93,466 | `size` |

The cell count is nearly twice the plan's. LANES is at its smallest accepted
value, 32, so the count was not brought nearer 50,000
(`doc/microarchitecture.rst`, section Size). Power figures rest on the RAMs'
typical-only views and are estimates.

## Status

**The block is not signed off.** The specification signs it off when one
`make signoff` from a clean checkout gives SIGNOFF PASS and every own check
passes, and that has not happened yet.

Run F03, the flow after the findings of records D01 and D02, went from a
clean clone to its final views and GDS: the RC table fitted with coupling
counted once, stage margins derived from it, a `scan_en` buffer tree,
`ICGx4` root clock gates, a router on 14 threads (62 minutes against 2
hours 26 for F01), and an ECO that routes only its changed nets. On F03's
final views every own check that has run passes: scan shift, four-state,
idle power (6.28%), outline, port clocks (`mv` launch insertion 503.7 ps
against 588), SLVT (4.50%), RC table (within 3%) and endpoints (97.0%
within 40 ps). The views check passes on F03 too. Its sign-off run S07 met setup
(+14.5 ps at SS) and hold (+2.2 ps at FF) in both modes and passed 26
checks, DRC, LVS, routing, IR (2.388%) and clocks among them, but failed
`electrical` on slew: 28 pins at SS over the 320 ps limit, worst 341.5 ps,
on nets that the ECO timed without wire. The stage-margin check passes on
S07's report, so every own check passes on F03.
F03 is not the closing run either way: its ECO's routing stopped twice
with DRT-1231 on pins of untouched nets and its third attempt was started
by hand, and the flow took 3 hours 53 minutes to the GDS, 2 hours of it in
the three ECO routing attempts.

Run F06 (`runs/f06_reflow.rst`), `make signoff` with the flow of record
D03 (fanout limited to 32, repeaters on long wires, global route's slew
margin 25%), left no slew violation at extraction and reached its final
views at +80.2 ps of setup and +4.0 ps of hold by its own extraction, but
the machine was shut down before its sign-off run, and it ran at two
commits. Its drop from placement to extraction, 82 ps against F03's 189,
showed that the placement and tree margins of 160 and 40 ps no longer fit
the stage-margin window; they are now 90, 10 and 10 ps at placement, tree
and global route (`doc/backend.rst`, section Stage margins).

`signoff/pending` is empty. The own checks that F02 failed
(`port_clocks`, `endpoints`, `stage_margins`, RC table) pass on F03. The
`signoff` command passed on F02 (run S06, `runs/s06_signoff.rst`, SIGNOFF
PASS, 29 checks, at commit `05be208`). `runs/signoff.csv` now holds S07's
figures, from F03.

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
F02), the integration notes (`doc/integration.rst`), and CI with its parts
side by side. On F03's final views every own check passes: RC table,
endpoints, stage margins, port clocks, SLVT, outline, idle power, scan
shift, four-state and the views check.

Open:

- F03's sign-off run S07 fails `electrical` on slew (28 pins at SS, worst
  341.5 ps), which needs another ECO round or a slew repair before routing
  that leaves the ECO nothing to do.
- The ECO's routing of its changed nets passes over the whole die (about
  17 minutes for iteration 0 with 122 nets to route, about 40 minutes an
  attempt), and the router stopped it with DRT-1231 on pins of nets that
  the ECO did not touch, 0.8 to 32 um from any changed net, twice in F03
  (three pins, then one more) as in E02. Each named pin costs another
  attempt, so a `make signoff` that needs an ECO does not fit a working
  session with certainty. A flow that leaves the ECO nothing to repair
  would take about 1 hour 55 minutes to the GDS.
- F03's ECO had to repair because extraction found 37 nets over the 320 ps
  slew limit (up to 459 ps on an 89-pin net of a placement buffer) that
  global route had read within its 10% margin, and setup 9.1 ps below the
  global route's +1.0 ps on `mv_ready`, where the hold repair at global
  route had spent the setup margin.
- Hold at the fast corner is thin on F03 (+2.2 ps by the final stage's
  extraction), as on F02.
- The clock tree still balances the 834 ungated registers with chains of
  11 delay buffers (review finding R30), and the RAM clock buffers land 13
  to 26 ps before their registers' median with the corrected table (R33).
  The latency spread is 172 ps at the slow corner by the tree's estimate.
- Detailed routing peaked at 46.3 GB of the machine's 47 on 14 threads, so
  nothing else may run beside it.
- Release 1.0 waits for the closing `make signoff`.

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
