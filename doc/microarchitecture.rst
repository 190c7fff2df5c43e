Galley-ME microarchitecture
===========================

The block is one flat level with the top module ``galley_me``. The window
datapath (luma inputs, gradient units, window writers, bank clusters, cost
lanes, reference block, cost tree and winner comparator) is driven by the
control units (sequencer, candidate generator, vector store, register file and
register port) through one command bus and a few counters.

Units
-----

======================= ===== ================================================
unit                    count function
======================= ===== ================================================
``stream_input``        3     two-entry input buffer of a stream, registered
                              ``ready``
``gradient_unit``       2     three-row line buffer and 8 pixel pipelines
``window_writer``       2     routes each gradient row to its cluster and bank,
                              tracks the strip and the ring slot
``bank_cluster``        4     four window banks with their write queues and
                              merge, the candidate path (frame and bank select,
                              0 to 7 pixel shift, LANES/4 lanes, partial sum)
                              and one second read path per frame
``cost_lane``           32    difference, weight and product of one pixel
``reference_block``     1     forward and backward reference blocks, rows
                              rotated to the cluster that needs them
``cost_tree``           1     sum of the partial sums, the halves and the
                              penalty
``winner_compare``      1     running minimum and winner of each direction
``candidate_generator`` 1     11 candidates a direction, the command bus
``vector_store``        1     row-above and previous-field vector memories
``sequencer``           1     frame state, alignment, slot counter, ring and
                              flow control
``register_file``       1     registers in ``core_clk``
``config_port``         1     four-phase handshake in ``cfg_clk``
``stream_output``       1     result queue and output register
``window_bank``         16    wrapper of ``fakeram7_64x256``
``vector_ram``          6     wrapper of ``fakeram7_256x32``
``clock_gate``          9     wrapper of the ASAP7 integrated clock gate
``sync_cell``           4     wrapper of a two-stage synchroniser
======================= ===== ================================================

Instance names
   The window banks are ``u_cluster_<k>/g_banks/u_bank_<f><b>/u_ram`` with
   cluster ``k`` from 0 to 3, frame ``f`` (``a`` or ``b``) and bank ``b``
   (``k`` or ``k+4``). The generate scope ``g_banks`` is needed because the
   bank number in the instance name depends on the cluster parameter. After
   flattening, the macro is named ``u_cluster_0.g_banks.u_bank_a0.u_ram``.
   The vector memories are ``u_vector_store/u_vec_<d>_<role>/u_ram`` with
   direction ``d`` (``fwd`` or ``bwd``) and role ``above``, ``prev0`` or
   ``prev1``. The floorplan scripts find the macros by these names.

Size
----

The number of cost lanes (LANES) is the sizing parameter, 32 planned and 32
to 64 accepted, and it does not change the function. The first synthesis of
the full RTL with 32 lanes gave 93,153 cells and 12,371 um2 of standard cells
(19,422 flip-flops, 130 clock gates). That is already above the planned
50,000 cells, and 64 lanes would only add to it, so LANES is 32, the value
that comes nearest. A 64-lane build was not synthesized, because the RTL
implements only the 32-lane schedule. Its count is estimated at about
110,000 cells (32 more lanes of about 350 cells each and a second
select-and-shift path in each cluster), which would also exceed the
specification's ceiling of 100,000. Most of the cells are flip-flops of the
window datapath: the write queue and write data of the 16 banks, the
candidate path of the four clusters, the two reference blocks and the
gradient pipelines.

Slot schedule
-------------

The sequencer counts the 48 cycles of a slot while a block is scored. An
access of slot cycle ``c`` is presented to a bank during cycle ``c`` from a
register in the cluster and is sampled by the macro at the end of that cycle.
Its command is presented on the command bus during cycle ``c-1``.

=========== ======================================================================
slot cycle  accesses
=========== ======================================================================
0           reference row read, bank ``k`` of both frames (window row ``16+k``)
1           reference row read, bank ``k+4`` of both frames (window row ``20+k``)
2 to 23     forward candidate ``n`` half ``h`` at cycle ``2+2n+h``, frame B
24 to 45    backward candidate ``n`` half ``h`` at cycle ``24+2n+h``, frame A
46, 47      none
=========== ======================================================================

Half ``h`` of a candidate covers block rows ``4h`` to ``4h+3``. The four window
rows ``16+dy+4h`` to ``19+dy+4h`` lie in four different banks, one in each
cluster, so each cluster reads exactly one bank in every candidate cycle and
every bank of the searched frame is read exactly once in a candidate's two
cycles. Cluster ``k`` reads window row ``w = 16+dy+4h+((k-dy) mod 4)``, which is
block row ``4h+((k-dy) mod 4)``. The reference block sends that reference row
to cluster ``k``. Merges use every bank access that the schedule leaves free.

Command bus
-----------

The candidate generator drives one registered bus to the four clusters, the
reference block, the cost tree and the winner comparator. A command presented
in cycle ``c-1`` belongs to the bank access of cycle ``c``.

=================== ====== ======================================================
signal              width  meaning
=================== ====== ======================================================
``cmd_valid``       1      a bank access follows in the next cycle
``cmd_reference``   1      1 for a reference row read, 0 for a candidate read
``cmd_backward``    1      0 forward (window B, reference A), 1 backward
``cmd_half``        1      half of the candidate, or bank ``k`` (0) / ``k+4`` (1)
                           for a reference read
``cmd_first``       1      first half of candidate 0 of the direction
``cmd_last``        1      second half of candidate 10 of the direction
``cmd_dx``          7      clamped horizontal component, -32 .. 32
``cmd_dy``          6      clamped vertical component, -16 .. 16
``cmd_penalty``     12     16 times the penalty of the candidate's class
``cmd_slot``        4      ring slot of the word of the block's own group ``p``
=================== ====== ======================================================

Cluster ``k`` addresses word ``12*(w div 8) + ((cmd_slot + floor(dx/8)) mod
12)`` in bank ``w mod 8`` and shifts by ``dx mod 8``.

Results
   The winner comparator returns each direction's winner on ``win_valid``,
   ``win_backward``, ``win_dx``, ``win_dy`` and ``win_cost`` (21 bits).
   ``win_valid`` is a register output and is high for one cycle, no later than
   cycle ``c+10`` where ``c`` is the access cycle of the last half. The
   candidate generator registers the winner as the next block's left
   neighbour at the end of that cycle, so the recursion takes at most 11
   cycles against the 12 allowed. An assertion in the candidate generator
   checks the bound.

Strip flow control
------------------

Strips are numbered from 0 at the start of each frame in the order they
arrive, so strip ``n`` is group ``(n mod (W+8)) - 4`` of block row
``n div (W+8)``.

=================== ====== ===========================================================
signal              width  meaning
=================== ====== ===========================================================
``strip_limit``     18     the luma inputs may accept beats of strip ``n`` only while
                           ``n < strip_limit`` (from the sequencer)
``strips_done_a``   18     strips of frame A whose every row, and every extra write,
                           has reached its bank (from the window side)
``strips_done_b``   18     the same for frame B
=================== ====== ===========================================================

The sequencer derives ``strip_limit`` from the ring limit of the
specification (section Window memory) and starts block ``(r, p)`` only when
both ``strips_done`` counts exceed the index of strip ``min(p+5, W+3)`` of row
``r``, the temporal vectors that the block reads have arrived, and the
result output has room.

Frame control
-------------

=================== ====== =============================================================
signal              width  meaning
=================== ====== =============================================================
``frame_aligning``  1      the inputs look ahead, drop unmarked beats and leave a marked
                           one at the port
``frame_running``   1      a frame is in progress. While it is low, every queue and
                           counter of the window side is cleared and held
``luma_a_marked``   1      a marked beat waits at the luma A port (from ``stream_input``)
``luma_b_marked``   1      the same for luma B
``tvec_marked``     1      the same for the temporal-vector port
``frame_width``     9      width of the frame in progress
``frame_height``    9      height of the frame in progress
=================== ====== =============================================================

While aligning, each ``stream_input`` keeps its ``ready`` low and samples the
beat waiting at its port into a look-ahead register. If that beat is unmarked,
``ready`` is raised for one cycle and the beat is dropped; if it is marked,
``ready`` stays low and the input reports ``*_marked``. The marked beat thus
stays at the port, and no reset or abandoned frame can lose it. The sequencer
moves from aligning to running in the cycle after all three inputs report a
marked beat with the enable set, and the inputs then accept the marked beats
as the first beats of the frame.

Each input accepts exactly the beats of its frame (see Port acceptance), so
the next frame's marked beats wait at the ports. The result output sets bit 15
of the first result of every frame.

Clock gating
------------

Each gradient unit with its window writer, each bank cluster, the reference
block, the cost tree with the winner comparator, and the candidate path have a
``clock_gate`` placed near the clock root. Its enable is a register in the
sequencer, high while the unit has work (aligning or running). The wrapper ORs
the domain's synchronised reset into the enable, so that a synchronous reset
reaches every register behind a closed gate, and its test enable is
``scan_en``. Register enables below these gates are inferred as further gates
in synthesis. The lane inputs are held when no candidate is scored, and idle
banks keep ``ce_in`` low.

Control units
-------------

Sequencer states
   The sequencer is idle after a reset and while the enable bit is clear.

   ============= ================================== ==========================================
   state         entered                            left
   ============= ================================== ==========================================
   idle          reset, or enable clear             to aligning when the enable is set
   aligning      enable set, or the frame has ended to running in the cycle after all three
                                                    inputs report a marked beat, enable set
   running       all three marks present            to aligning when the last result is
                                                    queued, to idle when the enable is clear
   ============= ================================== ==========================================

   The configuration copy (width, height, penalties, update table) is taken on
   the edge that enters running, from the register values of that cycle. The
   width and height derived values (``W-1``, ``W-2``, ``W+6``, ``W+7``,
   ``H-1``) are registered with it. STATUS shows ``running`` and ``aligning``
   straight from the state, and ``frames done`` counts the edges that leave
   running at a frame end.

   The clock-gate enables are high in aligning and running and for three
   more edges after the block enters idle. Those edges clear the gated units,
   which see ``frame_running`` low, before their clocks stop.

Slot counter and block start
   ``slot_count`` runs from 0 to 47 while a block is scored and leads the bank
   access by three cycles. The candidate generator selects the command of
   access ``s`` in the cycle in which the counter shows ``s``, adds and clamps
   it in the next, and the command register presents it in the cycle after
   that, one cycle before the access.

   A block starts (counter 0, one-cycle ``block_start``) when the sequencer is
   running, the previous block's counter shows 47 or no block is active, and
   every start condition is registered true:

   - ``strips_done_a`` and ``strips_done_b`` both exceed ``need``, the index of
     the strip of group ``min(p+5, W+3)`` of row ``r``,
   - the vector store has the block's vectors (``vectors_ready``),
   - the result output has room for one more result (``result_room``).

   The sequencer keeps the values of the next block incrementally, so it needs
   no multiplier on the block path.

   ===================== ========= ============================ =================
   value                 first     next block of the row        first of next row
   ===================== ========= ============================ =================
   ``need``              9         +1 if ``p < W-2``, else +0   +10
   ring slot of word p   5         +1 mod 12                    +10 mod 12
   update index ``k``    0         +1 mod 4                     +1 mod 4
   ===================== ========= ============================ =================

   At the start the sequencer also registers the block's edge flags (first and
   last column, first and last row), its ring slot (``cmd_slot``) and ``k`` for
   the candidate generator.

Ring limit and strip_limit
   ``bound`` is 12 beyond the ring position of the oldest word that an
   unfinished block still needs, ``r*(W+9) + p + 1`` for the next block
   ``(r, p)`` to finish. It starts at 13 and moves by 1, or by 10 after the
   last block of a row, on the edge that ends the counter's cycle 47, so the
   new value holds from the cycle of the block's last candidate read (access
   45) onwards.

   Strip ``n`` (row ``r``, position ``j = n mod (W+8)`` in the row) writes up to
   ring position ``r*(W+9) + j``, or one more for the last strip of a row
   (``j = W+7``), which also writes the word of its own group. The sequencer
   keeps that position for strip ``strip_limit`` and raises ``strip_limit`` by
   one, at most every other cycle, while the position is below ``bound`` and
   ``strip_limit < H*(W+8)``. At the start of a frame 13 strips are allowed
   (12 for ``W`` up to 5). With ``W = 2`` and ``H = 2``, ``strip_limit`` is
   12, 13, 20 and 20 while blocks (0,0), (0,1), (1,0) and (1,1) are the oldest
   unfinished.

Port acceptance
   Each input accepts exactly the beats of its frame, ``H*(W+8)*42`` on each
   luma input and ``H*ceil(W/2)`` on the temporal-vector input. The sequencer
   registers every handshake at the ports and counts the beats taken while it
   is running. The marked beat is the first of them, because an input takes
   no beat in the last cycle of aligning. An input is enabled while the count,
   plus the beat taken in the previous cycle and a beat that may pass in the
   current one (its ``ready``), is below the total. The comparisons for 0, 1
   and 2 beats in flight are registered, so the enable is a select of three
   flags. While aligning, the inputs are always enabled and take only
   unmarked beats.

   The totals are formed by shift and add over the nine height bits in the
   ten cycles after the frame begins. Until then the total is one beat, so
   the marked beats are taken in the second cycle of the frame. A clear of
   the enable bit carried out in the cycle in which the frame begins
   therefore abandons the frame together with its marked beats.

Vector store schedule
   Each memory word holds the vectors of two adjacent blocks, block ``2m`` in
   bits 14:0 and block ``2m+1`` in bits 30:16. The store prepares the vectors
   of the next block while the current one is scored. The preparation of
   block ``(r, p)`` begins when the block before it starts, or when the frame
   begins for block (0, 0), and makes two reads of each memory.

   ================= ========================== ====================================
   memories          reads (column of the word)  gives
   ================= ========================== ====================================
   row above         ``p-1``, then ``p+1``      ``S(p-1, r-1)``, ``S(p, r-1)``,
                                                ``S(p+1, r-1)``
   prev0 and prev1   ``p``, then ``p+1``        ``T`` at ``p`` and ``p+1`` of rows
                                                ``r`` (``prev(r mod 2)``) and ``r+1``
   ================= ========================== ====================================

   Data returns two cycles after the read is decided. When both pairs of reads
   have returned, ``vectors_ready`` is set, and the candidate generator copies
   the vectors as the block starts.

   The row-above memories are written with the winners of the current row.
   The store collects the forward and backward winners of a pair of blocks and
   writes the pair after the backward winner of an odd column, or of the last
   column. A pair write takes the port one cycle ahead of any read. The reads
   for block ``p+1`` are made within a few cycles of block ``p`` starting,
   before either winner that overwrites the word of ``S(p, r-1)`` exists. The
   row-above reads of a block also wait until the winners of row ``r-1`` up to
   the pair of column ``p+1`` have been written. This delays only the first
   block of a row when ``W`` is 2 or 3, where the last winners of the previous
   row are still in flight.

   The previous-field reads wait until the beat of block ``min(p+1, W-1)`` in
   row ``min(r+1, H-1)`` has been written. The temporal-vector beats of row
   ``R`` go to ``prev(R mod 2)``, word ``m`` for blocks ``2m`` and ``2m+1``.
   Rows 0 and 1 may be written as soon as the frame begins. Word ``m`` of row
   ``R`` may be written once the preparation of row ``R-2`` has read it for
   the last time, that is, after the previous-field reads of block
   ``(R-2, p)`` with ``m < (p+1) div 2``, or after the last block of row
   ``R-2``. Reads take the port ahead of beat writes. A beat waits in one
   holding register, whose ``ready`` to the input buffer is a register.

Candidate generator
   The generator has two stages behind the slot counter. The select stage
   picks the source vector of the candidate (zero where the table of the
   specification says so), the update entry ``U[2k]`` or ``U[2k+1]`` and the
   penalty of the class. The clamp stage adds the update at 9 and 8 bits and
   clamps to the search range. The command register follows. Candidate 1 and
   the source of candidate 9 are the left-neighbour registers, one for each
   direction, loaded straight from ``win_*``. The backward winner of a block
   is loaded no later than 8 cycles into the next block's slot, well before
   that block's backward candidate 1 is selected at counter 26.

Result output
   The result of a block is assembled from its forward and backward winners
   (vector sign-extended to the beat format, cost saturated to 16 bits) and
   queued in a four-entry queue behind the output register. A block reserves
   its entry when it starts, and ``result_room`` is registered true while the
   queued and reserved entries are fewer than four. The reservations are
   dropped when the sequencer leaves running, while the queued results and
   the output register are kept and delivered. ``mv_ready`` drives only the
   load enable of the output register and the queue's read pointer, one gate
   deep. A port beat that waits while ``mv_ready`` is low cannot be taken
   back, so ``mv_ready`` cannot be registered before this gate.

Register port crossing
   The register port lives in ``cfg_clk`` and the registers in ``core_clk``.

   ==================== ============= ==========================================================
   signal               direction     crossing
   ==================== ============= ==========================================================
   request              cfg to core   level, two-stage synchroniser in the register file
   write, address, data cfg to core   held from the request's rise until the acknowledge falls
   acknowledge          core to cfg   level, two-stage synchroniser in the register port
   read data            core to cfg   held by the core while the acknowledge is high
   ==================== ============= ==========================================================

   The register port registers ``cfg_req``. When it is high and the port's
   own request, ``cfg_ack`` and the synchronised acknowledge are all low, the
   port raises its request and captures ``cfg_write``, ``cfg_addr[15:2]`` and
   ``cfg_wdata``. The register file makes the access once for each request it
   sees high while its acknowledge is low, then raises the acknowledge, which
   holds the read data (zero for a write). When the synchronised acknowledge
   arrives, the port raises ``cfg_ack`` with ``cfg_rdata``. When ``cfg_req``
   falls, the port drops its request. It lowers ``cfg_ack`` and clears
   ``cfg_rdata`` once the synchronised acknowledge has fallen as well, so a new
   request always finds the core ready.

   A core reset clears every register but keeps the acknowledge, with its
   read data, while the synchronised request is high, because the port may
   already have sampled it. If the acknowledged access was a write whose
   synchronised request is still high when the reset acts, the register file
   keeps the acknowledge high through the reset, makes the write again in
   the first cycle after it and only then lets the acknowledge fall, so the
   port starts no new request and the address and data it holds stay valid. A request that the core had not yet acknowledged
   is carried out once the reset ends. A register port reset clears the
   request, ``request_write``, ``cfg_ack`` and ``cfg_rdata``. The core then
   drops its acknowledge, and the port starts no new request until the
   synchronised acknowledge is low.


Window datapath pipeline
------------------------

The window datapath is a fixed pipeline without stalls. Every stage of the
candidate path ends in a register, and each stage is counted from the access
cycle ``c`` in which the bank sees the command's address.

===== ===================== ============================================== =======================
cycle unit                  work                                           registered at the end
===== ===================== ============================================== =======================
c-1   ``bank_cluster``      window row, bank and address from the command  macro inputs
                            bus, bank arbitration against the merges
c     ``window_bank``       read of the word of row ``w``                  macro output
c+1   ``bank_cluster``      frame and bank select, 4 to 1                  candidate word
c+2   ``bank_cluster``      pixel shift by ``dx mod 8``                    lane operands
c+3   ``cost_lane``         difference and weight, weak-pixel rule         difference, weight
c+4   ``cost_lane``         product                                        lane cost, 15 bits
c+5   ``bank_cluster``      sum of the eight lanes                         partial cost, 18 bits
c+6   ``cost_tree``         transfer to the centre                         four partial costs
c+7   ``cost_tree``         four partial costs plus the penalty (half 0)   total, 21 bits
                            or plus the first half (half 1)
c+8   ``winner_compare``    compare with the running minimum               ``win_*``
===== ===================== ============================================== =======================

``win_valid`` is therefore high in cycle ``c+9`` of the last half, one cycle
inside the bound of the command bus. The candidate word holds pixels 0 to 14
of the word, since the shift never reaches pixel 15, and the shift is made in
steps of four, two and one pixels. A difference of 128 is taken as a shift of
the weight by seven places, so the product is only 7 by 8 bits. The lane
operands load only for a candidate half, and the later lane registers then see
no change.

Reference rows
   A reference read in slot cycle 0 or 1 is captured, lower half only, in the
   cluster's reference register of each frame at the end of cycle 1 or 2. The
   reference block copies the four rows of each frame at the end of the next
   cycle, rows ``k`` from the cycle 0 reads and rows ``4+k`` from the cycle 1
   reads. For a candidate half the reference block registers the command in
   ``c-1`` and ``c``. In ``c+1`` it selects the four rows of the direction and
   half, rotates them so that cluster ``k`` gets row ``4h + ((k - dy) mod 4)``,
   and registers them, and the lane operands take them in ``c+2`` together
   with the window pixels. The first candidate half (access 2) selects its
   rows in cycle 3, just after rows 0 to 3 are written, and the next block's
   reference rows are written no earlier than cycle 50 of the slot, after the
   last backward selection in cycle 46.

Gradient rows
   A beat taken from the input buffer is shifted into the three-row line
   buffer at the end of the cycle in which it is taken. Window row ``w`` is
   complete with beat ``w+2`` of its strip and is presented to the window
   writer in the fifth cycle after that beat is taken.

   ===== ============================================== =======================
   stage work                                           registered at the end
   ===== ============================================== =======================
   0     beat into the line buffer                      three strip rows
   1     ``|gx|``, ``|gy|``, the larger and the smaller ``hi``, ``lo``, signs
   2     magnitude and its log, quotient bits 4 and 3   log magnitude, remainder
   3     quotient bits 2 and 1                          remainder
   4     quotient bit 0, orientation                    gradient row
   ===== ============================================== =======================

   The quotient ``floor(32 * lo / hi)`` is found by restoring division, two
   bits a stage. ``lo = hi`` gives 32 and ``hi = 0`` gives 0 without it. The
   window writer registers the row with its cluster, bank and three addresses
   (words ``g-2``, ``g-1`` and ``g``) one cycle later, and the cluster takes
   it into the waiting entry of its bank in the cycle after that.

Window bank model
   Synthesis treats ``fakeram7_64x256`` as a black box. The behavioural model
   used in simulation reads and writes on the rising edge of ``clk`` while
   ``ce_in`` is high. A write replaces the whole word. In a write cycle
   ``rd_out`` takes the word that the address held before the write, and after
   a cycle with ``ce_in`` low it keeps its value. The datapath samples
   ``rd_out`` only in the cycle after its own read, so it relies on neither
   of the last two properties.

Write queues
------------

Each bank has a write queue of two entries in its cluster: a waiting entry,
which is the far end of the write bus, and the entry being merged. The
waiting entry holds the new group, the three word addresses and the first and
last strip flags. While the bank has no merge in progress, the waiting entry
is also copied into the merge address registers and its new group into the
upper half of the bank's write-data register, which a read does not use. The
entry is free for the next row as soon as its read is issued, and the wide
load enables do not depend on the command bus.

The merge makes a read of the word of group ``g-2`` in a free cycle ``a``,
captures the upper half of the read word in the lower half of the write-data
register in cycle ``a+1``, and writes the word of group ``g-1`` in the first
free cycle from ``a+2`` on. An entry of the last strip of a row then moves the
group to the lower half, clears the upper half and writes the word of group
``g`` in the first free cycle after that. The next read can follow in the
first free cycle after the last write. A cycle is free when the command bus
does not address the bank. The read-back lands in the bank's own write-data
register, so a merge never waits for a frame's reference path.

The completion of an entry is high in the cycle of its last write, and the
window writer registers it at the end of that cycle. The writer counts five
completions a strip in each bank and advances ``strips_done`` once every bank
of the frame has finished the strip, so the count moves in the third cycle
after the strip's last write.

Depth
   Rows of one bank are eight window rows apart, and the gradient unit makes
   at most one row a cycle, so a bank receives at most one entry every eight
   cycles. During its frame's candidate phase a bank is busy in exactly one
   of the two cycles of each candidate, and which one depends on the parity
   of ``floor(dy/4)``. The worst sequence alternates that parity between
   consecutive candidates, which gives busy cycles in pairs: busy, free, free,
   busy, busy, free, free. A last-strip entry then has its read in the first
   free cycle ``a``, its merge write in ``a+4`` and its extra write in
   ``a+5``, and the next read comes in ``a+8``. An ordinary entry takes at
   most five cycles from read to read. The service time is therefore never
   longer than the arrival interval of eight cycles, and at most one entry
   waits behind the one being merged.

   The count was made cycle by cycle for one bank over every choice of half
   for the 11 candidates of its direction, both frames, the low and the high
   bank, every phase of the strips against the 48-cycle slot, and strips at
   the full rate of 42 cycles, with every strip taken as the last of its row.
   The bank held at most two entries, the one being merged included, and an
   entry waited at most 10 cycles from its arrival to its last write.

Assertions
   The cluster asserts that no row arrives while the waiting entry is still
   occupied, and that no bank is given more than one of a command access, a
   merge read, a merge write and an extra write in one cycle. The window
   writer asserts that no bank runs more than seven strips ahead of
   ``strips_done``.
