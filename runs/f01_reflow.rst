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
R08     detailed route running at the record's commit
======= ============== ======== ======== ======== ===== ==================

Setup is at the slow corner and hold at the fast one, each from the stage's
own log after its repair (before repair for R07a). Area is the standard-cell
area and utilization that OpenROAD reports (for R07, read from
``route_global.odb`` in a session of its own).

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

Detailed routing (R08) runs on eight threads as in R06. Pin access took
about 13 minutes, and optimization iteration 0 ended after 41 minutes with
36,103 violations at a peak of 41.9 GB (R06: 35,624). Iteration 1 was half
done, at 19,199 violations, 88 minutes after the stage started, and ended
after 52 minutes with 4,056 violations (R06: 4,251), at a peak of 43.6 GB of
the machine's 47. Iteration 2 had begun when this record was committed.
