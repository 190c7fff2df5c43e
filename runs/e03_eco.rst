E03: the ECO with its delay cells at their loads
================================================

``make eco`` and ``make final`` at commit ``432e4a0`` (the flow files of
``25b40dd`` with ``flow/eco.tcl`` changed), on R08's routed database as in
E02. Every stage before the ECO matched its inputs' hashes and was not run
again. The one change: each delay cell that the hold repair adds moves to
the centre of its loads before legalisation (``doc/backend.rst``, section
ECO on the routed database).

The ECO session
---------------

Extraction and repair repeated E02 to the digit: 49 slew violations at the
start, 8 buffers for slew, one clock leaf buffered (its registers over 58 ps
at the slow corner), 6 cells resized for setup and 212 delay cells for hold,
226 new or resized cells and 236 nets cleared. Its own timing after the
repair, which times the new nets without wire, is E02's::

   eco_start: setup WNS -28.4 ps at slow, hold WNS -27.7 ps at fast, hold WNS -29.5 ps at typical
   eco: 212 delay cells moved to their loads
   eco: 226 cells added or resized
   eco: wires of 236 nets cleared
   eco_repaired: setup WNS 8.7 ps at slow, hold WNS 10.0 ps at fast, hold WNS 21.0 ps at typical

Legalisation moved the changed cells 102.9 um in all and 1.5 um at most,
against 759.4 um and 19.6 um in E02, where the delay cells stood halfway
along the nets that they split.

The route
---------

The first attempt of the route was stopped by the kernel's out-of-memory
killer in its iteration 0, at 32 GB, when the end of the sign-off run S04 on
the same machine took another 11 GB; it was started again alone from the
ECO session's database. That attempt routed every signal net from its
guides in 2 hours 17 minutes on eight threads, at a peak of 43.1 GB, and
ended with no violations and 1,148,610 um of wire (35,898 violations after
iteration 0, then 4,176, 2,590, 52, 7, 7 and 0).

Final views
-----------

``make final`` extracted the routed database and timed it at the slow and
fast corners::

   final: setup WNS 6.1 ps at slow, hold WNS 3.0 ps at fast, extracted
   Vt: LVT 30044 RVT 83151 SLVT 5161 other 0, SLVT 4.4% of 118356 cells (cap 28%)

against -50.5 ps and +4.2 ps for E02's final views. The sign-off command
read E02's views 3.9 ps lower in setup and 1.7 ps lower in hold than this
stage did (runs S03 and S04), so these figures leave little margin. The
GDS and the layout picture in ``runs/final_layout.png`` are this database.
