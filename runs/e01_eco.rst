E01: ECO on the routed database
===============================

The ECO stage (``make eco``, ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and
``flow/eco_route.tcl``) repairs the misses of run S01 on ``route.odb`` of run
R06. Its timing session reads the extraction of ``route.odb`` at the slow,
typical and fast corners and the functional SDC after it. At its start it
reads what sign-off read in S01 (setup +81.6 ps against +80.4 ps, hold
-15.5 ps at the fast corner on the same scan path, hold TNS -24.9 ps in both)::

   eco_start: setup WNS 81.6 ps at slow, hold WNS -15.5 ps at fast, hold WNS -12.4 ps at typical
   eco: 157 supply straps widened on M8 and M9
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 46 buffers in 32 nets.
   eco: 5 clock leaves with registers over 58.0 ps at slow, one buffer each
   [INFO RSZ-0046] Found 548 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 576 hold buffers.
   eco: 629 cells added or resized
   eco: wires of 585 nets cleared
   eco_repaired: setup WNS 81.6 ps at slow, hold WNS 10.0 ps at fast, hold WNS 16.6 ps at typical

``repair_design`` reported no slew miss left, yet the session's own report
after the repair (``build/flow/reports/eco_electrical.rpt``) still lists 23
pins over 320 ps, against 42 before, up to 334 ps::

   _094852_/A                            320.00  334.45  -14.45 (VIOLATED)
   _095517_/A1                           320.00  321.48   -1.48 (VIOLATED)

They are among the 34 pins that S01 found at the fast corner alone, and the
ten worst lie on one net, ``net9586``, which the placement's repair gave a
``BUFx10`` (``place9586``) and 77 loads (read from ``final.v`` of S01). The
repair judged the nets by wire-load estimates (EST-0027), not by the
extracted parasitics that the report reads, so it did not see this net. In a
probe on the S01 database with its fast-corner SPEF, the worst load read
334.5 ps with the ``BUFx10``, and 331.1, 327.0 and 324.5 ps with the driver
swapped for ``BUFx12f``, ``BUFx16f`` and ``BUFx24``. The driver's input slew
is 67 ps, so the wire and the loads set the slew, and the loads must be
split.

Most of the 548 hold endpoints lie between 0 and the 10 ps margin. The
largest move in legalisation was 20.5 um, and the rest of the cells stayed
locked.

Supply mesh
   Before the stage was written, the static drop was read again by hand on
   the final database of S01 with widened straps and S01's instance powers
   (an estimate outside sign-off): VSS fell from 3.01% to 2.59% with M8 and
   M9 both at 2.0 um, and to 2.33% with M9 at 2.6 um. The deck's rule
   M9.W.5 gives 2.0 um as M9's maximum width, so the stage stays at 2.0 um.

Detailed routing, first attempt
   The first attempt routed without ``pin_access`` ahead of the router and
   with M9 at 2.6 um. The router kept the untouched nets and routed the
   cleared ones. Its first two iterations each took about 32 minutes at a
   peak of 41.7 GB, and left 2,724 and 1,007 violations. In the third it
   stopped::

      [ERROR DRT-1231] Pin u_cluster_1.shift_valid$_SDFF_PP0_/SI does not have access point
      [ERROR DRT-1231] Pin u_reference.backward_rows\[662\]$_DFFE_PP_/SI does not have access point

   Neither flip-flop is next to a new or resized cell, and both nets were
   untouched.

Second attempt
   ``flow/eco.tcl`` ran again with M9 at 2.0 um and gave the same figures.
   The router session then cleared the wires of the two nets above and ran
   ``pin_access`` first. The first two iterations matched the first attempt
   (2,724 and 1,007 violations), and the third stopped on another untouched
   net::

      [ERROR DRT-1231] Pin u_cluster_2.candidate_word\[144\]$_DFFE_PP_/D does not have access point

   The violations after each iteration were mostly spacing on M1 and M2,
   which did not fall:

   ========= ========== ========= ========= =====
   iteration violations M1 spacing M2 spacing short
   ========= ========== ========= ========= =====
   0         2,724      306       680       872
   1         1,007      306       637       18
   2         stopped    -         -         -
   ========= ========== ========= ========= =====

   The detail stage's own first iteration had 27 spacing violations on M1,
   which points at the new cells, though their locations were not read (the
   router writes its report only at its end). The likely cause is that the
   untouched nets' wires stay where the new cells' pins now need room.
   Clearing such nets one at a time after each stop costs 75 minutes a try.

Third attempt
   ``flow/eco_route.tcl`` now clears the wires of all 111,298 signal nets and
   routes every net again from its guides, on the same ``eco_placed.odb``.
   The router converged to no violation in eight iterations, in 2 hours 2
   minutes on eight threads at a peak of 41.2 GB, close to the detail
   stage's own run (R06)::

      [INFO DRT-0199]   Number of violations = 0.
      [INFO DRT-0267] cpu time = 14:49:06, elapsed time = 02:01:45, memory = 36315.00 (MB), peak = 41215.99 (MB)
      Total wire length = 1137580 um.
      [INFO ANT-0002] Found 0 net violations.

   ========= ==========
   iteration violations
   ========= ==========
   0         35,780
   1         4,221
   2         2,834
   3         76
   4 to 6    7, 3, 3
   7         0
   ========= ==========

   ``eco.odb`` was written with the rows filled again. Its final views and a
   sign-off run on them had not been made when these files were written.

Not checked
   The ECO's figures above come from its own session, with the new cells'
   wires estimated. Nothing of the ECO has been judged by ``signoff``.
