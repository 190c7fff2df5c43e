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
                   the frame are complete. The frame after each reset is
                   checked in full.
``cfg_reset``      register port reset alone in mid-traffic, access in the
                   first cycle after it ends
``enable``         enable cleared in mid-frame and set again while unmarked
                   beats wait at the inputs. The frame after each new enable
                   is checked in full.
``registers``      reset values, read back, clamping, unmapped addresses
``idle``           clock running with estimation off, for the idle power
``weak``           reference blocks on a strong ramp, with a flat candidate
                   ahead of the true vector in the temporal class
================== ============================================================

Every run follows the results by their frame marks, as the interpolator does,
so a result that arrives out of place after a reset or a new enable fails the
run.
