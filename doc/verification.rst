Galley-ME verification
======================

The block is verified by a self-checking top-level testbench against a
bit-exact reference model. The model (``model/galley_me_model.py``) computes
the results of every frame from the specification. Its case generator
(``model/make_cases.py``) writes the test cases into ``tests/cases/``, and the
testbench (``tb/galley_me_tb.sv``) plays the frame-fetch DMA, the interpolator
and the register master, and compares every result beat.

Synthetic pictures
------------------

The luma is generated inside the testbench, and by the model in the same way,
so that the case files stay small. The texture is a 32-bit integer hash of the
pixel position, with every product and sum taken modulo 2^32 and ``>>`` a
logical shift:

.. code-block:: text

   texture(seed, x, y):
       h = x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D
       h = h xor (h >> 15)
       h = h * 0x2C1B3C6D
       h = h xor (h >> 12)
       h = h * 0x297A2D39
       h = h xor (h >> 15)
       return h and 0xFF

Here ``x`` and ``y`` may be negative and are taken in two's complement.

A case that tests the weak-pixel rule of the cost uses a ramp picture instead.
Bands of 16 rows alternate between a noisy triangle ramp along ``x``, whose
gradient is horizontal and strong, and a flat level of 128, whose gradient is
zero. Here ``mod`` gives a result from 0 to the divisor less one, also for
negative ``x`` and ``y``:

.. code-block:: text

   ramp(seed, x, y):
       if (y + 4) mod 32 >= 16:
           return 128
       phase = x mod 64
       return 32 + 6 * min(phase, 64 - phase) + (texture(seed, x, y) mod 3) - 1

A block in a block row ``r`` with ``r mod 4 = 0`` lies wholly on the ramp,
apron rows included, and the block 16 rows below it lies wholly in the flat
band.

The bank-conflict case uses a flat picture, 128 everywhere, in both frames,
so that every cost is its penalty alone.

Frame ``f`` of a case (counted from 0) uses ``seed_a = seed + f`` and
``seed_b = seed_a + seed_b_offset``. With ``picture`` the texture, the ramp or
the flat picture, as word 19 of the parameters selects, and for picture positions
``0 <= x < 8W`` and ``0 <= y < 8H``:

.. code-block:: text

   A(x, y) = picture(seed_a, x, y)
   B(x, y) = clamp(((gain * picture(seed_b, x - mx, y - my)) >> 4) + offset, 0, 255)

with ``>>`` an arithmetic shift. The DMA sends the edge-replicated picture, so
a strip pixel at column ``x`` and row ``y`` is the picture's pixel at
``clamp(x, 0, 8W-1)`` and ``clamp(y, 0, 8H-1)``.

Case files
----------

A case ``NAME`` has three files in ``tests/cases/``, read with ``$readmemh``,
one hexadecimal word to a line and no comments.

``NAME.params.hex``
   32-bit words in this order. Signed values are in two's complement.

   ===== ==================================================================
   word  content
   ===== ==================================================================
   0     width ``W`` in blocks
   1     height ``H`` in blocks
   2     number of frames
   3     ``seed``
   4     ``seed_b_offset``
   5     ``gain`` (16 is unity)
   6     ``offset``
   7     ``mx``
   8     ``my``
   9     PENALTY register value
   10-13 UPDATE0 to UPDATE3 register values
   14    chance in 256 that luma A has no beat ready in a cycle
   15    the same for luma B
   16    the same for the temporal vectors
   17    chance in 256 that ``mv_ready`` is low in a cycle
   18    seed of the stall pattern
   19    picture: 0 for the texture, 1 for the ramp, 2 for the flat picture
   ===== ==================================================================

``NAME.tvec.hex``
   64-bit temporal-vector beats, ``H * ceil(W/2)`` a frame, frames in order,
   exactly as they are sent (frame mark included).

``NAME.expect.hex``
   64-bit result beats, ``H * W`` a frame, frames in order.

Files of generated cases are committed with the generator and carry no
header, because ``$readmemh`` reads only data. ``make cases`` writes them
again, and CI checks that they are unchanged.

Runs
----

================== ============================================================
run                purpose
================== ============================================================
``workload``       sustained traffic, two rows of 480 blocks, no stalls; prints
                   ``FIGURE slot_cycles`` and ``FIGURE block_cycles``; the
                   activity for power
``stalls``         random gaps on every input and back-pressure on the output
``fade``           gain and offset between A and B
``edges``          candidates at +32 and -32 at the first and last block of
                   each row, temporal vectors beyond the range
``conflict``       the worst candidate sequence for bank conflicts while strips
                   stream at full rate
``mismatch``       unrelated frames, costs above 65,535
``core_reset``     core reset alone in mid-traffic, access in the first cycle
                   after it ends. Unmarked beats are held at every input
                   through the reset, and two more resets fall in the last
                   block row, one before and one after the temporal vectors of
                   the frame are complete. Another reset falls from idle
                   while a register read is acknowledged, and the read data
                   must hold until the acknowledge falls. The frame after each
                   reset is checked in full. The same run then carries
                   ``reset_access``: reads and writes caught by a core reset
                   falling in each of the five ``cfg_clk`` cycles after the
                   request, and requests raised in one core reset and caught
                   by a second
``cfg_reset``      register port reset alone in mid-traffic, access in the
                   first cycle after it ends
``enable``         enable cleared in mid-frame and set again while unmarked
                   beats wait at the inputs. The frame after each new enable
                   is checked in full. The same run then carries
                   ``late_clear`` (clears across the end of a frame against
                   STATUS frames done) and ``restart`` (frames that begin
                   straight after a clear or a short core reset, with the
                   assertions on)
``registers``      reset values, read back, clamping, unmapped addresses
``idle``           clock running with estimation off, for the idle power
``weak``           reference blocks on a strong ramp, with a flat candidate
                   ahead of the true vector in the temporal class
================== ============================================================

Every run follows the results by their frame marks, as the interpolator does,
so a result that arrives out of place after a reset or a new enable fails the
run.

Sequencer unit test
-------------------

A clear of the enable in the exact cycle in which a frame begins cannot be
aimed at from the register port, because the enable reaches the core through
a synchroniser. ``make sequencer-test`` (``scripts/sequencer_test.sh``)
therefore simulates ``sequencer`` alone with Icarus Verilog and drives its
synchronised ``enable`` directly (``tests/sequencer/sequencer_r18_tb.sv``).
The bench plays the three stream inputs as the microarchitecture document
describes them (registered ``ready``, marks reported while aligning, buffers
that always have room), a DMA that sends frames of 2 by 1 blocks, and simple
models of the window side, the vector store and the result output. The
registers hold the 2 by 1 size only in the first cycle in which the three
marks are present, and the penalties and update table change in every cycle,
so a copy taken in any other cycle is seen.

=============== ============================== ===============================================
case            last cycle with the enable set expected outcome
=============== ============================== ===============================================
``begin_clear`` the frame-begin cycle          The frame begins and is abandoned in the next
                                               cycle. Its marked beats are taken and lost.
``early_clear`` the cycle before it            No frame begins. The marked beats stay at the
                                               ports and begin the frame after the new enable.
``late_clear``  the first cycle of the frame   The frame is abandoned one cycle later, also
                                               with its marked beats.
=============== ============================== ===============================================

A frame that begins must raise ``frame_running`` in the cycle after it begins,
with the configuration of the frame-begin cycle, and enable all three inputs
in that cycle. When it is abandoned, ``frame_running`` must stay high until the
first cycle with the enable clear and then fall. Each input must take exactly
its marked beat, no block may start, and ``frames_done`` must stay at zero. In
every case the sequencer must then be neither aligning nor running until the
enable is set again, every clock-gate enable must be low from the eighth cycle
after the clear, and no input may take a beat after an idle cycle. Once the
enable is set again, the sequencer must align in the next cycle, and the next
frame must begin in the first cycle in which the three marks, the enable and
aligning meet. That frame must take exactly 420 beats on each luma input and
one on the temporal-vector input, start both blocks, end when its second
result is queued and raise ``frames_done`` to 1. The test passes on the RTL.

The test covers the sequencer only. The units around it are bench models
written from the microarchitecture document, so a disagreement between them
and the sequencer is not seen, and the path of the enable through the
register port is not simulated. The top-level ``enable`` run covers those
without aiming at the frame-begin cycle.

``make sequencer-test-selftest`` runs the same bench on copies of
``rtl/sequencer.sv`` changed with sed under ``build/sequencer/selftest/`` and
passes only when the test fails on each. In the first copy a frame begins
without the enable and the return to idle gives way to it, which
``early_clear`` fails. In the second a clear is not acted on while the three
marks are present, which ``begin_clear`` fails. Removing the enable from the
frame-begin condition alone is not caught, because a clear still sends the
state to idle and only the configuration copy is taken, which the next frame
replaces.

Mutants
-------

A mutant that survives the mutant check of the sign-off command is answered
with a test wherever its change can reach a port. The survivors below, from
the default draw, change nothing that the ports can show, so no test can catch
them.

Lost reset of ``bank_ce`` of bank A6 (``bank_cluster``, cluster 2)
   The chip enable keeps its value through a core reset. The write enable is
   still reset, so the bank can only make reads during the reset, and the read
   data is never taken before the bank is accessed again.

``merge_first`` of bank B7 inverted (``bank_cluster``, cluster 3)
   The inversion also reaches the hold path of the register, so it toggles on
   every edge without a load. It is loaded in the cycle that issues the merge
   read and toggles once, in the read cycle, before the capture uses it, so the
   capture still sees the loaded value.

Reset value of ``cmd_valid`` set to 1 (``candidate_generator``)
   The command bus is valid while no frame runs, but every unit that takes a
   command is held clear until the frame begins. Only the command in the first
   cycle of a frame is acted on. The slot counter is zero while no frame
   runs, so it is a reference load of the first half, which the first block
   repeats before any candidate uses the rows.

``forward_half`` loaded while the last winner is a forward one (``stream_output``)
   The register is loaded in every cycle while the last winner is a forward
   one, not only in the cycle in which it arrives. The winner registers change
   only when a winner arrives, so every extra load writes the same value, and
   the forward winner of each block arrives before its backward winner.

``waiting_read_address`` of bank A5 loaded without an entry (``bank_cluster``, cluster 1)
   The register takes the read address on the write bus in every cycle except
   the one in which its own entry arrives, so it holds the address of the row
   before the entry and then of the rows after it. For a row ``w`` of bank 5,
   rows ``w-1`` to ``w+2`` lie in the same word row and slot and carry the same
   read address. The merge read is issued within two cycles of the entry,
   because the candidate reads keep a bank busy for at most two cycles in a row
   and the earlier merge of the bank has finished by then, so the read address
   is always right.

Condition ``idle_hold != 0`` inverted (``sequencer``)
   After the block goes idle the clock gates open on every other edge instead
   of on three edges, and keep doing so while the block is idle. The gated
   units see ``frame_running`` low on the first edge and inputs that do not
   change while idle, so they reach the same state. Only the clock activity
   in idle differs.

``~cfg_ack`` stuck at 1 in ``finish`` (``config_port``)
   The port takes the acknowledge again in every cycle in which its request
   and the synchronised acknowledge are high, not only in the first.
   ``cfg_ack`` is already high then, and neither the core's read data nor the
   port's ``request_write`` can change while the acknowledge is high, so each
   extra capture writes the same value.

``advanced_q`` stuck at 0 (``gradient_unit``, frame A)
   In the cycle after the last beat of a strip the unit compares the old strip
   count with the limit, so it can take beat 0 of the next strip one cycle
   before the ring allows it. Beats 0 and 1 of a strip are apron rows that only
   fill the line buffer and write no word. Only the cycle in which
   ``luma_a_ready`` rises changes, and the interface leaves that free.

``waiting`` of bank A1 not cleared when the frame stops (``bank_cluster``, cluster 1)
   The clock gates stay open for three edges after the block goes idle. On the
   second of them the merge sequence is idle and no command is on the bus, so a
   waiting entry is issued as a read, which clears the flag. The next frame
   therefore starts with an empty queue, as it does without the mutant.

Undriven nets
-------------

Verilator reads a net that nothing drives as 0, and the flow's synthesis
script ties every such net to 0 (``setundef -zero``), so a lost driver can
pass every two-state run. The frame testbench of the four-state check
(Galley-ME checks, section Four-state check) runs the datapath with the net
at X, which carries the fault to ``mv_data``.

``in_first`` of frame A not driven (``bank_cluster``, every cluster)
   Without the assignment from ``write_a_first``, the first strip of a row is
   merged in frame A's banks as any other strip. Its write of the word of
   group -5 then takes the upper half of the word read before it into the
   lower half, in place of zero. From the second block row on, the word read
   is the previous row's word of group ``W+3``, whose upper half is zero, so
   the write is unchanged. In the first row of a frame it is whatever slot 11
   kept from an earlier frame. No read that reaches a port uses that half. A
   candidate reads at most four groups left of its block, since ``dx >= -32``,
   the reference rows lie in the words of groups 0 to ``W-1``, and the merge
   read of strip -3 keeps only the upper half. The fault therefore shows at
   no port in two-state simulation, nor in a netlist that ties the net to 0.
   A Verilator probe with the line removed printed every port in every cycle
   of the twelve runs and found no difference. In the
   ``enable,late_clear,restart`` run it changed 6,991 of 332,063 bank writes,
   each in the lower half of slot 0 of a frame A bank. In four-state
   simulation the flag is X, so every merge of frame A writes unknown bits
   into the lower half. The four-state check then fails on ``edges`` with
   ``mv_data`` unknown in each of the first 46 results, and the last five of
   its 51 results never arrive (``make fourstate-selftest``).
   No gate-level simulation was run with this fault.
