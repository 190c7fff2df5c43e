F06: make signoff from a clean clone, stopped at its views
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``42ba22a``, started at 05:14:39. The flow is D03's (fanout limited to 32,
repeaters on wires over 150 um at placement and global route, global
route's slew margin 25% and setup margin 15 ps kept through its hold
repair) with the placement and tree margins of 160 and 40 ps. The ECO
stopped with EST-0104 (inconsistent parasitics state) when its repair
began; the clone was brought to commit ``6fe6814``, which sets the
placement estimate and the SPEF after the incremental global route starts,
and ``make signoff`` was run again in it, reusing every stage before the
ECO by its inputs' hashes. So F06 is not one run at one commit. The machine
was shut down while the final stage wrote its views: no sign-off report,
own check or layout picture was made from F06, and its build folder was
lost with the machine. The figures below were read from the stage logs
while the run went on.

Stage times
-----------

Wall time and peak memory from ``build/flow/logs/stage_times.tsv``; the
stages up to ``eco_extract`` ran on eight threads, detailed routing and the
ECO's routing on fourteen.

=============== ========= ===============
stage           wall (s)  peak memory (GB)
=============== ========= ===============
synth           144       -
floorplan       18        -
pdn             102       -
scan            3         -
place           731       -
stitch          32        -
cts             273       -
route           980       -
detail          3,638     45.8
eco_extract     44        -
eco (repair)    292       -
eco route       2,811     46.2
=============== ========= ===============

A dash marks a peak that was not read before the folder was lost. The
stages to the routed database took 1 hour 38 minutes.

Stages
------

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS  notes
======= ================ ======== ======== ===========================================
P08     placement        +162.2   -        above its 160 ps margin, no setup repair
C10     tree, repair     +88.6    +4.7     two far-register clock buffers
R12     global route     +73.2    +12.2    1,815 delay cells, no overflow, no slew
                                           violation by the estimate, no second
                                           hold round
R13     detailed route   +80.3    +0.1     no violation; extraction: no slew
                                           violation, one clock pin at 63.4 ps
E05     ECO, repaired    +80.3    +10.8    30 cells, 31 nets cleared
F06     final views      +80.2    +4.0     routed clean at the first attempt,
                                           44,149 um2 (58%)
======= ================ ======== ======== ===========================================

Setup is at the slow corner and hold at the fast one. R13's figures are the
ECO's extraction of ``route.odb``; F06's are the final stage's own
extraction.

What F06 showed
---------------

- D03's changes held at extraction: no slew violation on the routed
  database, against 473 pins on 17 nets in F03.
- The drop from placement to extraction is 82 ps (F03: 189 ps, from +180.0 to -9.1,
  with its margins), and from the tree 8.3 ps. With the margins of 160 and
  40 ps the stage-margin check would have read placement at 2.2 ps and the
  tree at 48.6 ps against about +80 ps, outside its 25 ps window. The
  margins are derived again from F06 (``doc/backend.rst``, Stage margins).
- The ECO still had work: the clock pin ``u_writer_b.write_data[98]/CLK``
  read 63.4 ps at the typical corner against the limit of 60, on a leaf of
  six loads whose slow placement estimate was 51.2 ps, under the tree's bar
  of 52 ps; and hold fell from +12.2 ps at global route to +0.1 ps
  extracted at the fast corner. The ECO buffered 17 nets for slew (20%
  margin) and two clock leaves, and added 10 hold buffers.
