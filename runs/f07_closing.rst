F07: make signoff from a clean clone, SIGNOFF PASS with every own check
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``76dbd95``, started at 09:32:37, with the flow of record D03 and the setup
margins derived from F06 (placement 90, tree 10, global route 10 ps). The
command returned 0 after 21,166 s (5 hours 53 minutes): over the 5 hours
that the closure aims at, because the ECO's routing needed three attempts.

Stage times
-----------

From ``build/flow/logs/stage_times.tsv``; stages on eight threads, the
router and the ECO's routing on fourteen. Peak memory is GNU time's maximum
resident set.

=============== ========= ================
stage           wall (s)  peak memory (GB)
=============== ========= ================
synth           145       0.9
floorplan       16        0.9
pdn             114       2.1
scan            4         0.3
place           841       1.8
stitch          35        1.7
cts             301       2.4
route           1,718     3.9
detail          4,078     46.1
eco_extract     47        1.1
eco             334       7.0
eco_route_1     2,429     46.9 (stopped, DRT-1231)
eco_route_2     2,632     46.9 (stopped, DRT-1231)
eco_route_3     2,885     46.7
final           152       4.3
=============== ========= ================

The views and the sign-off command followed (sign-off from 13:59, its
slowest check, routing, at 3,552 s), then the own checks.

Stages
------

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS  notes
======= ================ ======== ======== ===========================================
P09     placement        +162.2   -        above its 90 ps margin, no setup repair
C11     tree, repair     +88.6    +4.7     2,185 clock buffers, two far-register
                                           buffers; SLVT 4.6%
R14     global route     +73.3    +20.0    856 buffers in 491 nets for slew and
                                           long wires, 1,816 and then 185 hold
                                           buffers (second round after +6.6 ps)
R15     detailed route   +80.9    +5.4     ECO's extraction; clock pin 61.2 ps at
                                           typical against 60
E06     ECO, repaired    +80.9    +10.4    two clock leaves buffered, 7 delay cells
                                           moved, 28 cells, 30 nets cleared
F07     final views      +80.7    +5.6     44,167 um2 (58%), own extraction
S08     sign-off         +80.7    +5.6     SIGNOFF PASS, 27 checks
======= ================ ======== ======== ===========================================

The ECO's routing stopped twice with DRT-1231 on pins of untouched nets
(``u_cluster_2.candidate_word[39]`` SI, then a lane register's SE), each
listed and cleared for the next attempt; the third routed 58 nets clean.

Sign-off (S08)
--------------

``SIGNOFF PASS galley_me: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. Figures from
``build/signoff/full/report.json``, written to ``runs/signoff.csv``:

- setup +80.7 ps at SS, +249.6 at TT, +325.6 at FF in ``func``; ``shift``
  +442.6 ps at SS;
- hold +5.6 ps at FF, +11.9 at TT, +14.1 at SS;
- clock slew 57.7 ps, skew 95.6 ps, latency 444.1 ps at SS;
- static IR drop 2.387% (16.7 mV);
- power 159.82 mW at full load with the RAMs (121.15 mW), an estimate on
  the RAMs' typical-only views;
- DRC 0, router violations 0, LVS 7 of 7 items.

Own checks
----------

All passed on F07's final views (lines as printed):

- four-state: all seven outputs known from the third edge of their reset;
- scan shift: 16 chains, 19,422 flip-flops;
- idle power: 2.452 mW, 6.27% of 39.127 mW (estimate);
- outline: core 348.300 x 217.620 um, start 52.00%;
- port clocks: skew ``tvec`` 31.9 ps at fast (bar 37), ``mv`` launch
  insertion 510.7 ps at slow (bar 588);
- SLVT: 5,168 of 115,903 cells, 4.46%;
- RC table: within 4% on M2 to M7 and the clock nets (bar 5%);
- endpoints: 972 of 1,000 (97.2%) within 40 ps, median 13.2 ps;
- stage margins: placement 72.2 ps (-8.5), tree 78.6 ps (-2.1), global
  route 63.3 ps (-17.4) against +80.7 ps signed off, bar 25 ps;
- views check: 192 figures within 0.5 ps and 4.0 ps.

What is still short
-------------------

- 5 hours 53 minutes against 5 hours: each ECO routing attempt takes 40 to
  48 minutes at 47 GB, and the ECO was needed for one clock pin at 61.2 ps
  (typical) under the tree's 52 ps bar at slow.
- Hold at the fast corner +5.6 ps.
- Release 1.0 was not run on these views.
