Galley-ME reference model
=========================

The reference model (``model/galley_me_model.py``) computes the result beats of
a frame from its two luma pictures, its temporal-vector beats and the
configuration registers (frame size, PENALTY and UPDATE0 to UPDATE3). It
follows the data path of the block rather than a shortcut through the
picture. Each block row is cut into the strips that the frame-fetch DMA sends,
with the edges replicated, and the gradient codes of the 40 window rows are
computed from the strips alone. The 11 candidates of each block and direction
are then formed in table order, clamped after the update, and scored over
their 64 lanes plus 16 times the class penalty. The winner is the lowest full
21-bit total, with ties to the lower index, and it becomes candidate 1 of the
next block and a row-above source for the next row. Costs are saturated only
when the result beat is packed.

The model needs Python 3.11 and numpy. It is single-threaded and takes about
2 s for the 960 blocks of the ``workload`` case.

Usage
-----

The case generator (``model/make_cases.py``) writes every case into
``tests/cases/`` with fixed seeds, so a second run gives identical files:

.. code-block:: text

   python3 model/make_cases.py                  all cases
   python3 model/make_cases.py stalls fade      named cases only
   python3 model/make_cases.py --out DIR        another folder

It prints, for each case, how often each candidate index won (both directions
counted), the fraction of consecutive candidate pairs that alternate banks
(see Bank conflicts), and the fraction of saturated costs.

The model itself checks a case against its committed expect file and can write
the luma beats that the testbench should send, one 128-bit word a line, for
comparison with the testbench's own generator:

.. code-block:: text

   python3 model/galley_me_model.py tests/cases/stalls
   python3 model/galley_me_model.py tests/cases/stalls --luma build/model/luma

The unit tests compare the model with values worked by hand (gradient codes at
every octant boundary and beside the diagonal, the log magnitude at powers of
two, the circular orientation difference at 0, 128 and 255, the candidates of
the picture corners, the update index and clamping, ties, the temporal-vector
and result beat formats, saturation), the window with the gradient of the
edge-replicated picture at every position, the texture hash with a plain
integer version, and the committed case files with a fresh run of the
generator:

.. code-block:: text

   python3 -m pytest -q model/test_model.py

Cases
-----

Every case uses the synthetic pictures of Galley-ME verification, section
Synthetic pictures. The temporal vectors are drawn with a fixed seed per case,
and bit 15 of every vector is random, because the block must ignore it. For an
odd width the unused second half of the last beat of each row holds random
data.

Unless stated otherwise a field of temporal vectors mixes the true motion
(30%), the true motion off by up to 3 pixels in each component (30%) and
unrelated vectors within 40 by 20 pixels (40%). The registers keep their reset
values unless listed.

============== ======== ====== =================================================
case           blocks   frames what it exercises
============== ======== ====== =================================================
``workload``   480 x 2  1      sustained traffic without stalls, motion (+3, -2)
``stalls``     21 x 3   1      25% gaps on each input and 25% back-pressure on
                               the output (64 in 256), odd width
``fade``       24 x 2   1      gain 11/16 and offset +20, motion (+2, +1)
``edges``      17 x 3   1      corners of the search range at the first and last
                               block of every row, temporal vectors beyond the
                               range, odd width, motion (+32, +16)
``conflict``   24 x 8   1      the candidate sequence that alternates banks most,
                               flat frames A and B
``mismatch``   32 x 4   1      unrelated textures (``seed_b_offset`` 0x3C1),
                               costs above 65,535, temporal penalty zero so
                               that every candidate index wins somewhere
``core_reset`` 16 x 6   8      core resets in mid-frame and in the last row
``cfg_reset``  18 x 2   3      register port reset in mid-traffic
``enable``     16 x 6   4      enable cleared and set in mid-frame
``registers``  2 x 1    1      PENALTY 0x0C2A0511 and a non-default update table
``idle``       8 x 1    1      one frame, then the clock runs with estimation off
``weak``       12 x 8   1      ramp picture, flat candidates of the temporal
                               class against the true match, motion (+5, 0)
============== ======== ====== =================================================

Each frame of a multi-frame case has its own seeds and its own temporal
vectors, so a frame that is scored from the wrong inputs cannot pass.

In ``workload`` 1,916 of the 1,920 searches are won by candidate 1, so the
true motion found once is carried along each row by the recursion. In
``mismatch`` every winning cost saturates, and the winners spread over all
eleven indices (candidates 7 and 8, the temporal vectors of the row below,
win 53 of the 256 searches).

Edges
   The update table holds entries far outside the range, (+100, +40),
   (-128, +63) and similar, so candidates 9 and 10 sit on a corner of the
   range in every block. The temporal vectors of blocks 0, 1 and ``W-1`` of
   each row lie beyond the four corners in turn, so that block 0 sees all four
   corners among candidates 5 to 8. Of the 12 searches at the first and last
   blocks, 10 have all of -32, +32, -16 and +16 among their candidates, and
   10 of the 12 are won at a limit. 70 of the 102 temporal vectors are
   clamped.

Bank conflicts
--------------

A candidate half reads window rows ``16+dy+4h`` to ``19+dy+4h``, so two
consecutive candidates of a direction load the same four banks back to back
when ``floor(dy/4)`` differs in parity between them. ``conflict`` forces this
as far as the candidate table allows. Both frames are flat (picture kind 2,
level 128), so every lane compares two weak pixels and costs nothing, and
every cost is 16 times its penalty. The temporal penalty is the lowest
(PENALTY 0x40002030), so candidate 5 wins every block and each winner is the
clamped temporal vector of its block. The temporal vectors have ``dy`` of -4 or
+4 in even columns and -8, 0 or +8 in odd columns (the other way round for the
backward direction), and the update table adds ``dy`` of +/-4 to candidate 9
and 0 or +/-8 to candidate 10.

Candidates 2 to 10 then alternate in every inner block. Candidate 0 is always
the zero vector, so the pair 0 to 1 alternates in every other column, and the
pair 1 to 2 never alternates, because candidates 1 and 2 come from the same
column. Rows 0 and ``H-1`` have zero vectors for their missing neighbours.

============================================= ========
measured by the model                         fraction
============================================= ========
all consecutive pairs of the case             0.773
pairs of inner blocks (not on the border)     0.850
============================================= ========
