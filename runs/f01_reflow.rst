F01: the flow again from synthesis, with this design's wire RC
===============================================================

The flow of commits ``98a3043`` to ``f86edf2`` run from synthesis with
``make route`` and ``make detail``, on eight pinned cores. What changed
against the flow of runs P04 to S02:

- the functional SDC times ``scan_in[15]`` and ``scan_out[15]`` on
  ``cfg_clk`` (the sign-off-only SDC is gone);
- every stage estimates wires from ``tech/rc_table.tcl``, this design's
  extraction of run S01, instead of the platform's table;
- the grid draws the M8 and M9 straps 2.0 um wide;
- placement leaves the setup of the scan ports out, as the later stages do;
- the clock tree stage gives far registers their own clock buffers;
- the repair at global route always runs, with 20 ps of hold margin and
  10% of slew and capacitance margin.

Synthesis gives 93,466 cells, as for the frozen RTL before (the SDC change
reaches only the scan ports).

======= ============== ======== ======== ======== ===== ==================
run     stage          WNS      hold WNS overflow DRC   area (um2)
======= ============== ======== ======== ======== ===== ==================
P05     placement      +93.8    -        -        -     41,449 (55%)
C06     tree, repair   +29.4    -5.2     -        -     43,091 (57%)
R07a    global route   -3.3     -33.9    0        -     stopped in repair
C07     tree, repair   +3.0     -0.3     -        -     43,976 (58%)
R07     global route   -5.2     +8.4     0        -     44,388 (59%)
R08     detailed route -28.4    -27.7    -        0     -
E02     ECO, repair    +8.7     +10.0    -        -     226 cells changed
======= ============== ======== ======== ======== ===== ==================

Setup is at the slow corner and hold at the fast one, each from the stage's
own log after its repair (before repair for R07a). Area is the standard-cell
area and utilization that OpenROAD reports (for R07, read from
``route_global.odb`` in a session of its own). R08's timing is the ECO's
extraction of ``route.odb``; E02's is the ECO session's after its repair,
with the changed nets not yet routed.

Placement (P05) reads +93.8 ps without the scan ports' setup, against
+156.6 ps in P04 with the platform's lighter wires.

The clock tree (C06) found registers over 52 ps of clock slew at the slow
corner by the placement estimate on 16 leaves. One buffer for each leaf at
the centre of its far registers left the worst register at 100.1 ps, and a
probe of that tree showed registers at opposite ends of a leaf at up to
98.5 ps; grouped within 10 um, 38 buffers brought the worst to 63.8 ps. The
hold repair at a 10 ps margin inserted 8,202 delay cells.

At global route (R07a) the estimate read setup -3.3 ps and hold -33.9 ps,
and 17,857 endpoints stood under the 20 ps hold margin, most of them
between the tree's 10 ps and 20 ps. The hold repair inserts one delay cell
at a time and routes the changed nets again after each (a stack sample
showed ``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``);
it had not printed its first progress line after 75 minutes and was
stopped. The tree stage now repairs hold to the same 20 ps on placement
parasitics (C07): 16,882 delay cells for 22,564 endpoints, which left setup
at +3.0 ps by that estimate.

At global route on that tree (R07) the estimate read setup +0.3 ps and hold
-38.6 ps before repair, with no overflow (23% of the resources used, 1,325,136
um of wire). ``repair_design`` inserted 159 buffers on 94 nets, and the hold
repair found 3,676 endpoints under 20 ps and inserted 109 delay cells in
about 40 minutes. After it the estimate reads setup -5.2 ps, on the clock
gate ``_158165_`` whose enable comes from ``luma_b_valid``, and hold +8.4 ps.
Both are within the gate for detailed routing (-20 and -5 ps). Two clock
pins read over the slew limit by this estimate, the input of the RAM clock
buffer ``clkbuf_ram_5`` at 361 ps and ``clkbuf_ram_7`` at 321 ps: global
route gives clock wires the signal layers' capacitance, 0.25 to 0.35 fF/um on
M4 to M6, against 0.197 fF/um that extraction read for the clock nets of
S01. Detailed routing (R08) started from this database.

Detailed routing (R08) ran on eight threads as in R06. The first attempt,
in the previous session, was ended with the session in its iteration 2;
the stage was run again from ``route_global.odb`` with the same inputs.
Pin access took about 13 minutes; iteration 0 ended after 41 minutes with
36,103 violations at a peak of 42.0 GB (R06: 35,624), iteration 1 after 55
minutes with 4,056 (R06: 4,251) at a peak of 43.3 GB of the machine's 47,
iteration 2 after 30 minutes and iteration 3 after 14, and the router ended
with no violations after 2 hours 26 minutes (R06: 2 hours 11 minutes), with
1,148,355 um of wire. ``check_antennas`` found no net and no pin
violations.

ECO on the routed database (E02)
--------------------------------

``make eco`` on ``route.odb`` of R08. Its extraction read setup -28.4 ps at
the slow corner on one endpoint (``u_gradient_a.next_below_limit_q``), hold
-39.7 ps at slow, -29.5 ps at typical and -27.7 ps at fast (237 endpoints
under its 10 ps hold margin, TNS -448.5 ps at fast, the worst on
``u_tvec_input.tail_data``), 49 slew violations (the worst 330.9 ps against
320) and a register clock slew of 56.5 ps at typical, within the limit of
60. So the ECO repaired: ``repair_design`` inserted 8 buffers on 8 nets, one
clock leaf had registers over the ECO's 58 ps bar at the slow corner and
got one buffer, ``repair_timing -setup`` resized 6 cells (5 of them by Vt)
and the hold repair inserted 212 delay cells. The 226 new and resized cells
moved at most 19.6 um in legalisation, and the wires of 236 nets were
cleared. Its own timing after the repair, with those nets unrouted, read
setup +8.7 ps at slow and hold +10.0 ps at fast and +21.0 ps at typical.
The ECO's detailed routing then ran as ``flow/eco_route.sh`` describes
(``doc/backend.rst``, section ECO on the routed database), keeping the
wires of every other net. Its first attempt ran 1 hour 40 minutes: pin
access about 16 minutes, iteration 0 36 minutes (1,563 violations) and
iteration 1 38 minutes (983 violations), at a peak of 43.5 GB. These are
nearly the times of the full route's iterations, because the router works
through every tile of the die in them, however few nets lack wires. Eight
minutes into iteration 2 it stopped with DRT-1231 on
``u_gradient_a.line_below[40]$_DFFE_PP_/SE``, the scan enable pin of a
register that the ECO had not touched. The second attempt, with that pin's
net cleared as well, was ended with the session during pin access and run
again from the same ``eco_placed.odb`` with the same pin list in the next
session. It took as long: pin access about 10 minutes, iteration 0 about 44
minutes (1,578 violations, 314 of them metal spacing on M1 and 650 on M2),
iteration 1 36 minutes, and 11 minutes into iteration 2 it stopped with
DRT-1231 on another untouched pin::

   [ERROR DRT-1231] Pin u_vector_store.forward_vectors\[76\]$_DFFE_PP_/SI does not have access point

Each attempt costs about two hours and names one more pin, so the retries
were given up (commit ``25b40dd``): the ECO's routing now clears every signal
net and routes it from its guides, as in E01, and ``make eco`` ran again
from ``route.odb`` with it. Its extraction and repair repeat those above.

The ECO again put one clock leaf on a buffer of its own: its bar of 58 ps
at the slow corner was crossed although the registers' clock slew at
typical, which sign-off limits, read 56.5 ps. That is the mechanism of the
hold miss of S02, whose register hung on such a buffer.

The ECO ran again with that change. Its extraction and repair gave the
lines of the first run to the digit (226 cells, 236 nets, setup +8.7 ps and
hold +10.0 ps after the repair), and the routing of all 122,471 signal nets
from its guides ended with no violations after 2 hours 16 minutes:
iteration 0 35,973 violations, iteration 1 4,083, iteration 2 2,691, then
down to none in the later iterations, at a peak of 43.4 GB, with 1,148,676
um of wire and no antenna violation. ``make final`` then wrote the final
views and the GDS in 4 minutes.

Final views
-----------

The final stage's own timing of the extracted database reads::

   final: setup WNS -50.5 ps at slow, hold WNS 4.2 ps at fast, extracted

The two worst setup paths run from ``luma_a_valid`` into the enables of the
clock gates ``_158167_`` and ``_158168_``, and both pass a delay cell that
the ECO put on the port's net::

        1   25.3   86.2   44.9 1085.7 ^ luma_a_valid (in)
        1   13.3  313.2  240.5 1326.2 ^ hold36376/Y (HB4xp67_ASAP7_75t_R)
        4   10.7   30.7   96.8 1423.0 ^ wire2817/Y (BUFx16f_ASAP7_75t_R)
   ...
                                -50.5   slack (VIOLATED)

``hold36376`` is one of the ECO's 212 delay cells (their names run from
``hold36371`` to ``hold36582``). It takes every load of the port, the hold
endpoints of the input registers (``u_luma_a_input.marked`` read -15.8 ps
of hold at the fast corner before the repair) and the clock gate enables
alike, and at the
slow corner it drives 13.3 fF with a 313 ps output slew. The ECO timed its
repair with the routed database's extraction, in which the nets that the
repair made or split have no parasitics, so it saw this cell without its
wire and read setup +8.7 ps. The ECO's timing after repair is optimistic on
every net that it changes, by the delay of that net's wire. That is the
same cause as S02's hold miss, whose new clock net was timed without its
wire, and it needs a change of the ECO, not of its margins.
