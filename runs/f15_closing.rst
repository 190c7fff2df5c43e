F15: port registers balanced in the tree and the RC table fitted again, one make signoff from a clean clone
==========================================================================================================

Run F14 signed off (S16, SIGNOFF PASS) but failed two own checks on its final
views: the port clock check (``luma_b`` port registers spread over 50.9 ps
at the slow corner against 37) and the RC table check (the table's clock
wire resistance 5.5% under the extraction, against 5%). F15 lays out the
same RTL and constraints with two flow changes:

- ``tech/rc_table.tcl`` generated again by ``scripts/rc_table.py`` from
  F14's extraction (commit ``247f10a``): clock wires 18.7 ohm/um and
  0.137 fF/um, were 17.7 and 0.141 from F02; the routing layers moved by
  3% at most.
- The clock tree stage balances each ``core_clk`` interface's port
  registers after the far registers (commit ``ea04186``, ``doc/backend.rst``,
  section Clock tree, Port registers). On F14's stitched database, with the
  table of F02, the step took ``luma_b`` from 46.5 to 18.4 ps and ``tvec``
  from 26.4 to 7.9 ps by the slow placement estimate, and the tree's setup
  and hold after repair stayed at +58.3 and +2.1 ps (stopped after the tree,
  build folder of its own).

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
``ea04186`` in one invocation, started at 06:48:54 with an empty build
folder. The router ran on fourteen threads, every other flow stage on
eight. Local CI of ``ea04186`` (``.ci/run`` with an empty ``HOME``, five
cores) ran beside synthesis and placement and passed in 23 min 14 s.

Stages
~~~~~~

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS notes
======= ================ ======== ======== ===========================================
P16     placement        +127.6   -        above its 90 ps margin, no setup repair
C19     tree, repair     +104.0   +6.6     2,182 clock buffers, 13,138 hold buffers;
                                           port registers by the estimate:
                                           ``luma_a`` 9.9, ``luma_b`` 21.4, ``tvec``
                                           6.5 (one gate moved 20.4 ps earlier),
                                           ``mv`` 11.8 ps
R27     global route     +25.5    +19.2    +66.4 before repair; 888 buffers in 499
                                           nets for slew and long wires, 1 and then
                                           237 hold buffers
R28     detailed route   -        -        no router violation after 7 iterations;
                                           route check 212 and 214 markers, one in
                                           both (corner spacing on M3), 2 nets to
                                           route again; ECO's extraction: setup
                                           +41.9, hold +7.4 at fast and +21.4 at
                                           typical, register clock slew 45.1 ps
E13     ECO              -        -        nothing to repair; routing the 2 nets
                                           again stopped four times with DRT-1231
======= ================ ======== ======== ===========================================

Setup at the tree and at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree ended at +104.0 ps, 45.7 ps above F14's +58.3, with the same
worst path as placement (``u_sequencer.frame_last_row[8]`` to
``g_port[2].below[1]``): F14's worst tree path, in ``u_gradient_b``'s
``g_pixel[5]``, did not come out critical on this placement. Global route
read +66.4 ps before its repair and +25.5 ps after it. The worst path after
the repair runs from ``u_gradient_b.line_below[8]`` to
``g_pixel[0].hi_q[7]``; it carries four ``HB4xp67`` delay cells of hold
repair, three from the tree (``hold25995`` to ``hold25997``) and one from
global route's hold repair, ``hold34230`` on the launch register's output,
which alone adds 111.6 ps. Global route's hold repair keeps 10 ps of setup
(its setup margin), so it may spend slack that the earlier stages read.

The stage margin check (``doc/checks.rst``) therefore cannot pass on F15:
placement less its 90 ps margin reads 37.6 ps, the tree less 10 reads 94.0
and global route less 10 reads 15.5, and no signed-off WNS lies within
25 ps of all three (it would have to be at least 69.0 and at most 40.5).
Neither the placement-to-tree drop (23.6 ps, against the 80 ps that the
margins assume) nor the slack that global route's hold repair spends is
what the margins were derived from (run F06). This is a finding of the
check, and it stands as a failure.

ECO routing
~~~~~~~~~~~

The route check found one marker at the same place in both grids (corner
spacing on M3 between two signal nets), so the ECO stage, with nothing to
repair, routed those two nets again on the routed database. Each attempt
stopped with DRT-1231 (a pin without an access point) on a pin of a net it
had not touched, 2,550 to 2,885 s into the attempt, and the next attempt
cleared that net's wires as well:
``u_cluster_0.g_lane[3].u_lane.weight_q[6]/D``,
``u_cluster_0.g_lane[0].u_lane.difference_q[5]/SI``,
``u_cluster_1.bank_write_data[1][145]/SI`` and
``u_cluster_3.bank_write_data[1][146]/SE``. After the fourth attempt
``flow/eco_route.sh`` gave up, and ``make signoff`` ended at 11:57:15 with
exit 2, after 5 h 08 min. The attempts peaked at 46.5 to 47.8 GB, the
whole of the machine's memory. There are no final views, no sign-off run
and no own checks of F15, so whether the port clock and RC table checks
pass on the new tree and table is not known.

Stage times (s) and peaks (GB) from ``build/flow/logs/stage_times.tsv``:
synth 181/0.9, floorplan 16, pdn 131/2.1, scan 5, place 918/1.8, stitch
36/1.7, cts 444/2.4, route 1,789/3.8, detail 3,720/45.7, route check
118/36.6 and 119/31.8, ECO extraction 53/1.1, ECO 188/4.8, ECO routing
2,550/46.5, 2,636/47.4, 2,706/47.2 and 2,885/47.8.

Next steps
~~~~~~~~~~

- The ECO's routing on the routed database: clear every wire and keep the
  guides instead of adding one net an attempt, or route the two nets in the
  detail stage's own session, so that one marker in both grids does not cost
  four full router passes at the edge of the memory.
- The stage margins: derive them again over F13 to F15, or keep global
  route's hold repair from spending setup that the tree read, and judge it
  on a new run.
- Then run ``make signoff SIGNOFF_FLAGS=--record`` again; F15's build up to
  ``route.odb`` can be reused only at the same flow inputs.
