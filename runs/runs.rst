Runs
====

Timing is in ps: setup at the slow corner, hold at the fast corner. P01 and
P02 include every path. From C01 on, the flow sessions leave out the setup of
paths from the scan ports, which ``func`` does not time at sign-off
(``scan_en`` is held low there), and from P03 on the placement figure is read
with ``scan_en`` held low as well. Area is the standard-cell area and
utilization that OpenROAD reports. A dash marks a figure that the run did not
reach.

========= ============== ======== ====== ======== ======== ===== ================
run       stage reached  WNS      TNS    hold WNS overflow  DRC   area (um2)
========= ============== ======== ====== ======== ======== ===== ================
P01       placement      +18.6    0      -15.9    -         -     41,036 (65%)
P02       placement      -5.4     -87.8  -15.5    -         -     41,058 (54%)
C01       tree, stopped  -        -      -        -         -     41,036 (65%)
C02       tree, repair   +113.3   0      -26.7    -         -     43,252 (68%)
R01       global route   -        -      -        0         -     -
R02       global route   +101.3   0      +2.5     0         -     -
C03       tree, repair   +74.3    0      -40.0    -         -     43,300 (57%)
R03       global route   +68.4    0      -5.3     0         -     -
P03       placement      +144.8   0      -        -         -     41,153 (54%)
C04       tree, repair   +16.2    0      -2.2     -         -     42,966 (57%)
R05a      global route   +2.6     0      -2.6     0         -     -
P04       placement      +156.6   0      -        -         -     41,277 (54%)
C05       tree, repair   +53.8    0      -3.7     -         -     43,109 (57%)
R05b      global route   +79.3    0      -3.0     0         -     -
R06       detailed route -        -      -        -         0     43,229 (57%)
S01       sign-off       met      0      -15.5    -         0     -
E01       ECO, routed    +81.6    0      +10.0    -         0     -
S02       sign-off       +77.2    0      -2.1     -         0     -
P05       placement      +93.8    0      -        -         -     41,449 (55%)
C06       tree, repair   +29.4    0      -5.2     -         -     43,091 (57%)
R07a      global route   -3.3     -3.3   -33.9    0         -     stopped in repair
C07       tree, repair   +3.0     0      -0.3     -         -     43,976 (58%)
R07       global route   -5.2     -7.9   +8.4     0         -     44,388 (59%)
R08       detailed route -28.4    -28.4  -27.7    -         0     -
E02       ECO, routed    +8.7     0      +10.0    -         0     -
S03       timing only    -54.4    -97.7  +2.5     -         -     -
S04       sign-off       -54.4    -97.7  +2.5     -         0     -
E03       ECO, routed    +8.7     0      +10.0    -         0     -
F02       final views    +6.1     0      +3.0     -         -     44,412 (59%)
S05       sign-off       +6.1     0      +2.8     -         0     -
S06       sign-off       +6.1     0      +2.8     -         0     -
P06       placement      +180.0   0      -        -         -     41,229 (54%)
C08       tree, repair   +53.4    0      +5.9     -         -     43,665 (58%)
R09       global route   +1.0     0      +10.1    0         -     -
R10       detailed route -9.1     -      +2.3     -         0     -
E04       ECO, repair    +14.3    0      +10.1    -         -     64 cells changed
F03       final views    +16.2    0      +2.2     -         0     43,926 (58%)
S07       sign-off       +14.5    0      +2.2     -         0     -
P07       placement      +162.2   0      -        -         -     41,179 (54%)
C09       tree, repair   +88.6    0      +4.7     -         -     43,728 (58%)
R11       global route   +73.3    0      +6.6     0         -     -
P08       placement      +162.2   0      -        -         -     -
C10       tree, repair   +88.6    0      +4.7     -         -     -
R12       global route   +73.2    0      +12.2    0         -     -
R13       detailed route +80.3    -      +0.1     -         0     -
E05       ECO, repair    +80.3    0      +10.8    -         -     30 cells changed
F06       final views    +80.2    -      +4.0     -         0     44,149 (58%)
P09       placement      +162.2   0      -        -         -     -
C11       tree, repair   +88.6    0      +4.7     -         -     -
R14       global route   +73.3    0      +20.0    0         -     -
R15       detailed route +80.9    -      +5.4     -         0     -
E06       ECO, repair    +80.9    -      +10.4    -         -     28 cells changed
F07       final views    +80.7    -      +5.6     -         0     44,167 (58%)
S08       sign-off       +80.7    0      +5.6     -         0     -
C12       tree, stopped  -        -      -        -         -     -
P10       placement      +162.2   0      -        -         -     -
C13       tree, repair   +88.6    0      +4.7     -         -     -
R16       global route   +74.3    -      +10.7    -         -     -
P11       placement      +162.2   0      -        -         -     -
C14       tree, repair   +88.6    0      +4.7     -         -     -
R17       global route   +74.9    -      +20.0    -         -     -
R18       detailed route +73.9    -      +5.8     -         0     -
E07       ECO            +73.9    -      +5.8     -         -     nothing to repair
F10       final views    +73.9    -      +5.1     -         0     44,161 (58%)
S09       sign-off       +73.9    0      +6.9     -         1     -
P12       placement      +162.2   0      -        -         -     -
C15       tree, repair   +88.6    0      +4.7     -         -     -
R19       global route   +75.1    -      +20.0    -         -     -
R20       detailed route +79.4    -      +2.2     -         0     -
E08       ECO, stopped   -        -      -        -         -     -
E09       ECO            +79.4    -      +2.2     -         -     nothing to repair
F11       final views    +79.4    -      +2.3     -         0     44,166 (58%)
S10       sign-off       +79.4    0      +2.9     -         0     -
S11       release        +79.4    0      +2.9     -         0     -
P13       placement      +162.2   0      -        -         -     -
C16       tree, repair   +88.6    0      +4.7     -         -     -
R21       global route   +74.7    -      +19.9    -         -     -
R22       detailed route +73.4    -      +3.4     -         0     -
E10       ECO            +73.4    -      +3.4     -         -     nothing to repair
F12       final views    +73.4    -      +3.9     -         0     44,163 (58%)
S12       sign-off       +73.4    0      +3.5     -         0     -
S13       release        +73.4    0      +3.5     -         0     -
P14       placement      +162.2   0      -        -         -     -
C17       tree, repair   +88.6    0      +4.7     -         -     -
R23       global route   +74.3    -      +18.0    -         -     -
R24       detailed route +69.3    -      +11.9    -         0     -
E11       ECO            +69.3    -      +11.9    -         -     nothing to repair
F13       final views    +69.3    -      +11.9    -         0     44,188 (58%)
S14       sign-off       +69.3    0      +11.9    -         0     -
S15       release        +69.3    0      +11.9    -         0     -
P15       placement      +136.0   0      -        -         -     -
C18       tree, repair   +58.3    0      +2.1     -         -     -
R25       global route   +43.2    -      +19.5    -         -     -
R26       detailed route +52.8    -      +10.0    -         0     -
E12       ECO            +52.8    -      +10.0    -         -     nothing to repair
F14       final views    +52.8    -      +10.0    -         0     44,201 (58%)
S16       sign-off       +52.8    0      +10.0    -         0     -
S17       sign-off       +52.8    0      +10.0    -         0     -
P16       placement      +127.6   0      -        -         -     -
C19       tree, repair   +104.0   0      +6.6     -         -     -
R27       global route   +25.5    -      +19.2    -         -     -
R28       detailed route +41.9    -      +7.4     -         0     -
E13       ECO, stopped   -        -      -        -         -     routing failed
E14       ECO route      -        -      -        -         -     2 nets routed, no marker
                                                                in both grids
E15       ECO            +41.9    -      +7.4     -         -     nothing to repair, 2 nets
                                                                routed again
F15       final views    +41.9    -      +7.4     -         0     44,228 (58%)
S18       sign-off       +41.9    0      +7.4     -         0     -
R29       global route   +44.4    -      +19.2    -         -     -
R31       global route   +60.7    -      +20.0    -         -     -
P17       placement      +127.6   0      -        -         -     -
C20       tree, repair   +104.0   0      +6.6     -         -     -
R32       global route   +60.7    -      +20.0    -         -     -
R33       detailed route +78.7    -      +7.9     -         0     -
E16       ECO            +78.7    -      +7.9     -         -     nothing to repair
F16       final views    +76.6    -      +7.9     -         0     44,159 (58%)
S19       sign-off       +76.1    0      +7.9     -         0     -
========= ============== ======== ====== ======== ======== ===== ================

P01, and C01 to R02, are on the plan's estimated outline (62% starting
utilization). P02, C03 and R03 are on the outline sized from the measured
synthesis area (52%). Detailed routing stopped at pin access to the rotated
RAMs of the north and south rows on both outlines (record R02), which no
placement of a rotated RAM cures (R04). From P03 on the RTL is frozen, the
outline is sized from its synthesis, and the row RAMs stand upright: P03 to
R05a with a 10 um channel for each row pair, P04 to R05b with 30 um (record
R05). Global-route figures are after the repair at global route. R06 is the
detailed route of R05b, and S01 the first full sign-off run on its final
views, with extracted parasitics; its DRC column is the router's count. E01
is the ECO stage on the routed database of R06, with its timing from its
own session after the repair and the router's DRC count (record E01).
S02 is the sign-off run on the final views of E01's database, at commit
``d325fa3`` (record S02).
P05 to R07 are the flow again from synthesis with this design's wire RC,
chain 15 on ``cfg_clk`` and far registers buffered at the tree (record F01).
R07a is before its repair, which was stopped. E02 is the ECO on the
routed database of R08, with the timing of its own session after the repair
and before its routing, and the router's DRC count after every net was
routed again; R08's timing is the ECO's extraction of it. S03 is the
sign-off command's ``slack`` and ``electrical`` checks alone on the final
views of E02, at commit ``25b40dd`` (record S03).
S04 is the full sign-off run on the same views, at commit ``6abc78c``
(record S04); its DRC column is the routing check's count.
E03 is the ECO on R08's routed database again, with each new delay cell
moved to the centre of its loads (record E03); F02 is its final views,
timed by the final stage's own extraction at the slow and fast corners.
S05 is the full sign-off run on F02's final views, at commit ``dbf5cf7``
(record S05).
S06 is the full sign-off run on the same views with the pending file
empty, at commit ``05be208``: SIGNOFF PASS (record S06).
P06 to E04 are run F03, the flow from a clean clone with the RC table
fitted again (record D01), placement and tree margins derived from it, a
``scan_en`` tree, ``ICGx4`` root clock gates and the router on 14 threads
(records F03 and D02). R10's timing is the ECO's extraction of its routed
database; R10's TNS was not recorded. The F03 row is the final stage's own
extraction of E04's routed database, after the third routing attempt; its
DRC column is the router's count.
S07 is the full sign-off run on F03's final views, with ``--record``: 26
checks passed and ``electrical`` failed on slew (record S07).
P07 to R11 are run F04, ``make signoff`` from a clean clone of commit
``91d55d1`` with the fanout limit, repeaters on long wires and global
route's new margins (record D03). It was stopped at the start of detailed
routing: global route's hold repair had reached +20.0 ps and legalisation
left +6.6 ps at a RAM input, about what extraction takes off (F03: +10.1 ps
at global route, +2.3 ps extracted). Global route then repaired 587 slew
violations and 152 long wires by its estimate (856 buffers in 491 nets) and
left none over the limit; the tree needed 7,776 delay cells for hold against
F03's 17,255.
F05, from a clean clone of ``bc6644c`` with global route's second hold
round, was stopped during placement, because ``signoff/pending`` of that
commit still held S07's slew rows, and a row under which nothing fails
fails the run. P08 to F06 are run F06, ``make signoff`` from a clean clone
of ``42ba22a``, whose pending file is empty, continued at ``6fe6814`` after
its ECO stopped with EST-0104 (record F06). R13's timing is the ECO's
extraction of the routed database and F06's the final stage's own
extraction; TNS was not recorded where a dash stands. The machine was shut
down while F06's views were written, before sign-off, and the build folder
was lost.
P09 to S08 are run F07, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``76dbd95``, one commit, 5 hours 53 minutes: SIGNOFF PASS and
every own check passing (record F07). R15's timing is the ECO's extraction
of the routed database.
C12 is run F08, from a clean clone of ``510b802`` with the tree's
far-register bar at 45 ps; it was stopped during global route, because one
pass of far buffers left a register at 50.3 ps by the estimate. P10 to R16
are run F09, from a clean clone of ``2d306e2`` (far-register step in
passes); it was stopped after global route, whose single hold round had
ended at +10.7 ps. P11 to S09 are run F10, ``make signoff`` from a clean
clone of ``77b713a``, which reached its views in 2 hours without an ECO
repair (record F10). R18's and E07's timing is the ECO's extraction of the
routed database, F10's the final stage's own. TNS was not recorded where a
dash stands.
P12 to S10 are run F11, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of ``01c9eb4``, whose ECO stage (E08) was stopped while it routed one
clock leaf again for the route check, and run again in the same clone at
``ed2f2b2`` (E09 to S10), which rebuilt nothing before the ECO: SIGNOFF PASS
(record F11). S11 is the release run on the same views, SIGNOFF PASS. R20's and E09's timing is the ECO's extraction of the routed
database, F11's the final stage's own. TNS was not recorded where a dash
stands.
P13 to S12 are run F12, one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``817c8b8`` in 4 hours 03 minutes, with no ECO repair and no
routing after the detail stage: SIGNOFF PASS and every own check passing
(record F12). S13 is the release run on the same views, SIGNOFF PASS.
R22's and E10's timing is the ECO's extraction of the routed database,
F12's the final stage's own.
P14 to S14 are run F13, one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``6d673b3`` in 3 hours 30 minutes, whose tree and global
route repair the data inputs' hold with 15 ps more margin: SIGNOFF PASS,
hold at FF +11.9 ps, and every own check passing (record F13). S15 is the release
run on the same views, SIGNOFF PASS. R23's hold
is global route's own view, with that margin; R24's and E11's timing is
the ECO's extraction of the routed database, F13's the final stage's own.

P15 to S16 are run F14, one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``1b22dc1`` in 3 hours 47 minutes, on the repaired RTL and
the functional SDC that holds ``scan_en`` at 0: SIGNOFF PASS, but the port
clock and RC table own checks failed (record F14). S17 is a full sign-off
run with ``--release`` on the same views at ``1b217f4``, whose bench carries
the three tests added for the repairs. R25's hold is global route's own
view, with the inputs' margin; R26's and E12's timing is the ECO's
extraction of the routed database, F14's the final stage's own.

P16 to E13 are run F15, one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``ea04186`` (port registers balanced in the tree, RC table
fitted on F14), which stopped in the ECO stage after four routing attempts
ended with DRT-1231, 5 h 08 min in, without final views (record F15). R28's
timing is the ECO's extraction of the routed database. E14 routed the two
nets again on F15's ``route.odb`` in a scratch session with the router's
first two iterations alone. E15 to S18 are a second ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``f636a72``, which takes that
ECO routing, with a copy of F15's build folder: it rebuilt nothing before
the ECO and took 2 h 50 min. S18 gave SIGNOFF PASS, and every own check
passed except the stage margins (record F15). R29 is ``flow/route.tcl``
again on F15's tree with the hold repair that keeps the stage's starting
WNS less its margin (commit ``0e649c8``), in a scratch folder. R31 is the
same with global route's hold repair on ``HB1xp67`` alone and no setup
margin (commit ``b93a8d0``, record F16).

P17 to S19 are run F16, one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of ``b93a8d0`` in 4 h 37 min 59 s. Placement and the tree
repeated F15's; the route check found no marker in both grids, so the ECO
routed nothing. S19 gave SIGNOFF PASS, and every own check passed (record
F16). R33's and E16's timing is the ECO's extraction of the routed
database, F16's the final stage's own and S19's sign-off's.

Record D04 measures, on F11's build, where hold falls between global
route and sign-off: register paths keep their estimate within a few
picoseconds, while data inputs read about 17 ps high at global route, from
the input delays' reference register chosen with both corners loaded, the
clock latency estimate and the port nets' wire.
