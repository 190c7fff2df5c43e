F11: make signoff from a clean clone, with the route check
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``01c9eb4``, started at 22:58:04. That commit added the route check to the
ECO stage (``doc/backend.rst``, section ECO on the routed database) and
emptied ``signoff/pending``. The flow reached the ECO stage at 01:05:41;
the ECO's route session was stopped at 02:12, for the reason below, and
``make signoff SIGNOFF_FLAGS=--record`` was run again in the same clone at
commit ``ed2f2b2`` from 02:17:18. Between the two commits only the ECO
stage's inputs changed (``flow/backend.mk``, ``flow/route_check.tcl``,
``flow/route_check_nets.py``) and ``doc/backend.rst``, so the second
invocation rebuilt nothing before the ECO by the inputs' hashes: the
databases up to ``route.odb`` are those that ``ed2f2b2`` builds from a clean
checkout. This is not one ``make signoff`` from a clean checkout.

The tree and the port registers
-------------------------------

Commit ``342348a``, first routed here, kept the 603 port registers off far
buffers and moved the two over the bar to the nearest leaf of their own
branch:

::

    cts: u_mv_output.mv_data[33]$_SDFFE_PN0P_/CLK from clknet_leaf_38_core_clk_regs to clknet_leaf_36_core_clk_regs, 1.6 um from its nearest register
    cts: u_mv_output.mv_data[35]$_SDFFE_PN0P_/CLK from clknet_leaf_38_core_clk_regs to clknet_leaf_36_core_clk_regs, 1.0 um from its nearest register
    cts: 601 port registers kept on their leaves, 2 moved to a nearer leaf
    cts: pass 1, 13 buffers for the registers over 45.0 ps at slow
    cts: pass 2, 3 buffers for the registers over 45.0 ps at slow
    cts: pass 3, 1 buffers for the registers over 45.0 ps at slow
    cts: worst register clock slew 44.5 ps at slow, estimated, 24.9 ps at the port registers

Global route read hold at -7.2 ps before its repair (F10: -7.6 ps, F09:
-5.5 ps on the same tree), and its two hold rounds added 1,708 and 225 hold
buffers (second round after +2.9 ps), ending at +20.0 ps; 864 buffers went
into 496 nets for slew and long wires.

The route check, first invocation
---------------------------------

The two checker runs on ``route.odb`` gave 246 markers on 98 nets (2.4 um
grid) and 233 on 84 (3.07 um). Commit ``01c9eb4`` matched them by net name,
and one net stood in both: the clock leaf ``clknet_leaf_9__084183_``, named
for M1 spacing at (264.80, 125.92) in one run and for M2 corner spacing with
``net7411`` at (265.42, 124.94) in the other. The ECO found nothing to
repair (setup +79.4 ps at slow, hold +2.2 ps at fast and +12.5 ps at
typical, register clock slew 53.8 ps at typical), so the route session read
``route.odb``, removed the fill, cleared that one net and routed it:

::

    [INFO DRT-0199]   Number of violations = 912.
    Viol/Layer          M1     M2     M3
    Metal Spacing      284    627      1
    [INFO DRT-0267] cpu time = 03:32:25, elapsed time = 00:16:55, memory = 40910.65 (MB), peak = 45130.43 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 912.
    [ERROR DRT-1231] Pin u_vector_store.hold_vectors\[46\]$_DFFE_PP_/SE does not have access point

The markers stood between clock nets (``clknet_0__084072_`` and others) and
the ``VSS`` rails on M1 and M2; the detail stage had ended with none. The
first attempt took 2,385 s and peaked at 46.5 GB. The second attempt, with
the net of that pin cleared too, was stopped at 02:12. The cause of the
markers that appear when the router reads the routed database back is not
found.

Commit ``ed2f2b2`` compares the two runs marker by marker instead: a marker
counts only where both report it with the same type, layer, box and nets.
On F10's routed database that keeps exactly the M3 corner pair that
sign-off S09 found; on F11's it keeps none:

::

    route check: 246 and 233 markers, 0 in both at the same place, 0 nets to route again
    eco: nothing to repair
    eco route: nothing repaired, route.odb taken as it is
    final: setup WNS 79.4 ps at slow, hold WNS 2.3 ps at fast, extracted

``flow/route_check_nets.py`` was run by hand on F10's and F11's two
reports before the commit (the results above), and on two bad reports, a
marker without its box line and a line that is no marker: it stopped with
exit status 1 on each, naming the line.

Stage times
~~~~~~~~~~~

From ``build/flow/logs/stage_times.tsv``. Stages ran on eight threads, the
router on fourteen. Peak memory is GNU time's maximum resident set. The
continuous-integration run of commit ``d60362d`` ran beside the first
invocation on seven other cores until 23:26, through placement and the tree.
Placement, the tree, global route and detailed routing took 189, 83, 359
and 404 s longer than in F10; the cause of the last two was not looked
into.

=================== ========= ================ ==============================
stage               wall (s)  peak memory (GB) invocation
=================== ========= ================ ==============================
synth               167       0.9              first (``01c9eb4``)
floorplan           13        0.9              first
pdn                 108       2.1              first
scan                3         0.3              first
place               923       1.8              first
stitch              37        1.7              first
cts                 417       2.4              first
route               1,867     3.8              first
detail              4,122     45.9             first
route_check_2.4     120       36.5             first
route_check_3.07    112       31.7             first
eco_extract         49        1.1              first
eco                 159       4.7              first
eco_route_1         2,385     46.5             first, stopped on DRT-1231
eco_route_2         (stopped) -                first
route_check_2.4     114       36.5             second (``ed2f2b2``)
route_check_3.07    109       31.7             second
eco_extract         42        1.1              second
eco                 159       4.7              second
eco_route_1         1         0.1              second, nothing to route
final               161       4.3              second
=================== ========= ================ ==============================

By these figures, ``ed2f2b2`` from a clean checkout reaches the final GDS in
about 8,300 s (2 h 18 min) and its views a few minutes later, and ``make
signoff`` with sign-off and the own checks would take about 4 hours; this
was not measured in one invocation.

The second invocation wrote the final GDS at 02:27:25 and the views at
about 02:32, 15 minutes after it started; its sign-off run ended at
03:30:55 (59 minutes), and the own checks followed.

Stages
~~~~~~

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS  notes
======= ================ ======== ======== ===========================================
P12     placement        +162.2   -        above its 90 ps margin, no setup repair
C15     tree, repair     +88.6    +4.7     2,200 clock buffers, 17 far-register
                                           buffers in three passes, 2 port
                                           registers moved to a nearer leaf, worst
                                           register clock slew 44.5 ps at slow and
                                           24.9 ps at the port registers by the
                                           estimate
R19     global route     +75.1    +20.0    864 buffers in 496 nets for slew and long
                                           wires, 1,708 and then 225 hold buffers
                                           (second round after +2.9 ps)
R20     detailed route   +79.4    +2.2     no router violation; ECO's extraction:
                                           clock pin 53.8 ps at typical, hold +12.5
                                           at typical
E08     ECO              -        -        first invocation: one clock leaf routed
                                           again, stopped (912 markers, DRT-1231)
E09     ECO              +79.4    +2.2     second invocation: route check names no
                                           net, nothing to repair, no routing
F11     final views      +79.4    +2.3     44,166 um2 (58%), own extraction
S10     sign-off         +79.4    +2.9     SIGNOFF PASS, 28 passed
======= ================ ======== ======== ===========================================

Sign-off (S10)
~~~~~~~~~~~~~~

``SIGNOFF PASS galley_me: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``--record``, which rewrote
``runs/signoff.csv``:

- setup +79.4 ps at SS, +250.3 at TT, +327.6 at FF in ``func``; ``shift``
  +449.4 ps at SS;
- hold +8.8 ps at SS, +13.1 at TT, +2.9 at FF (``tvec_data[63]`` to
  ``u_tvec_input.marked``), the same in ``shift``;
- register clock slew 53.8 ps at TT, skew 94.7 ps, latency 442.1 ps; port
  skew 34.8 ps at SS against 62.5 (``u_sequencer.accepted[0]``), where S09
  read 65.4 ps at ``mv_data[35]``;
- routing: no violation, open or short over 120,514 signal nets
  (1,144,922 um); DRC: no judged marker;
- static IR drop 2.387% (16.7 mV) on VSS, 1.731% on VDD; power 159.88 mW
  at TT, 121.15 mW of it in the RAMs (estimate: the RAMs' views are typical
  only).

Hold at the fast corner is thinner than in S08 (+5.6 ps) and S09 (+6.9 ps).

Own checks
~~~~~~~~~~

Run by the same invocation after S10, from 03:31 to 04:02, on F11's final
views; every one passed (lines as the checks print them, shortened):

::

    FOURSTATE PASS: all seven outputs known from the third edge of their reset to 6733.300 ns, 335 gated clock edges
    SCAN SHIFT PASS: 16 chains, 19422 flip-flops, each chain at its listed length and inversion after 2644 shift cycles
    IDLE POWER PASS: idle standard-cell power 2.444 mW is 6.23% of full load 39.194 mW (limit 15%)
    floorplan check: PASS (core 348.300 x 217.620 um, aspect 1.6005, die 352.620 x 221.940 um, start 52.00%)
    port clocks: PASS, worst skew tvec 35.8 ps at fast (bar 37), worst launch insertion mv 507.2 ps at slow (bar 588)
    vt share: PASS, SLVT 5164 of 115831 cells, 4.46% (LVT 29538, RVT 81129, other 0), cap 28%, final.odb
    rc table: PASS, M2 to M5 R +0% C +1%, M6 C +4%, M7 C +2%, clock C +2%, bar 5.0%, final.odb
    endpoints: PASS, 976 of 1000 worst endpoints (97.6%) within 40 ps of signed-off slack, bar 95%; median |difference| 13.8 ps
    stage margins: PASS, placement 72.2 ps (-7.2); clock tree 78.6 ps (-0.8); global route 65.1 ps (-14.3); signed-off WNS 79.4 ps; bar 25 ps
    views check: PASS, 192 figures at slow and fast agree with the block's, setup and hold within 0.5 ps, clock-to-output within 4.0 ps

The second invocation took 1 hour 45 minutes (02:17:18 to 04:02). The
port clock check's ``tvec`` skew stands 1.2 ps under its bar, and hold at
the fast corner 2.9 ps over zero: both are thin.

Release 1.0 (S11)
~~~~~~~~~~~~~~~~~

``signoff run signoff/galley_me.toml --release -j 12 --out
build/signoff/release`` in the same clone at ``ed2f2b2``, on F11's final
views, as a run of its own after the ``--record`` run (the command refuses
the two flags together), from 03:30:59 to about 04:38, beside the own
checks until 04:02. It compared the figures with the ``runs/signoff.csv``
that S10 had just written:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS galley_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run: verdict PASS, release true. Its figures equal
S10's (setup +79.4 ps, hold +2.9 ps, power 159.88 mW).
