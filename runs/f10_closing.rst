F10: make signoff from a clean clone, no ECO repair, SIGNOFF FAIL
==================================================================

``make signoff SIGNOFF_FLAGS="--record --release"`` from a clean clone of
commit ``77b713a``, started at 17:56:51, meant to make the closing run's
sign-off the release run too. The flow reached its final views at 19:56:46,
2 hours 0 minutes after the start, with nothing for the ECO to repair. The
sign-off command refused the two flags together, and ``make signoff
SIGNOFF_FLAGS=--record`` was run again in the same clone. Its sign-off run
S09 ended ``SIGNOFF FAIL`` on the port skew of two ``mv`` registers and on
one pair of M3 line ends, and the own port clock check failed on the same
two registers.

Two runs came before it on the same day, each from a clean clone, and each
was stopped as soon as its logs showed that the ECO would be needed.

F08 and F09, stopped
--------------------

F08 (commit ``510b802``) had the tree's far-register bar lowered from 52 to
45 ps at the slow corner, since extraction read the far pins of F06 and F07
1.18 to 1.24 times the placement estimate. The tree then reported:

::

    cts: 14 buffers for the registers over 45.0 ps at slow on 8 clock leaves
    cts: worst register clock slew 51.4 ps at slow, estimated

A session on its ``cts.odb`` put ``u_writer_b.write_data[77]/CLK`` at
50.3 ps on ``clknet_4_12_0__084159_``, a leaf of six pins whose driver
stands about 40 um away. The new buffers' inputs had joined the leaf nets at
their groups' centres and lengthened the wire to the registers left on them.
At F06's ratio such a pin reads about 62 ps at typical once routed, so F08
was stopped during global route. The step now runs again on what is still
over the bar (commit ``2d306e2``). On F08's stitched database three passes
placed 18 buffers and left 44.5 ps.

F09 (commit ``2d306e2``) reached the end of global route:

::

    cts: pass 1, 14 buffers for the registers over 45.0 ps at slow
    cts: pass 2, 3 buffers for the registers over 45.0 ps at slow
    cts: pass 3, 1 buffers for the registers over 45.0 ps at slow
    cts: worst register clock slew 44.5 ps at slow, estimated
    route_global: setup WNS 76.7 ps at slow, hold WNS -5.5 ps at fast
    route_repaired: setup WNS 74.3 ps at slow, hold WNS 10.7 ps at fast

The second hold round ran only below half of the 20 ps margin, so it did
not run at +10.7 ps. Extraction reads hold 8 to 15 ps below global route
(F03 +10.1 to +2.3, F06 +12.2 to +0.1, F07 +20.0 to +5.4), so F09 would
most likely have reached the ECO with a hold miss, and it was stopped before
detailed routing. The second round now runs below the whole margin
(commit ``77b713a``).

F10
---

F10 (commit ``77b713a``) ran ``make signoff SIGNOFF_FLAGS="--record
--release"``. The flow reached its views without the ECO, but the sign-off
command stopped at once with

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release compares the figures with ``runs/signoff.csv`` and cannot
write it in the same run. The own checks that followed were stopped at
20:12:48, and ``make signoff SIGNOFF_FLAGS=--record`` was run again in the
same clone at 20:14:45. It rebuilt nothing before the ECO by the inputs'
hashes. The ECO stage ran again (3.3 min, the same result) because its copy
of ``route.odb`` kept the source's date and so stood older than its inputs
record; ``flow/eco_route.tcl`` now dates the copy (commit ``342348a``).

Stage times
~~~~~~~~~~~

From ``build/flow/logs/stage_times.tsv``. Stages ran on eight threads, the
router on fourteen. Peak memory is GNU time's maximum resident set.

=============== ========= ================
stage           wall (s)  peak memory (GB)
=============== ========= ================
synth           134       0.9
floorplan       13        0.9
pdn             98        2.1
scan            3         0.3
place           734       1.8
stitch          35        1.7
cts             334       2.4
route           1,508     3.9
detail          3,718     46.6
eco_extract     42        1.1
eco             148       4.7
eco_route       1         0.1 (nothing to repair)
final           157       4.3
=============== ========= ================

The final GDS was written at 19:52:39 and the views at 19:56:46, 2 hours
0 minutes after the start, against 4 hours 33 minutes to the views in F07.

Stages
~~~~~~

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS  notes
======= ================ ======== ======== ===========================================
P11     placement        +162.2   -        above its 90 ps margin, no setup repair
C14     tree, repair     +88.6    +4.7     2,201 clock buffers, 18 far-register
                                           buffers on 8 leaves in three passes,
                                           worst register clock slew 44.5 ps at
                                           slow by the estimate
R17     global route     +74.9    +20.0    863 buffers in 499 nets for slew and long
                                           wires, 1,702 and then 169 hold buffers
                                           (second round after +14.3 ps)
R18     detailed route   +73.9    +5.8     no router violation; ECO's extraction:
                                           clock pin 54.0 ps at typical, hold +8.6
                                           at typical
E07     ECO              +73.9    +5.8     nothing to repair, no routing
F10     final views      +73.9    +5.1     44,161 um2 (58%), own extraction
S09     sign-off         +73.9    +6.9     SIGNOFF FAIL: routing, drc, clocks
======= ================ ======== ======== ===========================================

Global route read hold at -7.6 ps before its repair, where F09 read -5.5 ps
on the same tree; the stage's results do not repeat exactly between runs.

Sign-off (S09)
~~~~~~~~~~~~~~

``SIGNOFF FAIL galley_me (not signed off): 25 passed; failed: routing, drc,
clocks``. Timing, power, IR, LVS and the rest passed:

- setup +73.9 ps at SS, +250.8 at TT, +328.9 at FF in ``func``; ``shift``
  +442.5 ps at SS;
- hold +6.7 ps at SS, +8.8 at TT, +6.9 at FF;
- register clock slew 54.0 ps at TT, skew 109.0 ps, latency 443.0 ps;
- static IR drop 2.388% (16.7 mV); power 159.90 mW (estimate).

The three failures have two causes:

::

    fail port_skew/func/SS/core_clk: 0.065384 ns (at most 0.0625), u_mv_output.mv_data[35]$_SDFFE_PN0P_/CLK at 0.5084, mean 0.443; 2 of 550 port registers over
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (115.98, 59.30) in galley_me; stock blocks have none
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net10114 and net11577 at 115.983 59.301 um

The port skew is the far-register step's doing. It gave ``mv_data[33]``
and ``mv_data[35]`` a buffer of their own (46.9 ps by the estimate before
it): they hung on a
sequencer leaf, ``clknet_leaf_38_core_clk_regs``, 67 um west of them, beside
the leaf of the other ``mv`` registers. The extra stage put them 35 ps
behind the rest of the interface. The project's own port clock check fails
on the same registers (``mv skew 52.6 ps at slow (bar 37); mv skew 38.6 ps
at fast``). Commit ``342348a`` keeps port registers off far buffers and
moves a port register over the bar to the leaf of its own branch whose
registers stand nearest it. On F10's stitched database the tree then moved
both registers to ``clknet_leaf_36_core_clk_regs``, the port registers'
worst clock slew fell to 24.9 ps at slow, and the ``mv`` registers spread
12.0 ps by the estimate after the tree's repair (luma_a 18.4, luma_b 20.9,
tvec 18.0). That flow has not been routed yet.

The drc and routing failures are one place: the line ends of ``net11577``
(an M3 wire on x = 115.965 um ending at y = 59.283 um) and ``net10114``
(the next M3 track, x = 116.001 um, starting at y = 59.319 um) meet
diagonally closer than 20 nm. The router's last iteration counted no
violation, and the deck checks a fifth of the die's 10 um windows, so other
such pairs may stand where it did not look. Sign-off's routing check found
the pair with the router's own ``drt::check_drc`` over strips of the final
database, so running that check on ``route.odb`` in the flow, and clearing
and routing again the nets that it names as the ECO does for DRT-1231, is
the repair to try next. F07's sign-off found no such pair.

Own checks
~~~~~~~~~~

Run by the second ``make signoff`` on F10's final views:

- four-state, scan shift (16 chains, 19,422 flip-flops), idle power
  (2.457 mW, 6.27% of 39.202 mW, estimate), outline and SLVT share
  (4.46%) passed;
- port clocks failed as above (worst launch insertion ``mv`` 542.9 ps at
  slow, bar 588);
- RC table (within 4% on every layer and the clock nets), endpoints (959 of
  1,000, 95.9%, within 40 ps, median 12.9 ps), stage margins (placement
  72.2, tree 78.6 and global route 64.9 ps against +73.9 ps signed off,
  1.7, 4.7 and 9.0 ps off) and the views check (192 figures) passed.

The second invocation ran from 20:14:45 to 21:55:57 (1 hour 41 minutes):
the ECO stage again, the sign-off command from about 20:18 to 21:26 (its
slowest check, routing, at 4,081 s), then the own checks. F10 as one
invocation would have taken about 3 hours 45 minutes, inside the 5 hours,
but its sign-off did not pass.
