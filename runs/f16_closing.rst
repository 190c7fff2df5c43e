Run F16: global route's delay cells and the stage margins
==========================================================

Run F15 signed off at +41.9 ps with every own check passing but the stage
margins (``runs/f15_closing.rst``). Its placement and tree figures less
their margins of 90 and 10 ps, +37.6 and +94.0 ps, lay 56 ps apart, so no
signed-off WNS could have fallen within 25 ps of both. F16 is the run of
the flow that followed from reading F15's paths.

Cause
~~~~~

Scratch sessions timed F15's ``cts.odb`` with the tree stage's own
placement estimate, its ``route_global.odb`` with global route's estimate,
and its final views with ``final.spef`` at the slow corner. On the final
views each of the eleven worst paths, +41.9 to +79.1 ps, carried one
``HB4xp67`` that global route's hold repair had inserted (it is in
``route_global.odb`` and not in ``cts.odb``):

=============================================== ======= ======= ============
endpoint                                        tree    final   global
                                                                route's cell
=============================================== ======= ======= ============
``u_gradient_b.g_pixel[0].hi_q[7]``             +162.5  +41.9   111.6 ps
``u_mv_output.mv_data[12]``                     +110.8  +50.0   118.0 ps
``u_gradient_b.g_pixel[5].remainder4_q[2]``     +182.1  +54.3   115.8 ps
``u_mv_output.mv_data[43]``                     +108.7  +63.6   106.9 ps
``u_mv_output.mv_data[52]``                     +105.5  +79.9   none
=============================================== ======= ======= ============

Without those cells the worst path of the final views was ``mv_data[52]``
at +79.9 ps. The hold that the cells repaired was mostly global route's own
reading: ``u_mv_output.entry[1][12]`` to ``mv_data[12]`` held by +61.4 ps
at fast on the final views with its cell, which gives 39.1 ps there, so
about +22 ps without it.

The repair takes one delay cell for the whole design, the one with the
most delay per area, and every one of the 19,963 delay cells in F15's
netlist is ``HB4xp67``. With a 20 ps input slew and 1.5 fF of load the four
delay cells give (OpenSTA, worst edge):

========== ========= =========
cell       slow (ps) fast (ps)
========== ========= =========
HB1xp67    40.3      21.4
HB2xp67    61.8      31.1
HB3xp67    86.0      41.3
HB4xp67    112.3     52.6
========== ========= =========

The F15 record had put the ``mv_ready`` paths' loss on the tree's estimate.
The path comparison corrects that: the tree's estimate of the clocks
matched the final views (the input delay's reference register 487.3 ps
against 488.2, the clock of ``mv_data[12]`` 433.6 against 436.8), and the
loss was global route's delay cells. Global route's own estimate reads the
clock late: on ``route_global.odb`` the reference register came at 544.3 ps
and the clock of ``mv_data[43]`` 37.6 ps later than on the final views,
which is where its hold shortfalls come from. That estimate is not mended.

Timing the placement of F15 with run F02's RC table gives +126.0 ps
against +127.6 ps with F14's, so the change of table does not explain the
placement and tree figures.

Fix
~~~

Commit ``b93a8d0``:

- global route's hold repair frees ``HB1xp67`` alone (a session on F15's
  tree with the flow's restrictions inserted 244 delay cells, every one
  ``HB1xp67``), and the stage logs how many it added;
- the stage margins are derived again from F06 to F15, each midway between
  the smallest and the largest drop from its stage to sign-off: placement
  70 ps (drops 81.5 to 92.9, and 47.7 for F15 without global route's
  cells), tree 15 ps (5.5 to 24.1), global route 0 ps (-16.4 to +5.0). With
  a margin of 0 the hold repair at global route keeps the WNS that the
  stage starts from.

Placement and the tree repair no setup on this design (placement read
+127.6 ps against its margin, the tree +104.0 ps), so their new margins
change only the check.

Run R31
~~~~~~~

``flow/route.tcl`` of ``b93a8d0`` on F15's ``cts.odb`` in a scratch folder,
eight threads, 32 min::

   route_global: setup WNS 66.4 ps at slow, hold WNS 0.7 ps at fast
   route: hold repair keeps 66.4 ps of setup
   route_repaired: setup WNS 60.7 ps at slow, hold WNS 9.4 ps at fast
   route_repaired_again: setup WNS 60.7 ps at slow, hold WNS 20.0 ps at fast
   route: 1693 HB1xp67_ASAP7_75t_R delay cells added

Against R29 (``0e649c8``, +44.4 ps) and F15 (+25.5 ps), the worst paths
are now ``mv_ready`` to ``mv_data`` registers, +60.7 to +70.8 ps, none of the
fourteen worst with a delay cell of the stage.
