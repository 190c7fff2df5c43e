Galley-ME checks
================

The testbench is built with Verilator, whose values have two states, so a
register that the reset misses holds a 0 or a 1 there and is never seen as
unknown. The checks described here cover what the two-state runs cannot
show. Each is a script under ``scripts/``, is run from the project's root,
ends with one verdict line and exits with status 0 only on a pass.

Four-state check
----------------

The check simulates ``galley_me`` with Icarus Verilog, in which every register
and every macro word starts at X. It shows that the control outputs are known
once the resets have acted (interface document, section Resets), and that a
frame streamed through the datapath gives known and correct results. It
covers finding R3 of the design review. The root clock gates are closed in
idle, and ``clock_gate`` ORs the synchronised core reset into the gate enable
so that the reset reaches the gated units.

.. code-block:: text

   scripts/fourstate.sh

The script builds two testbenches with ``iverilog -g2012`` from the same
sources: ``rtl/files.f``, the macro models in ``rtl/models/`` and a model of
``ICGx1_ASAP7_75t_L`` that belongs to the check
(``tests/fourstate/icg_model.v``). The reset testbench
(``tests/fourstate/fourstate_tb.sv``) drives the ports itself. The frame
testbench (``tests/fourstate/frame_tb.sv``) uses the stream, result and
register port models of the two-state testbench (``luma_source``,
``tvec_source``, ``result_sink`` and ``cfg_master`` in ``tb/``), so that an
unknown value that stays inside the datapath, such as one from a net that
nothing drives, is carried to ``mv_data``. Both watch the outputs with
``tests/fourstate/output_watch.sv``. Each testbench is run with ``vvp``
under a time limit. The build and the logs of each (``bench.vvp``,
``compile.log``, ``run.log``) are placed in ``build/fourstate/reset/`` and
``build/fourstate/frame/``. Icarus Verilog 13 or later is needed.

=========== ============== ========== ============== ==========
testbench   simulated time build      run            time limit
=========== ============== ========== ============== ==========
reset       6.73 us        0.1 s      0.3 to 0.5 s   30 s
frame       5.83 us        0.1 s      3.7 to 8.4 s   20 s
=========== ============== ========== ============== ==========

The run times varied by a factor of two between repeated runs on the same
machine. The whole check took 4.7 to 7.5 s in ten runs.

Clock gate model
   A latch is transparent while ``CLK`` is low and passes ``ENA | SE``, and
   ``GCLK`` is ``CLK`` AND the latch.

Clocks and resets
   ``core_clk`` runs at 800 MHz and ``cfg_clk`` at 100 MHz, with every edge of
   ``cfg_clk`` 175 ps after a rising edge of ``core_clk``. Both resets are low
   from time zero and are released together, between edges, after six cycles
   of ``cfg_clk``. ``scan_en`` and ``scan_in`` are held low.

Reset testbench
   Every input is held at a known value, with the three streams idle and
   ``mv_ready`` high. The block then stays idle for 300 cycles of
   ``cfg_clk``. The bench writes CONTROL = 1, waits 10 cycles, reads STATUS,
   writes CONTROL = 0 and reads CONTROL, and the block stays idle for another
   300 cycles.

Frame testbench
   The testbench plays case ``edges`` (Galley-ME verification, section Runs),
   one frame of 17 by 3 blocks with 3,150 beats on each luma input, 27
   temporal-vector beats and 51 results. The stream models start four cycles
   of ``cfg_clk`` after the resets are released and follow the stall settings
   of the case. ``edges`` has none, so every source offers a beat in every
   cycle and ``mv_ready`` stays high. The register master writes FRAME_SIZE,
   PENALTY and UPDATE0 to UPDATE3 from the case, reads FRAME_SIZE back and
   writes CONTROL = 1. It reads STATUS 200 cycles of ``core_clk`` after the
   last result.

In both testbenches the outputs are watched from 100 ps after the third
rising edge of their own clock, counted from time zero, to the end of the run.

================== ========== =====================
output             clock      watched from
================== ========== =====================
``luma_a_ready``   core_clk   3.225 ns
``luma_b_ready``   core_clk   3.225 ns
``tvec_ready``     core_clk   3.225 ns
``mv_valid``       core_clk   3.225 ns
``scan_out``       core_clk   3.225 ns
``cfg_ack``        cfg_clk    23.400 ns
``cfg_rdata``      cfg_clk    23.400 ns
================== ========== =====================

The reset testbench fails on any of these conditions.

================ ====================================================================
check            fails when
================ ====================================================================
outputs          a bit of a watched output changes to X or Z
gates in reset   no gated clock has a clean rising edge during the core reset
gates in idle    a gated clock has an edge in either idle period
gates enabled    no gated clock has an edge while the enable is set
register port    an access is not acknowledged within 50 cycles of ``cfg_clk``, the
                 acknowledge stays high as long, STATUS reads other than 0x00000002
                 with the enable set, or CONTROL reads other than 0 after the clear
================ ====================================================================

The frame testbench fails on any of these conditions.

================ ====================================================================
check            fails when
================ ====================================================================
outputs          a bit of a watched output changes to X or Z
result data      ``mv_data`` has an X or Z bit in a cycle in which ``mv_valid`` is high
results          a result beat differs from ``edges.expect.hex`` (compared with
                 ``!==``), a beat arrives beyond the frame, the frame mark is missing
                 from the first beat or set on a later one, or fewer than 51 beats
                 arrive
beats taken      an input takes other than the 3,150 or 27 beats of the frame
STATUS           STATUS reads other than 0x00010002 (one frame done, aligning)
register port    FRAME_SIZE reads back other than written, or ``cfg_ack`` and
                 ``cfg_rdata`` break the handshake of the interface document as
                 ``cfg_master`` checks it
watchdog         2,000 cycles of ``core_clk`` pass without a result beat or a finished
                 register access, and the run is then ended
================ ====================================================================

In passing runs of ``edges`` and ``stalls`` no such gap reaches 700 cycles.

A change of an output into an unknown value is reported even when it lasts
no time at all, because every output comes straight from a register. The
gated clocks are read from ``dut.gated_clk``, and a rise to X is not counted
as an edge.

A pass ends with ``FOURSTATE PASS``, which names the case, its beats and the
result beats compared. A failure lists the ``ERROR`` lines of both
testbenches and each span in which an output was unknown
(``unknown: reset bench NAME from T ns to ...``), and ends with ``FOURSTATE
FAIL`` and a count of each finding. The check also fails when a tool is
missing or too old, when a file is missing, on a compile error or any
compiler message other than the notice described below, on a time-out, when a
run ends before its ``END`` line, and on any line of a run's output that the
script does not recognise.

Replacement files
   Arguments of the form ``RTL_FILE=REPLACEMENT`` build both testbenches with
   another file in place of one of ``rtl/files.f``. They are used to see the
   check fail on a changed design. ``--build DIR`` places the build and logs
   in another folder. For example:

   .. code-block:: text

      scripts/fourstate.sh rtl/clock_gate.sv=build/fourstate/mutant/clock_gate.sv

Icarus Verilog limits
~~~~~~~~~~~~~~~~~~~~~

These constructs of the RTL are not compiled as written. None of them changes
a value in the design, and the script prints a note for each.

================================ ===================================================
line                             construct and handling
================================ ===================================================
``candidate_generator.sv:277``   ``$past`` in the recursion-bound assertions, which
                                 Icarus 13 lacks. The block, the ``always`` between
                                 the ``TICKCOUNT`` lint markers at lines 275 to 296,
                                 is cut from a copy in ``build/fourstate/rtl/``.
                                 The cut is refused when the block holds an
                                 assignment.
``window_writer.sv:127``         concurrent assertion, left out by
                                 ``-gsupported-assertions``
``bank_cluster.sv:302``          concurrent assertion, left out
``bank_cluster.sv:304``          concurrent assertion, left out
part selects in ``always_comb``  Icarus makes the process sensitive to the whole
                                 vector, which only costs run time (408 notices in
                                 each build, counted and not shown)
================================ ===================================================

History registers in place of ``$past`` (12 stages of ``frame_running``,
``last_forward`` and ``last_backward``, 11 of the two loads) would keep the
recursion-bound assertions in this check without changing the design.

Two lines of the testbench models are written so that both simulators read
them alike. ``luma_source`` truncates the picture value with a size cast,
because Icarus rejects a part select of a function call. ``cfg_master`` tests
``cfg_ack`` and ``cfg_rdata`` for unknown bits one at a time, because Icarus
13 can find their concatenation unknown while both are known.

Results
~~~~~~~

====================== ==============================================================
replaced file          result
====================== ==============================================================
none                   ``FOURSTATE PASS``, 335 gated clock edges in the reset
                       testbench, 51 of 51 result beats known and as expected on
                       ``edges``
``bank_cluster.sv``    ``assign in_first = write_a_first;`` removed, so ``in_first``
                       is not driven. The reset testbench passes. ``FOURSTATE FAIL``
                       with ``mv_data`` unknown in the first 46 result beats, each a
                       mismatch, and no result after the 46th of 51 (watchdog)
``clock_gate.sv``      reset not ORed into the enable (``open = enable``).
                       ``FOURSTATE FAIL`` on the gates in reset, no output unknown
``stream_output.sv``   ``count`` left out of the reset. ``FOURSTATE FAIL`` with
                       ``mv_valid`` unknown from 58.125 ns to the end
====================== ==============================================================

The rows for ``clock_gate.sv`` and ``stream_output.sv`` were taken with the
reset testbench alone, before the frame testbench was added, and have not been
repeated.

``make fourstate-selftest`` (``tests/fourstate/selftest.sh``) writes the copy
of ``rtl/bank_cluster.sv`` in which ``in_first`` is not driven under
``build/fourstate/selftest/`` and runs the check on it. It passes only when the
check fails with ``mv_data`` unknown or a result mismatch. It fails when sed
does not remove exactly that line, and when the check fails for another
reason, such as a compile error. It took 4.8 to 7.9 s in five runs and gives:

.. code-block:: text

   undriven_in_first: FOURSTATE FAIL: mv_data unknown in 46 cycles with mv_valid high, 46 result mismatches, 46 of 51 results, 1 errors in the frame bench (case edges)
   FOURSTATE SELFTEST PASS: the check fails with in_first of bank_cluster undriven

Limits
~~~~~~

Four-state simulation of RTL is optimistic. An ``if`` whose condition is X
takes the ``else`` branch, so a register can become known in simulation
when it would not in silicon. With the reset of ``in_ready`` removed from
``stream_input.sv`` the check still passes, because the register loads a
known 0 in the first cycles while the reset itself is still X. The two-state
``int`` in ``slot_add`` of ``window_writer.sv`` turns X into 0 in the same
way.

A rise from 0 to X on a clock is an edge in simulation. Until the sequencer's
``gate_enable`` has been reset the gated clocks pulse X, and at the third edge
these pulses load the reset values into the gated units even when the reset
is not ORed into the enable. The outputs alone therefore cannot show finding
R3, and the clean gated edges during the core reset are checked for this
reason.

The reset testbench covers the power-up reset with the block idle and the
register port in use. The frame testbench adds one frame of stream traffic
without stalls or back-pressure. A reset of one domain alone, in traffic or
not, is covered by the two-state runs ``core_reset`` and ``cfg_reset``
(Galley-ME verification, section Runs). In both testbenches the edges of
``cfg_clk`` keep one phase against ``core_clk``.

Physical checks
---------------

Six checks hold the routed block to the targets of the specification that
``signoff`` does not measure. They read the databases, logs and reports of
the flow in ``build/flow``, or in the folder that ``FLOW_BUILD`` names (the
Makefile sets it from ``BUILD``), and write only under
``build/physical_checks``. ``make physical-checks`` runs all six and fails if
any of them fails, and each has a target of its own. Every OpenROAD session
sources ``tech/kit.tcl``, runs on two threads and is pinned to the cores in
``PHYSICAL_CPUS`` (13 and 14 unless set).

============================== ==================================== ======================
target                         script                               reads
============================== ==================================== ======================
``physical-check-outline``     ``scripts/check_floorplan.tcl``      ``place.odb``
``physical-check-port-clocks`` ``scripts/check_port_clocks.py``     ``final.odb``,
                                                                    ``final.spef``
``physical-check-vt``          ``scripts/check_vt_share.tcl``       ``final.odb``
``physical-check-rc``          ``scripts/check_rc_table.tcl``       ``final.odb``
``physical-check-endpoints``   ``scripts/check_endpoints.py``       ``route_global.odb``,
                                                                    ``final.odb``,
                                                                    ``final.spef``
``physical-check-stages``      ``scripts/check_stage_margins.py``   stage logs, sign-off's
                                                                    report
============================== ==================================== ======================

A target prints the check's verdict line and any ``FAIL`` item, and keeps the
whole output in ``build/physical_checks/NAME.log``. It passes only on a
``PASS`` verdict with exit status 0, so a missing file, a crash, an unread
line or a session that runs past one hour fails it.

Outline and starting utilization
--------------------------------

The floorplan check (Galley-ME floorplan, section Check) holds the starting
utilization to 52% within 1 percentage point and the core aspect to 1.6
within 0.01. It takes the standard-cell area that the floorplan stage measured
in the synthesized netlist and recorded in the database, adds the area of the
22 macros and divides by the core area. It also compares the outline with
the sizing in ``flow/outline.tcl`` and with the outline table of the floorplan
document, and fails on any of these:

- a core width or height other than the sizing of ``flow/outline.tcl``
  computes from its cell area, 52% and 1.6:1, rounded to whole rows and
  sites as ``flow/floorplan.tcl`` does, or a die margin other than 2.16 um;
- a cell area in the document's outline table other than the one in
  ``flow/outline.tcl``;
- a core size, area, row count, aspect or die size other than the
  document's, to its last digit, or a table without these rows.

The verdict line gives the core and die size, the aspect and the starting
utilization. ``UTILIZATION_TOLERANCE`` (percentage points) and
``FLOORPLAN_DOC`` replace the tolerance and the document, and
``FLOORPLAN_DB`` the database.

Clock arrival at the port registers
-----------------------------------

The check times ``final.odb`` with ``final.spef`` in one OpenROAD session for
each corner, slow and then fast, with only that corner's Liberty read, because
the latencies of two corners loaded together mix. Each session
(``scripts/port_clocks.tcl``) reads the functional SDC with
``::clock_tree_built`` at 1, as sign-off does, propagates the clocks
and reads the SPEF again after the SDC's port loads. The latency of a register
is the late arrival of the rising clock edge at its clock pin, with the SDC's
derates.

The port registers of an interface are the registers whose data input lies in
the fan-out of its inputs (capture) and those whose clock pin starts a path to
its outputs (launch).

========== ========== ============================================ ==========================
interface  clock      inputs                                       outputs
========== ========== ============================================ ==========================
luma_a     core_clk   ``luma_a_valid``, ``luma_a_data``            ``luma_a_ready``
luma_b     core_clk   ``luma_b_valid``, ``luma_b_data``            ``luma_b_ready``
tvec       core_clk   ``tvec_valid``, ``tvec_data``                ``tvec_ready``
mv         core_clk   ``mv_ready``                                 ``mv_valid``, ``mv_data``
cfg        cfg_clk    ``cfg_req``, ``cfg_write``, ``cfg_addr``,    ``cfg_ack``, ``cfg_rdata``
                      ``cfg_wdata``
========== ========== ============================================ ==========================

Two bars apply to each interface at each corner. Both follow from the port
budgets and clock uncertainty of the specification's limits.

Skew
   The spread of latency over the interface's port registers must not
   exceed the setup uncertainty of its clock. The port budgets count from one
   arrival, the mean over the block's registers, and the far register of an
   interface is clocked at that arrival. A spread within one interface is
   then clock error at the boundary that no budget holds, and the setup
   uncertainty is the whole allowance for clock error there.

Insertion delay
   The latest latency of the registers that launch the interface's outputs
   must not exceed the period less the output budget and the setup
   uncertainty. Where the SoC cannot delay the far register by the block's
   insertion delay, for example because one buffer feeds both, that delay
   adds to the output path, and the output path has only the part of the
   cycle that the budget and the uncertainty leave.

========== ======== ============= ============== =========== ==============
interface  period   setup         output budget  skew bar    insertion bar
           (ps)     uncertainty   (ps)           (ps)        (ps)
                    (ps)
========== ======== ============= ============== =========== ==============
luma_a     1,250    37            500            37          713
luma_b     1,250    37            500            37          713
tvec       1,250    37            560            37          653
mv         1,250    37            625            37          588
cfg        10,000   300           4,500          300         5,200
========== ======== ============= ============== =========== ==============

The latency of every register of each clock, and of the port registers of
each clock together, is reported and not judged, because sign-off times the
skew inside the block in its slack. Sign-off also holds each port register
to its distance from the mean arrival (``signoff help timing``, clocks),
which this check does not repeat. The input side has no insertion bar,
because a later clock at a capture register only adds to its setup time, and
its hold is timed by sign-off. The scan ports belong to no interface.

Each session writes every register's early and late latency to
``build/physical_checks/port_clocks/CORNER.tsv``, and the check writes the
figures of each group to ``summary.tsv``. ``PORT_CLOCK_TABLES`` judges the
tables in another folder without running the sessions, and
``PORT_CLOCK_BAR_SCALE`` multiplies every bar.

SLVT share
----------

The check reads ``final.odb`` and counts the standard cells of each Vt
flavour with ``kit_vt_count`` of the technology set-up, which leaves out taps,
fill and decap, and then calls ``kit_check_vt``. It fails when SLVT cells are
more than 28% of the count, when the kit's own cap is looser than 28%, or
when a cell belongs to no known flavour. ``PHYSICAL_DB`` names another
database and ``SLVT_CAP`` another cap.

RC table against extraction
---------------------------

The flow estimates wires from the platform's per-layer table
(``setRC.tcl``, sourced through ``kit(rc_script)``) overlaid by
``tech/rc_table.tcl``, which ``scripts/rc_table.py`` generates from this
check's fit on the final database of run F14 (``doc/backend.rst``, Wire RC).
The check reads the routed
database, sets the table with ``kit_restrict`` as the stages do and reads it
back from the estimator, so it judges the values that the stages use.

It then extracts the database with OpenRCX and the kit's rules
(``rcx_patterns.rules``) at ``-max_res 0``, so that every wire shape is a
segment of its own. For each layer from M2 to M7 a least-squares line is fitted
to the resistance of the segments against their length, and another to their
capacitance, over the segments of at least 1 um. A segment's capacitance is
``getCapacitance`` with a Miller factor of 1, which holds its ground and
its coupling capacitance, as the SPEF total of the net does. Until commit
``7b582f8`` the check added the node's coupling capacitances to that figure
a second time, so its fit and the tables made from it read 24 to 72% too
much capacitance (run D01). The slope
of each line is the layer's unit value, and its intercept the fixed part
at the segment's ends. The clock row fits the wire segments of the clock nets,
on whatever layer, and compares them with the table's clock values. Each unit value must
lie within 5% of the table's. A row with fewer than 100 segments fails as
unmeasured.

The fixed part is reported and not judged, because the table has only a unit
value for each layer and a resistance for each via. The fit is written to
``build/physical_checks/rc_table/layers.tsv``. ``PHYSICAL_DB`` names another
database and ``RC_TOLERANCE`` another bar (as a fraction).

Endpoint slack after global route
---------------------------------

The check times two databases in sessions of their own
(``scripts/endpoint_slacks.tcl``) and lists the worst setup slack of every
endpoint. An endpoint that ends paths of more than one group is listed once,
with its worst slack. The global-route session reproduces the route stage's
own figure, 79.3 ps on the current ``route_global.odb`` as in its route log.

================ =================================== ===================================
                 global route                        signed off
================ =================================== ===================================
database         ``route_global.odb``                ``final.odb``
Liberty          slow and fast, as the route stage   slow alone
parasitics       global-route estimate from the      ``final.spef``
                 guides in the database
constraints      functional SDC, ``scan_en`` free,   functional SDC, ``scan_en``
                 no setup from the scan inputs, as   held at 0
                 in the route stage
slack read at    slow                                slow
================ =================================== ===================================

The 1,000 worst endpoints at global route are looked up by pin name among the
signed-off endpoints. An endpoint that is missing there counts as a miss. The
check passes when at least 95% of them lie within 40 ps. It writes both lists
and ``compare.tsv`` (each endpoint's two slacks) to
``build/physical_checks/endpoints``. ``GLOBAL_SLACKS`` and ``FINAL_SLACKS``
judge other lists without running the sessions, and ``ENDPOINT_COUNT``,
``ENDPOINT_WINDOW_PS`` and ``ENDPOINT_SHARE`` replace the figures of the bar.

Stage margins
-------------

The check reads the last setup line of each stage's log in
``build/flow/logs`` and the setup margin that the stage script sets.

============= ============== ===================================== ========
stage         log            line                                  margin
============= ============== ===================================== ========
placement     ``place.log``  ``place: setup WNS``                  70
clock tree    ``cts.log``    ``cts: setup WNS``                    15
global route  ``route.log``  the last of                           0
                             ``route_global: setup WNS``,
                             ``route_repaired: setup WNS`` and
                             ``route_repaired_again: setup WNS``
============= ============== ===================================== ========

The margin is read from ``set setup_margin`` in ``flow/place.tcl``,
``flow/cts.tcl`` and ``flow/route.tcl``; a stage script that repairs no
setup has no margin. The
signed-off WNS is the worst ``setup_slack_func_CORNER_ns`` figure of
``build/signoff/full/report.json`` when that report is newer than the final
views. Until then the check times the final database itself in the signed-off
session of the endpoint check, and the verdict line says so. The check passes
when each stage's WNS less its margin lies within 25 ps of the signed-off WNS.
``STAGE_LOGS``, ``SIGNOFF_REPORT`` and ``STAGE_WINDOW_PS`` replace the logs,
the report and the bar.

Bad inputs
----------

``make physical-checks-selftest`` (``tests/physical/selftest.sh``) runs each
check on a bad input, and passes only if every one fails with the finding
that the input should cause. The inputs that the project writes are in
``tests/cases/physical``. The SLVT case swaps LVT and RVT cells of the newest
database in ``build/flow`` to their SLVT twins until SLVT is 30% of the cells
(``tests/physical/swap_to_slvt.tcl``) and writes the copy under
``build/physical_checks/selftest``, with the logs of every case.

====================== ====================================== ====================================
case                   bad input                              expected finding
====================== ====================================== ====================================
outline_utilization    tolerance of 0.001 points              ``FAIL utilization``
outline_document       outline table without its rows         ``has no core row``
port_clocks_corrupt    latency ``INF`` in a table             ``is not a clock arrival``
port_clocks_skewed     tables with 52 ps of skew on luma_a    ``luma_a skew 52.0 ps at slow``
vt_swapped             database at 30% SLVT                   ``vt share: FAIL``
rc_unrouted            the placed database                    ``too few to measure``
endpoints_missing      lists with one endpoint missing and    ``1 missing at sign-off``
                       one 60 ps apart (10 endpoints)
endpoints_corrupt      a line without slack and pin           ``is not a slack and a pin``
stages_apart           stage figures of runs P02, C03 and     ``clock tree 74.3 - 10 = 64.3 ps``
                       R03 against 10 ps
stages_unparsed        clock tree log without its line        ``has no setup WNS line``
====================== ====================================== ====================================

The last run caught all ten (``physical checks selftest: PASS``).

Results
-------

``make signoff`` at commit ``d325fa3`` ran the six checks on the final
views of run S02 (the ECO's database of run E01, extracted), after the
sign-off run, whose report the stage check reads.

============ ======================== ======== =============================================
check        database                 result   figures
============ ======================== ======== =============================================
outline      ``place.odb``            PASS     core 348.300 x 217.620 um, aspect 1.6005, die
                                               352.620 x 221.940 um, 52.00% at the start
port clocks  ``final.odb``, SPEF      PASS     worst skew tvec 35.5 ps (bar 37), mv launch
                                               insertion 582.2 ps at slow (bar 588)
SLVT share   ``final.odb``            PASS     5,157 of 107,938 cells, 4.78%
RC table     ``final.odb``            FAIL     platform table against extraction: M2 R
                                               +55%, C -14% to -49% on M2 to M7, clock R
                                               +15% C -13%
endpoints    ``route_global.odb``,    FAIL     899 of 1,000 within 40 ps (89.9%), median
             final views                       17.7 ps, WNS 79.3 ps at global route and
                                               77.2 ps signed off
stages       logs, sign-off report    FAIL     placement -2,341.4, clock tree 43.8 and
                                               global route 74.3 ps less margin, against
                                               77.2 ps
============ ======================== ======== =============================================

The placement figure of that commit is set by paths from ``scan_en`` to the
scan enables, which its place stage timed and sign-off holds constant; the
place stage now leaves the setup of the scan ports out, as the later stages
do. The RC table of that commit was the platform's; the flow now takes the
values of this fit on run S01 (``tech/rc_table.tcl``), which the fit on S02
repeats within 2% (M2's capacitance 0.2147 against 0.2115 fF/um, every other
value within 0.5%).

On the final views of run F01 (commit ``25b40dd``, record S03) the outline
and SLVT share checks were run again and pass (52.00% at the start; 5,161 of
118,356 cells, 4.36%). The other four were not run on those views.

On the final views of run F02 (the ECO E03, flow files of commit
``432e4a0``) five checks ran beside the sign-off run S05, and the stage
check after it:

============ ======================== ======== =============================================
check        database                 result   figures
============ ======================== ======== =============================================
outline      ``place.odb``            PASS     as above, 52.00% at the start
port clocks  ``final.odb``, SPEF      FAIL     mv launch insertion 594.0 ps at slow (bar
                                               588); worst skew tvec 18.5 ps (bar 37); all
                                               ``core_clk`` registers 491 to 641 ps
SLVT share   ``final.odb``            PASS     5,161 of 118,356 cells, 4.36%
RC table     ``final.odb``            PASS     this design's table against extraction:
                                               within 1% on M2 to M6, C -4% on M7, clock
                                               R -5% (bar 5%), by the fit that counted
                                               coupling twice; FAIL by the corrected fit,
                                               C +24% (M7) to +72% (M4), clock C +40%
endpoints    ``route_global.odb``,    FAIL     129 of 1,000 within 40 ps (12.9%), median
             final views                       64.2 ps, sign-off reading on average 73.7
                                               ps above global route; WNS -5.2 ps at
                                               global route and +6.1 ps by the final
                                               views' own timing
stages       logs, sign-off report    FAIL     placement 93.8 ps less 0, 87.7 ps above
                                               the signed-off 6.1 ps; clock tree -13.1
                                               and global route -16.3 ps (within 25)
============ ======================== ======== =============================================

The port clocks miss is new: the registers that launch ``mv_valid`` and
``mv_data`` are clocked 11.8 ps later than in S02's views, and their
latest latency passes the bar that the ``mv`` output budget leaves
(period 1,250 less budget 625 less uncertainty 37). Sign-off's own port
skew check passes (52.1 ps against 62.5 in S04). The endpoint figure shows
that global route, with this design's wire RC, reads the worst setup
endpoints about 74 ps lower than the final extraction does (median
difference 64.2 ps, against 17.7 ps in S02's flow): its setup estimate is
pessimistic by more than the 40 ps window. Its hold estimate errs the other
way (+8.4 ps at global route against -27.7 ps extracted, run F01), so the
ECO makes the hold repair.

Scan shift
----------

The scan shift check simulates the netlist with ``scan_en`` high and shifts
a pattern through each of the sixteen chains that the stitch stage builds
(Galley-ME back end, section Scan chains). It shows that each chain runs
from its ``scan_in`` to its ``scan_out`` through the flip-flops of the chain
list in their listed order, with the listed length and its inversion, and
that the chain list holds every flip-flop of the netlist.

.. code-block:: text

   scripts/scan_shift.sh
   make scan-shift

=================================== ==========================================
input                               use
=================================== ==========================================
``build/flow/final.v``              netlist, written by ``flow/final.tcl``
``build/flow/scan_chains.txt``      chain list, written by
                                    ``flow/scan_stitch.tcl``
``build/kit/kit.tcl``               typical Liberty files of the kit, for the
                                    cell models
``tests/scan/scan_shift_tb.sv``     testbench
``tests/scan/clock_gate_cells.v``   clock gate model
``rtl/models/``                     RAM models
=================================== ==========================================

The options ``--netlist``, ``--chains`` and ``--build`` replace the netlist,
the chain list and the build folder (``build/gate_level/scan``). The make
target runs the script on cores 9 to 12 (``GATE_LEVEL_CPUS``), and Verilator
builds with four jobs.

Cell models
   Yosys ``read_liberty`` writes a model of every cell from the kit's typical
   Liberty, whose functions are those of every corner. It leaves out the
   clock gates, because their Liberty has a statetable and no function, so
   all thirty ``ICG`` cells take the model of
   ``tests/scan/clock_gate_cells.v``: a latch, transparent while ``CLK`` is
   low, holds ``ENA | SE``, and ``GCLK`` is ``CLK`` AND the latch. Cells
   without pins (taps, fill and decap) become empty modules. No cell has a
   delay.

Stimulus
   ``core_clk`` and ``cfg_clk`` are driven from one 100 MHz clock, the shift
   rate of ``constraints/galley_me_shift.sdc``. The clocks are in phase,
   which is safe because no chain crosses between them. ``scan_en`` is high
   from time zero, both resets are held high, ``mv_ready`` is high and every
   other input is 0. Each chain is given its own pseudo-random bit stream
   (xorshift, seeded from the chain number). ``scan_in`` is changed and
   ``scan_out`` sampled 2.5 ns before each rising edge. The shift lasts
   twice the longest listed chain plus 64 cycles.

A bit shifted through ``k`` flip-flops is inverted ``k`` times, so it comes
out of a chain of length ``L`` inverted when ``L`` is odd. After ``N`` edges
the flip-flop at position ``i`` holds on ``Q`` the bit that entered at edge
``N - i``, inverted when ``i`` is odd.

The check fails on any of these conditions.

================ ==================================================================
check            fails when
================ ==================================================================
chain list       a line is not ``chain position instance``, a chain lies outside 0
                 to 15 or is empty, a position is out of order, or an instance is
                 listed twice
flip-flops       the netlist holds a latch, a flip-flop other than ``SDFH``, or a
                 number of flip-flops other than the list's, or a listed instance is
                 not one of its flip-flops
models           a cell of the netlist has no model
chain ends       the delay and polarity at which ``scan_out`` repeats the chain's
                 own stream, searched from 1 cycle to the shift length less 64, are
                 not exactly one, or differ from the listed length and its inversion
chain contents   after the last edge, the ``QN`` of a listed flip-flop, read by its
                 hierarchical name, differs from the expected bit
================ ==================================================================

A pass ends with ``SCAN SHIFT PASS`` and a failure with ``SCAN SHIFT FAIL``
and its reason, after the ``ERROR`` lines of the testbench. The check also
fails when a tool or file is missing, on a Verilator error, on a time-out
(3,600 s for the build, 1,200 s for the run), when the run ends before its
``END`` line or reports other than sixteen chains, and on any line of the
run's output that the script does not recognise.

Bad inputs
~~~~~~~~~~

``make gate-level-selftest`` runs ``scripts/scan_shift_selftest.sh``, which
passes only when the check fails on each of these inputs with the reason
given.

============== ============================================== ==========================
input          made by                                        expected failure
============== ============================================== ==========================
swapped links  ``tests/scan/swap_links.py`` exchanges the     ``2 of 16 chains wrong``
               scan inputs of the first two chains of equal
               length at position 100, so both lengths stay
               as listed
short list     the last line of the chain list left out       ``19421 flip-flops listed``
============== ============================================== ==========================

Results
~~~~~~~

The check has been run on netlists written with ``write_verilog`` from the
back end's stitch, clock tree and global route databases, each with the
chain list of the same stitch run, on four cores, and on the clock tree and
global route databases of a later back-end run with its own chain list, and
on the final netlists of runs S02 and F01. The global route netlists hold the
clock tree and 11,619 and 11,731 hold buffers (``HB4xp67``). Verilator took
2.2 GB to build each netlist.

====================== ======= ========== ======= ======= ====================
netlist                chains  flip-flops build   shift   result
====================== ======= ========== ======= ======= ====================
``stitch.odb``         16      19,422     133 s   under   ``SCAN SHIFT PASS``,
                                                  1 s     2,644 shift cycles
``cts.odb``            16      19,422     119 s   under   ``SCAN SHIFT PASS``
                                                  1 s
``route_global.odb``   16      19,422     129 s   under   ``SCAN SHIFT PASS``
                                                  1 s
``cts.odb``, later run 16      19,422     133 s   under   ``SCAN SHIFT PASS``
                                                  1 s
``route_global.odb``,  16      19,422     138 s   under   ``SCAN SHIFT PASS``
later run                                         1 s
``final.v``, F01       16      19,422     179 s   under   ``SCAN SHIFT PASS``
                                                  1 s
====================== ======= ========== ======= ======= ====================

Chains 0 to 14 measured 1,289 flip-flops and an odd inversion, except chain
7 with 1,290 and an even one, and chain 15 measured 86 and an even one, each
as listed. On the bad inputs of the stitch netlist the check ended with
``SCAN SHIFT FAIL: 2 of 16 chains wrong after 2644 shift cycles`` (chains 0
and 1 exchanged at position 100, where neither pattern reached its own
``scan_out``) and ``SCAN SHIFT FAIL: 19421 flip-flops listed in
build/gate_level/selftest/scan/short_chains.txt, 19422 in ...``.

Limits
~~~~~~

The simulation has no delays, so it shows the connections and the order of
the chains and not the timing of the shift, which the shift mode of
sign-off covers. Capture is not simulated and no test patterns are
generated. Both clocks are driven in phase, and the ``cfg_clk`` chain is
shifted alongside the others, not alone.

Idle power
----------

The idle power check measures the standard-cell power of the block in idle
and at full load on the final netlist with its extracted parasitics, and
holds the idle figure to the specification's limit of 15% of full load. The
activity comes from the testbench runs ``idle`` and ``workload``
(Galley-ME testbench, section Figures) on the netlist.

.. code-block:: text

   scripts/idle_power.sh
   make idle-power

=================================== ==========================================
input                               use
=================================== ==========================================
``build/flow/final.v``              netlist
``build/flow/final.spef``           extracted parasitics, written by
                                    ``flow/final.tcl``
``design.json``                     bench files and the period of
                                    ``core_clk``
``constraints/galley_me_func.sdc``  clocks, loads and drivers
``tests/power/power_top.sv``        wrapper that dumps the activity
``scripts/idle_power.tcl``          power analysis in OpenROAD
=================================== ==========================================

The options ``--netlist``, ``--spef`` and ``--build`` replace the netlist,
the parasitics and the build folder (``build/gate_level/power``). With
``--spef none`` no parasitics are read, which serves only during
development. ``--idle-saif`` and ``--workload-saif`` take the activity of a
window from a file instead of a simulation.

Activity
~~~~~~~~

The bench of ``design.json`` is built with Verilator on the netlist, with the
cell models of the scan shift check, under the wrapper ``power_top``, which
places ``galley_me_tb`` as ``bench``. The bench itself writes no file. Given
``+saif=FILE``, the wrapper dumps the activity of every net and cell pin
(``--trace-saif --trace-underscore``), and given ``+stop_ns=T`` it ends the
simulation at ``T``. The internal signals of the cell models are left out of
the dump, because only pins are annotated and tracing them made the workload
dump nine times slower.

Each run is made three times at the period of ``core_clk`` in
``design.json``. The first must end with ``BENCH PASS`` and gives the window
from its ``FIGURE`` lines. The other two dump and end at the start and at the
end of the window. Verilator counts SAIF activity from time zero whatever the
time of ``$dumpvars``, so the activity of the window is the difference of the
two dumps (``scripts/idle_power_saif.py``). The difference is refused when
the two files differ in structure, when a count falls, or when its duration
is not that of the window.

========== ============================================ ============
run        window                                       length
========== ============================================ ============
idle       from ``idle_start_ns`` to ``idle_end_ns``,   4,000 cycles
           with the enable clear and the clocks running
workload   from ``workload_start_ns`` to                two rows of
           ``workload_end_ns``, the first to the last   480 blocks
           result
========== ============================================ ============

Power
~~~~~

For each window a fresh OpenROAD session reads the kit's LEF, the typical
Liberty, the netlist, the functional SDC with propagated clocks and the SPEF,
then the SAIF of the window under the scope ``power_top/bench/dut``. It
writes ``report_activity_annotation`` and ``report_power`` to
``build/gate_level/power/reports``. The typical corner is the default of the
sign-off power check. The Liberty files are those of the kit view
(``kit(lib,typical)`` and ``kit(macro_lib)``), all in
``$FLOW_HOME/platforms/asap7/lib/NLDM``.

============================================================ ==========================
Liberty                                                      cells
============================================================ ==========================
``asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_211120`` logic
``asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_TT_nldm_220122``         inverters and buffers
``asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123``            flip-flops and clock gates
``fakeram7_64x256``, ``fakeram7_256x32``                     RAMs, typical view only
============================================================ ==========================

The standard-cell power is the sum of the groups Sequential, Combinational
and Clock of ``report_power``. The Macro group, the 22 RAMs, is left out of
the ratio and reported beside it. The Pad group is empty.

================ ==================================================================
check            fails when
================ ==================================================================
bench            a run on the netlist does not end with ``BENCH PASS``, prints no
                 window, or a dump run prints an ``ERROR`` line or ends early
activity         the two dumps of a window differ in structure or their difference
                 does not cover the window
annotation       fewer than 95% of the pins are annotated from the SAIF in either
                 window
power            the SPEF reader gives a warning, or a group line of ``report_power``
                 is missing
ratio            the idle standard-cell power exceeds 15% of the full-load figure
================ ==================================================================

A pass ends with ``IDLE POWER PASS`` and both figures, a failure with ``IDLE
POWER FAIL`` and its reason. The check also fails when a tool or file is
missing, on a Verilator or OpenROAD error, and on a time-out (3,600 s for
the build and each dump run, 1,800 s for each full run and each power
session).

Bad inputs
~~~~~~~~~~

``make gate-level-selftest`` also runs ``scripts/idle_power_selftest.sh``,
which reuses the activity of the last ``make idle-power`` and passes only
when the check fails on each of these inputs with its ratio.

============== ================================================ ================
input          made by                                          expected failure
============== ================================================ ================
busy idle      the workload window's SAIF given as idle          ratio 100%
stopped clock  the workload window's SAIF with every toggle      ratio above 15%
               count set to 0 (``idle_power_saif.py stopped``)
============== ================================================ ================

Results
~~~~~~~

On the final netlist and extraction of run S02 the check passes, at commit
``d325fa3`` in ``make signoff``:

.. code-block:: text

   idle     standard cells    2.644 mW (sequential 0.937, combinational 0.098, clock 1.609), macros 2.836 mW, 374767 of 374767 pins annotated
   workload standard cells   39.135 mW (sequential 14.031, combinational 13.730, clock 11.374), macros 50.300 mW, 374767 of 374767 pins annotated
   IDLE POWER PASS: idle standard-cell power 2.644 mW is 6.76% of full load 39.135 mW (limit 15%)

On the final netlist and extraction of run F02 (the ECO E03, flow files of
commit ``432e4a0``) it passes at 6.79%:

.. code-block:: text

   idle     standard cells    2.743 mW (sequential 0.937, combinational 0.102, clock 1.704), macros 2.836 mW, 395603 of 395603 pins annotated
   workload standard cells   40.406 mW (sequential 13.721, combinational 14.672, clock 12.013), macros 50.300 mW, 395603 of 395603 pins annotated
   IDLE POWER PASS: idle standard-cell power 2.743 mW is 6.79% of full load 40.406 mW (limit 15%)

On run S01's views, at commit ``05d6684``, it read 6.77% (2.643 of 39.059
mW); the bench took 487 s to build and the whole check 15 minutes on four
cores. The clock group is 1.609 mW of the idle figure. Before that commit the bench did not build on the final
netlist, because Verilator 5.046 stopped with an internal error (V3Localize)
on a ``fork`` with ``join_none`` around a register read. That read and the
core reset beside it now run as the two branches of a plain ``fork`` and
``join``, with the same order and checks.

====================== ============== ========= ========= ====== ===========
netlist                parasitics     idle      full load ratio  run time
====================== ============== ========= ========= ====== ===========
``stitch.odb``         none           2.992 mW  43.413 mW 6.89%  9 min 33 s
``cts.odb``            none           2.418 mW  31.745 mW 7.62%  10 min 49 s
``route_global.odb``   global route   2.686 mW  39.695 mW 6.77%  12 min 23 s
                       estimate
``route_global.odb``,  global route   2.685 mW  39.569 mW 6.79%  12 min 44 s
later run              estimate
====================== ============== ========= ========= ====== ===========

Every pin was annotated from the SAIF in each window (373,513 pins on the
global route netlist of the later run). On that netlist the idle figure is
1.650 mW in the Clock group, 0.937 mW in the Sequential group and 0.098 mW
in the Combinational group, so the clock tree up to the gates and the
ungated registers take most of it. The RAMs' typical-only Liberty gives them
an estimated 2.836 mW in idle and 50.300 mW at full load, which is left out
of the ratio. The Verilator build took 502 s with a peak of 2.7 GB, and the
workload dump 89 s.

On the bad inputs, with the activity of the ``stitch.odb`` run, the check
ended with ``IDLE POWER FAIL: idle standard-cell power 43.413 mW is 100.00%
of full load 43.413 mW (limit 15%)`` for busy idle and with ``IDLE POWER
FAIL: idle standard-cell power 2.992 mW is 108.55% of full load 2.757 mW
(limit 15%)`` for the stopped clock.

Limits
~~~~~~

The simulation has no delays, so glitches are not counted, as in the
sign-off power check. The figures are at the typical corner. Leakage at SS
is about seven times that at TT, so at the slow corner the idle figure, in
which leakage has a larger share, would stand higher against full load. The
RAMs' power is left out, and their Liberty is a typical estimate. The
window edges are taken in whole nanoseconds as the bench prints them.

Results on F03
--------------

The own checks ran on run F03's final views beside its sign-off run S07,
with the flow files of commit ``5bf3ba2``:

============ ======================== ======== =============================================
check        database                 result   figures
============ ======================== ======== =============================================
outline      ``place.odb``            PASS     52.00% at the start
port clocks  ``final.odb``, SPEF      PASS     mv launch insertion 503.7 ps at slow (bar
                                               588); worst skew tvec 21.8 ps (bar 37); all
                                               ``core_clk`` registers 435 to 576 ps
SLVT share   ``final.odb``            PASS     5,158 of 114,639 cells, 4.50%
RC table     ``final.odb``            PASS     within 3% on M2 to M7 and the clock nets
endpoints    ``route_global.odb``,    PASS     970 of 1,000 within 40 ps (97.0%), median
             final views                       12.7 ps, WNS +1.0 ps at global route and
                                               +14.5 ps by the final views' own timing
idle power   final netlist, SPEF      PASS     2.453 of 39.052 mW at TT, 6.28% (estimate)
scan shift   final netlist            PASS     16 chains, 19,422 flops
four-state   RTL                      PASS     all seven control outputs
============ ======================== ======== =============================================

On S07's report the stage-margin check passed (placement 20.0 ps, tree
13.4 ps, global route -4.0 ps against +14.5 ps), and the views check passed
on F03's views (192 arcs within 0.5 ps and 4 ps).
