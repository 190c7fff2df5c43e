S05: full sign-off run on the final views of F02
================================================

``signoff run signoff/galley_me.toml -j 12 --out build/signoff/full
--record`` at commit ``dbf5cf7``, on the final views of run F02 (the ECO
E03 on R08's routed database, every net routed again, and ``make final``;
flow files of ``432e4a0``). The run took 93 minutes on 12 cores
and wrote ``runs/signoff.csv``. Five of the own checks ran beside it on
three other cores, and the stage check after it (``doc/checks.rst``).

======================= ======== ===========================================
check                   verdict  figure or first miss
======================= ======== ===========================================
lock                    pass
size, design, structure pass
bench, coverage         pass     16 of 16 items; 100% of lines and branches
mutants, gatesim        pass     24 of 24 gate-level items
equiv, rtl              pass
lvs, drc                pass
crossings               pass     7 of 7, with the stale entry removed
power                   pass     161.06 mW (estimate: typical-only RAM views)
grid, placement, macros pass
electrical              pass
parasitics, corners     pass
slack                   fail     every timing item passes; the pending
                                 setup row of S03 and S04 matches nothing
constrained, exceptions  pass     14 exceptions; no pending row
clocks, sdc             pass     clock slew 55.6 ps at TT; port skew 52.3 ps
ir                      pass     VDD 2.478% (17.3 mV), VSS 2.392%
routing                 pass     no opens, shorts or violations
goals                   pass     48 slot cycles, 48.65 block cycles
record                  n/a      written, not compared
======================= ======== ===========================================

The run ended::

   SIGNOFF FAIL galley_me (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner:

============= ========== ========== ==========
slack (ps)    SS         TT         FF
============= ========== ========== ==========
setup, func   +6.1       +201.5     +302.7
hold, func    +21.8      +14.0      +2.8
setup, shift  +529.4     +711.9     +815.0
hold, shift   +21.8      +14.0      +2.8
============= ========== ========== ==========

The worst setup path is ``u_gradient_a.next_below_limit_q`` at the slow
corner, which the ECO repaired by its own timing to +8.7 ps; the worst hold
path is ``u_tvec_input.tail_data[27]`` at the fast corner, where the ECO's
margin was 10 ps. The clock gate enables from ``luma_a_valid``, which
missed setup by 54.4 ps in S03 and S04, pass: their delay cell now stands at
its load. The one failure of the run is the pending setup row, which
nothing fails under any more; it is removed, and ``signoff/pending`` is
empty.

Other figures: clock latency 503.3 ps and skew 144.8 ps at the slow corner;
worst slew 307 ps at the slow corner; 1,148,611 um of wire; 87,104 timed
endpoints; full-load power 161.06 mW at TT (estimate, typical-only RAM
views).

Own checks on these views (``doc/checks.rst``): SLVT share 4.36%, outline,
RC table, four-state, scan shift (16 chains, 19,422 flip-flops) and idle
power (6.79% of full load) pass. Port clocks fails: the ``mv`` launch
registers' insertion delay is 594.0 ps at the slow corner against a bar of
588 ps. Endpoint correlation fails: 12.9% of the 1,000 worst setup
endpoints at global route lie within 40 ps of their signed-off slack,
against a bar of 95%. Stage margins fails on placement, whose slack less
its margin (93.8 ps) is 87.7 ps above the signed-off WNS of 6.1 ps; the
clock tree (-13.1 ps) and global route (-16.3 ps) lie within 25 ps.
