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

Run F16
~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``b93a8d0``, started at 21:22:53. Placement and the tree repeated F15 to
the picosecond, as their inputs differ only in the margins and a comment.
Global route repeated R31's setup, with a different first hold round::

   place: setup WNS 127.6 ps, TNS 0.0 ps over 43775 endpoints at the slow corner
   cts: setup WNS 104.0 ps at slow, hold WNS 6.6 ps at fast, 2182 clock buffers
   route_global: setup WNS 66.4 ps at slow, hold WNS 0.7 ps at fast
   route_repaired: setup WNS 60.7 ps at slow, hold WNS 5.8 ps at fast
   route_repaired_again: setup WNS 60.7 ps at slow, hold WNS 20.0 ps at fast
   route: 1729 HB1xp67_ASAP7_75t_R delay cells added

Detailed routing ended with no violation. The route check found 233 and 214
markers at its two grids and none in both, so the ECO routed nothing. Its
extraction read::

   eco_start: setup WNS 78.7 ps at slow, hold WNS 7.9 ps at fast, hold WNS 24.7 ps at typical
   eco: register clock slew 47.9 ps at typical
   eco: nothing to repair

The GDS was written at 00:06, 2 h 43 min after the start.

Stage times (s) and peaks (GB) from ``build/flow/logs/stage_times.tsv``:
synth 179/0.9, floorplan 20, pdn 130/2.1, scan 4, place 1,056/1.8, stitch
45/1.7, cts 491/2.4, route 2,106/4.0, detail 4,687/46.1, route check
142/36.6 and 144/31.8, ECO extraction 62/1.1, ECO 204/4.8. Detailed routing
took 16 min more than F15's and peaked 0.35 GB higher, at 46.1 of the
machine's 47 GB.

The final stage read setup +76.6 ps at slow and hold +7.9 ps at fast on its
own extraction. The invocation ended at 02:00:52 with exit 0, after 4 h 37
min 59 s.

Sign-off S19
~~~~~~~~~~~~

``SIGNOFF PASS galley_me: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``runs/signoff.csv`` written:

=============================== ========== ==========
figure                          F16 (S19)  F15 (S18)
=============================== ========== ==========
setup at SS, TT, FF (ps)        +76.1,     +41.9,
                                +223.9,    +217.9,
                                +306.5     +303.7
``shift`` setup at SS (ps)      +448.2     +456.7
hold at FF, TT, SS (ps)         +7.9,      +7.4,
                                +24.7,     +21.3,
                                +32.0      +30.6
slew at SS (ps)                 280.7      295.5
clock slew, skew, latency (ps)  47.9,      45.1,
                                101.0,     103.3,
                                455.0      454.4
port skew (ps)                  28.0       28.9
IR drop                         2.388%     2.388%
wire length (um)                1,143,167  1,143,571
placed cells                    116,868    116,799
power (mW, estimate)            159.48     159.51
=============================== ========== ==========

The worst setup path is ``mv_ready`` to ``u_mv_output.mv_data[49]``, the
path that global route also read worst (+60.7 ps there). The worst hold
path at FF is ``u_writer_b.write_data[52]`` to
``u_cluster_2.g_frame[1].g_bank[0].waiting_data[52]``.

Own checks
~~~~~~~~~~

================ ======================================================
check            F16
================ ======================================================
four-state       pass, all seven outputs
scan shift       pass, 16 chains, 19,423 flops
idle power       pass, 6.07% (2.354 of 38.795 mW, estimate)
outline          pass, start 51.92%
port clocks      pass, worst skew ``luma_b`` 34.7 ps at slow (bar 37),
                 ``mv`` launch insertion 507.6 ps (bar 588)
SLVT             pass, 3.58% (4,184 of 116,868)
RC table         pass, clock wires R +3% and C +1%, M5 C -5%, every
                 other layer within 3% (bar 5%)
endpoints        pass, 96.1% within 40 ps (median 15.6 ps)
stage margins    pass: placement 127.6 - 70 = 57.6 (-18.5), tree
                 104.0 - 15 = 89.0 (+12.9), global route 60.7 - 0 =
                 60.7 ps (-15.4) against +76.1 ps
views check      pass, 192 figures at slow and fast
================ ======================================================

``signoff/pending`` is empty.

Weaknesses
~~~~~~~~~~

- The stage margins pass by 6.5 ps at placement. Its margin lies midway
  between drops of 47.7 and 92.9 ps, which depend on whether the tree's
  ``HB4xp67`` cells land on the worst paths, and a run like F13 (92.9 ps)
  would pass by 2.1 ps.
- Global route's clock estimate, the cause of most of its hold repair, is
  not mended.
- The port clock check passed with ``luma_b`` at 34.7 ps against 37 (30.8
  ps on F15, with the same tree). The endpoint check passed at 96.1%
  against 95% (99.0% on F15).
- Detailed routing peaked at 46.1 GB of 47.
- Local CI of ``b0ed08b`` (``.ci/run`` with an empty HOME in a clean
  clone, beside S19) ended PARTS PASS in 25 min 27 s.
