S04: full sign-off run on the final views of F01
================================================

``signoff run signoff/galley_me.toml -j 12 --out build/signoff/full
--record`` at commit ``6abc78c``, on the final views of run F01 (the ECO E02
on R08's routed database, every net routed again, and ``make final``): the
same views as S03, whose flow files are those of ``25b40dd``. Every stage's
inputs matched their hashes, so no stage ran again. The run took 89 minutes
on 12 cores. It wrote ``runs/signoff.csv``, which the next run compares
against. The project's own checks were not run after it in this record
(section Own checks).

======================= ======== ===========================================
check                   verdict  figure or first miss
======================= ======== ===========================================
lock                    pass
size, design, structure pass     86,936 cells, buffers and ties aside
bench, coverage         pass     16 of 16 items; 100% of lines and branches
mutants, gatesim        pass     24 of 24 gate-level items
equiv, rtl              pass
lvs                     pass     the RAMs taken as their LEF pins
drc                     pass     166 of the die's 828 windows
power                   pass     161.06 mW (estimate: typical-only RAM views)
crossings               fail     the entry ``u_config_port.*`` to
                                 ``scan_out`` matches no crossing
grid, placement, macros pass
electrical              pass     worst slew 314 ps at ``wire2817/A`` (SS)
parasitics, corners     pass
slack                   open     setup -54.4 ps at SS in ``func``, under
                                 its pending row; hold met, +2.5 ps at FF
constrained             fail     the pending ``scan_in[15]`` row matches
                                 nothing
exceptions, sdc         pass     14 exceptions
clocks                  pass     clock slew 56.2 ps at TT; port skew 52.1 ps
ir                      pass     VDD 2.488% (17.4 mV), VSS 2.392%
routing                 pass     1,148,677 um of wire
goals                   pass
record                  n/a      written, not compared
======================= ======== ===========================================

The run ended::

   SIGNOFF FAIL galley_me (not signed off): 25 passed; failed: crossings, constrained; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are stale entries that the flow at ``25b40dd`` made
unnecessary by timing chain 15's ports on ``cfg_clk``:

- ``crossings``: the ``[[crossing]]`` entry from ``u_config_port.*`` to
  ``scan_out`` covered the last flop of the ``cfg_clk`` chain driving
  ``scan_out[15]`` while that port was timed on ``core_clk``. It matches no
  crossing now, and is removed from ``signoff/galley_me.toml``
  (commit ``1dcf87c``).
- ``constrained``: nothing fails under the pending row for the
  ``scan_in[15]`` crossing, so the row is removed from ``signoff/pending``.

The one open miss is S03's: setup at the slow corner in ``func``, -54.4 ps
on the clock gate enables ``_158167_`` and ``_158168_`` from
``luma_a_valid`` through the ECO's delay cell ``hold36376`` (2 of 43,436
endpoints, TNS -97.7 ps). Its cause and fix are in ``runs/s03_timing.rst``
and in ``doc/backend.rst`` (section ECO on the routed database). Timing per
corner is that of S03, as the views are the same:

============= ========== ========== ==========
slack (ps)    SS         TT         FF
============= ========== ========== ==========
setup, func   -54.4      +182.8     +295.7
hold, func    +19.1      +13.2      +2.5
setup, shift  +520.4     +702.3     +805.1
hold, shift   +19.1      +13.2      +2.5
============= ========== ========== ==========

Other figures: clock latency 503.4 ps and skew 145.6 ps at the slow corner;
port-register skew 52.1 ps against a bar of 62.5; wire by layer 183,779 um
on M2, 315,764 on M3, 341,027 on M4, 115,763 on M5, 178,234 on M6 and
14,108 on M7; 87,104 timed endpoints; 17,188 um2 of standard cells.

Own checks
----------

On these final views, the SLVT share (4.36%, 5,161 of 118,356 cells), the
starting utilization and outline, the four-state reset check and the scan
shift through all 16 chains and 19,422 flip-flops were run and pass (record
S03). Port clocks, the RC table, endpoint correlation, stage margins and
idle power were not run on them: the ECO's router, which needs 43 GB, was
started beside the end of this run, and nothing else of size could run
with it.
