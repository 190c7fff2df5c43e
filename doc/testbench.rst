Galley-ME testbench
===================

The top-level testbench (``tb/galley_me_tb.sv``) places one ``galley_me`` as
``dut`` and plays the parts around it: the frame-fetch DMA on the two luma
inputs and the temporal-vector input, the interpolator on the result output,
and the register master on ``cfg_clk``. Every test configures the block
through the register port from the case's parameters, sets the enable and
compares each result beat, in order, with the case's expected beats. A run of
the bench carries one test or several in turn. The bench is
written from the specification, the interface document and Galley-ME
verification, and uses no internal signal of the design.

======================= ==================================================
file                    function
======================= ==================================================
``tb/galley_me_tb.sv``  clocks, resets, the tests and every port check
``tb/luma_source.sv``   one luma input of the DMA (frame A or frame B)
``tb/tvec_source.sv``   the temporal-vector input of the DMA
``tb/result_sink.sv``   result output, comparison and result timing
``tb/cfg_master.sv``    four-phase register master and its port checks
======================= ==================================================

The four models are also used by the frame testbench of the four-state check
(Galley-ME checks, section Four-state check), so they are written for Icarus
Verilog 13 as well as for Verilator.

Building and running
--------------------

The sign-off command builds the bench with Verilator and runs it once for
each run listed in ``design.json``, from the project's root:

.. code-block:: text

   signoff run signoff/galley_me.toml --only design,bench

A run can be repeated by hand with the same build. The clock gate cell
``ICGx1_ASAP7_75t_L`` needs a simulation model, which the sign-off command
takes from the kit (``models.sv`` beside its build log):

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module galley_me_tb \
       $(cat rtl/files.f) rtl/models/*.sv tb/*.sv models.sv
   obj_dir/Vgalley_me_tb +test=stalls +case=stalls +period_ns=1.25
   obj_dir/Vgalley_me_tb +test=core_reset,reset_access +period_ns=1.25

================ ================================================================
plusarg          meaning
================ ================================================================
``+test=LIST``   the tests of the run in order, separated by commas (see
                 Tests), ``workload`` if absent
``+case=LIST``   one case for each test, read from ``NAME.params.hex``,
                 ``NAME.tvec.hex`` and ``NAME.expect.hex``, each test's own
                 name if absent
``+cases=DIR``   folder of the case files, ``tests/cases`` if absent
``+period_ns=P`` period of ``core_clk`` in ns, 1.25 if absent
================ ================================================================

Each test starts with a line that names it and its case, and ends with a line
of its own, ``TEST PASS`` with its core cycles or ``TEST FAIL`` with its number
of errors. The run ends with ``BENCH PASS`` when every test has passed, and
otherwise with ``BENCH FAIL``, the number of errors and the failed tests.
Errors are printed on ``ERROR:`` lines. In each test the bench prints its own
errors up to the 30th and the result mismatches up to the tenth. A case file
that is missing or holds the wrong number of words fails its test at once, and
the tests after it in the run are failed as not run. The watchdog stops a run
in the same way. A failed assertion in the RTL stops the simulation, so the
test that was running prints no verdict and the tests after it do not run.
The twelve runs take about 2.2 s of simulation together at RTL.

Stimulus
--------

``core_clk`` takes its period from ``+period_ns``. ``cfg_clk`` runs at
10.026 ns and starts 2.719 ns after ``core_clk``, so that its edges drift
through every phase of the core clock (a full sweep every 48 cycles of
``cfg_clk``) rather than keeping one fixed phase. Both resets are asserted at
time zero and released between clock edges after six cycles of ``cfg_clk``.
Mid-run resets are also asserted and released between edges.

The DMA and the result sink start once both resets have ended, so nothing is
sampled from the block before its reset has acted. Between two tests of a run
the bench waits until every input has sent its whole case, then stops the DMA
and the sink and resets both domains in the same way. The next test starts
from the first beat of its own case, with its stall sequences seeded afresh,
so it sees the block as it would after power-up.

Luma inputs
   Each luma input sends every frame of the case as Galley-ME verification
   (section Synthetic pictures) defines it, from the texture or the ramp as
   the case selects: strips in frame order, 42 beats a strip, ``W+8`` strips
   a block row, edges replicated, the frame mark in bit 80 of the frame's
   first beat. Bits 127 to 81 carry random data, and so does the whole data
   bus while ``valid`` is low, because the block must ignore both.

Temporal vectors
   The temporal-vector input sends the beats of ``NAME.tvec.hex`` in order. A
   test can hold it back before a given beat.

Result sink
   The sink behaves as the interpolator would. It restarts its block count
   only on a result that carries the frame mark, and takes the frame, block
   row and column of every result from that count. A mark moves the sink on
   to the next frame, or to the first frame that the DMA streams can begin
   after a disturbance when that lies further ahead, so that frames abandoned
   before their first result are passed over. A reset of the core or a new
   enable never restarts the count.

Gaps and back-pressure
   In each cycle in which an input has no beat waiting, a new beat is
   presented unless a draw from its own pseudo-random sequence falls below
   the case's stall chance (words 14 to 16 of the parameters). The result
   sink lowers ``mv_ready`` with the chance of word 17. The four sequences are
   seeded from word 18 and do not use ``$urandom``, so a test repeats exactly
   whatever the simulator's seed. The three inputs are independent, so each
   presents its marked beat without waiting for another. A waiting beat stays
   at its port through a core reset and while the enable is clear.

Register master
   An access raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` at an edge of ``cfg_clk``, holds them until ``cfg_ack`` is
   seen high, takes ``cfg_rdata`` at that edge, then lowers ``cfg_req`` and
   waits for ``cfg_ack`` to fall. A test can keep the request high for a few
   more edges after the acknowledge. A reset of the register port drops the
   request at the next edge unless the test asks for it to be held.

Checks in every test
--------------------

Values are sampled at the rising edge of their own clock, before the block's
registers change.

- Every result beat equals the expected beat at the position that the frame
  marks give it. The first ten mismatches are printed with frame, block row,
  column, expected and seen values, and a mismatch that is the next result of
  an abandoned frame is named as such.
- The first result of the test and the first result after every core reset
  and every new enable carry the frame mark. A frame may end before its last
  result, with the next mark, only after a reset or a clear of the enable.
- No result beat arrives beyond the blocks of its frame or beyond the expected
  ones, and none is missing 200 cycles after the last.
- ``mv_valid`` does not fall and ``mv_data`` does not change while a beat
  waits with ``mv_ready`` low, except during a core reset, which withdraws a
  waiting beat.
- The bench's own inputs obey the same rule.
- No output of the block is unknown once its reset has acted.
- ``luma_a_ready``, ``luma_b_ready``, ``tvec_ready`` and ``mv_valid`` are
  low from the fourth core edge after ``core_rst_n`` falls to the third edge
  after it rises.
- The three ready outputs are low while the enable is known to be clear, from
  four core cycles after a write of ``CONTROL`` = 0 has completed until a
  write of 1 is raised, and from the power-up reset to the first enable.
- ``cfg_ack`` and ``cfg_rdata`` are low during a reset of the register port,
  on the same edge count.
- ``cfg_rdata`` is zero while ``cfg_ack`` is low and on the acknowledge of a
  write, ``cfg_ack`` rises only for a raised request and falls only after the
  request has fallen.
- ``cfg_rdata`` does not change while ``cfg_ack`` stays high.
- A marked beat passes on an input only once each of the three inputs has
  presented the marked beat of that frame, since a marked beat must wait at
  its port until the frame begins.
- ``STATUS`` reads as running in mid-frame in ``workload`` and ``stalls``,
  and the frame count is checked at the end of every test.
- A watchdog ends the run with ``BENCH FAIL`` when no beat passes on any
  stream and no register access completes for 20,000 core cycles, or when one
  test has run for 400,000 core cycles.

Runs
----

``design.json`` lists twelve runs, each with the same list for ``+test`` and
``+case``. Ten of them carry one test: ``workload``, ``stalls``, ``fade``,
``edges``, ``conflict``, ``mismatch``, ``cfg_reset``, ``registers``, ``idle``
and ``weak``. The two others carry related tests in turn:

============================= =================================================
run                           tests, in order
============================= =================================================
``core_reset,reset_access``   ``core_reset``, ``reset_access``
``enable,late_clear,restart`` ``enable``, ``late_clear``, ``restart``
============================= =================================================

``restart`` relies on the assertions in the RTL and comes last in its run,
because a failed assertion stops the simulation and would leave out the tests
after it. ``workload`` and ``idle`` have runs of their own, so that
their figures and the power windows do not depend on another test.

Tests
-----

Each test uses the case of its own name, written by the reference model's case
generator. ``restart`` also uses ``restart_3`` to ``restart_6``.

================ =================================================================
test             stimulus and checks beyond those of every test
================ =================================================================
``workload``     Two rows of 480 blocks without stalls. Prints the throughput
                 figures and fails if ``slot_cycles`` exceeds 48 or
                 ``block_cycles`` exceeds 51.4.
``stalls``       Random gaps on every input and back-pressure on the output. A
                 quarter into the frame, FRAME_SIZE, PENALTY, UPDATE0 and UPDATE2
                 are written with other values, which must not reach the frame
                 in progress (with more frames in the case they are restored
                 before the frame ends).
``fade``         Gain and offset between the frames.
``edges``        Candidates at the corners of the search range at the first and
                 last block of each row, temporal vectors beyond the range.
``conflict``     The worst candidate sequence for bank conflicts with strips at
                 full rate. The mean interval between results within a row must
                 not exceed 48 cycles, and the case must have no stalls.
``mismatch``     Unrelated frames, costs saturated at 65,535.
``core_reset``   Eight frames of 16 by 6 blocks and four core resets, each
                 followed by a frame that must match in full. The first reset
                 falls in mid-frame with a result held waiting by ``mv_ready``
                 and an unmarked beat waiting on every input (the temporal
                 vectors at beat 24 of 48). The DMA keeps those beats at the
                 ports through the reset and until the enable is set again. A
                 write to PENALTY is raised during the reset, so the core sees
                 it from the first cycle after the reset. It must be
                 acknowledged only after the reset ends, and its value must read
                 back. The other registers must read their reset values. The
                 second reset falls in the last block row, once the
                 temporal-vector input has taken every beat of the frame and
                 shows the marked beat of the next frame. The third stops the
                 temporal vectors half-way into a frame, clears the enable while
                 that frame waits for them, and resets the core from idle, with
                 the temporal-vector input still inside the frame when the reset
                 ends. This reset falls just after a read of FRAME_SIZE is
                 acknowledged, while the register master still holds the
                 request for four more ``cfg_clk`` edges, and the read data must
                 keep the configured size until ``cfg_ack`` falls. The fourth
                 holds back the last temporal-vector beat of a frame and resets
                 the core once the luma inputs have passed the first strip of
                 the last block row. After the second and the fourth reset the
                 next frame must be the one after the disturbed frame.
``reset_access`` Register accesses caught by a core reset. FRAME_SIZE is written
                 with 0x009B00DC before each access. A read of FRAME_SIZE and a
                 write of PENALTY are each raised while a core reset of 20 to 34
                 cycles falls in each of the five ``cfg_clk`` cycles after the
                 request, 0.4, 2.9 and 5.4 ns into the cycle. Each access is also
                 raised during one core reset and caught by a second one that
                 falls 0.3 to 25.3 ns after the first ends, and must not be
                 acknowledged during the first. A read must return 0x009B00DC or
                 the reset value 0x010E01E0, and the reset value only with an
                 acknowledge after the reset. An acknowledge during a reset must
                 come within three ``cfg_clk`` cycles of the reset acting. After
                 each reset FRAME_SIZE must read its reset value and PENALTY the
                 value written, or its reset value after a read. Then one frame of
                 4 by 1 blocks is checked.
``cfg_reset``    A register port reset with a write in flight, in mid-frame. The
                 frame in progress must complete unchanged. A read is raised in
                 the first ``cfg_clk`` cycle after the reset ends, and every
                 register must keep its value. After the last frame a second
                 reset is applied with a write raised during it and held, which
                 must be carried out and acknowledged after the reset.
``enable``       Four frames of 16 by 6 blocks. The enable is cleared in
                 mid-frame while strips stream at full rate and an unmarked
                 temporal-vector beat waits at its port, and set again while
                 every input still holds an unmarked beat. The frame after must
                 match in full. In the frame after that the enable is cleared
                 while a result waits on the output, which must still be
                 delivered, and set again. Each time STATUS must show neither
                 running nor aligning, and after the enable is set again every
                 later whole frame must match.
``late_clear``   Frames of 4 by 1 blocks with ``mv_ready`` high. After one whole
                 frame, CONTROL is cleared once in each frame, one cycle later
                 each time, from 636 to 668 cycles after the frame begins, and set
                 again. The bench holds back the marked temporal-vector beat so
                 that the frame begins at the planned offset. The offset is
                 counted to the first core edge after the second ``cfg_clk`` edge
                 of the CONTROL request, so it is a whole number of cycles
                 whatever the phase between the clocks. STATUS frames done must
                 rise by one exactly when all four results of the frame were
                 delivered, and the clears must leave some frames whole and cut
                 others short. The frames after the last clear must match in full.
``restart``      Frames that begin straight after a clear or a short core reset,
                 while the assertions in the RTL watch the recursion bound. Frames
                 of 8 by 1 blocks go in pairs. The first of a pair is cleared 612
                 to 688 cycles after its begin, one cycle later in each pair, with
                 ``mv_ready`` low from the begin, and the DMA gives up the rest of
                 that frame. STATUS must not count it. The second frame begins as
                 soon as CONTROL is set again and must match in full. Then, in
                 frames of 3 to 6 by 1 blocks, a core reset of 3 to 16 cycles
                 falls while a result waits on the stalled output and every input
                 is through the frame. The next frame begins as soon as the block
                 is configured and enabled. After each clear and reset the new
                 frame must begin before the write of CONTROL is acknowledged, and
                 every delivered result must match the model.
``registers``    Reset values, all ones and all zeros in every register, the
                 FRAME_SIZE clamping (width 0, 1, 481 and 511 read as 2, 2, 480
                 and 480, height 0, 271 and 300 as 1, 270 and 270), reserved bits
                 reading zero, a write to read-only STATUS, ``cfg_addr[1:0]``
                 ignored, and seven unmapped addresses (read zero, write
                 acknowledged and without effect). Then one frame is checked.
``idle``         One frame, then the enable is cleared and the clock runs for
                 4,000 cycles with ``mv_valid`` and the ready outputs low.
``weak``         One frame of the ramp picture, 12 by 8 blocks, motion (+5, 0),
                 with the temporal penalty at zero and the other three at 0x40.
                 In block rows 0 and 4 candidates 5 and 6 point 16 rows down
                 into the flat band and candidates 7 and 8 carry the true
                 vector. Without the weak-pixel rule a flat candidate would cost
                 nothing and win on its lower index. The expected beats come
                 from the model, in which the true vector wins every inner block
                 of those rows in both directions.
================ =================================================================

After a reset of the core or a cleared enable, the bench finds the first
frame that can begin from the positions of its three inputs, since an input
inside a frame drops its beats up to the next mark. The result sink takes that
frame for the next frame mark. Inputs that would align on different frames are
an error, because it means that a marked beat passed and was lost.

Figures
-------

================================ ===============================================
line                             meaning
================================ ===============================================
``FIGURE slot_cycles N``         ``workload``: mean interval between consecutive
                                 results of the same block row, in core cycles,
                                 taken when each beat first appears on ``mv``
``FIGURE block_cycles N``        ``workload``: interval between the last results
                                 of rows 0 and 1, divided by the width
``FIGURE workload_start_ns N``   ``workload``: time of the first result
``FIGURE workload_end_ns N``     ``workload``: time of the last result
``FIGURE idle_start_ns N``       ``idle``: start of the idle interval
``FIGURE idle_end_ns N``         ``idle``: end of the idle interval
``FIGURE cycles N``              every run: core cycles from the end of the
                                 power-up reset to the end of the run
================================ ===============================================

The sustained part of ``workload`` and the idle interval are the windows for
the full-load and idle power.

Not covered
-----------

The bench sees only the ports. The recursion latency, the bank access rule
and the write-queue bound are asserted inside the RTL. ``scan_out`` is not
compared, because it is tied low in the RTL and driven by the chains in the
netlist. A clear of the enable in the exact cycle in which a frame begins
cannot be aimed at from the register port and is not run here. The
sequencer's unit test runs it (verification document, section Sequencer unit
test).
