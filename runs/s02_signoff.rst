S02: sign-off run on the ECO's database
========================================

``make signoff`` at commit ``d325fa3``: the final views of ``eco.odb`` (run
E01) from ``make final``, then ``signoff run signoff/galley_me.toml -j 12
--out build/signoff/full``, then the project's own checks. The ECO's
database came from the cache, its inputs' hashes equal to those of the
committed scripts; only the final stage ran again.

======================= ======== ===========================================
check                   verdict  figure or first miss
======================= ======== ===========================================
lock                    pass
design, bench           pass     twelve runs
coverage                pass     100% of lines and branches
mutants                 pass
gatesim                 pass     24 of 24
size, structure         pass
equiv, rtl              pass     with ``scan_en`` at 0
crossings               pass
placement, macros, grid pass
power                   pass     159.82 mW (estimate: typical-only RAM views)
ir                      fail     passes at 2.564% (17.9 mV); the pending
                                 row of S01 matches nothing
drc, lvs                pass
corners, parasitics     pass
slack                   open     hold -2.1 ps at FF on one endpoint
electrical              fail     slew passes; the pending row of S01
                                 matches nothing
antenna                 n/a      the kit has no antenna rules
frozen, rebuilt         n/a      nothing named
routing                 pass
sdc, exceptions         pass
constrained             open     ``scan_in[15]`` crossing, as in S01
clocks                  fail     clock slew passes at 57.0 ps; the pending
                                 row of S01 matches nothing
goals                   pass     slot and block cycles
record                  pass     22 of 22 within 2% of ``runs/signoff.csv``
levels, faults          n/a      nothing named
======================= ======== ===========================================

The run ended::

   SIGNOFF FAIL galley_me (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack, constrained; not applicable: frozen, antenna, rebuilt, levels, faults

The three failures are pending rows that nothing fails under any more: the
ECO brought the static drop on VSS from 3.007% to 2.564%, the slew within
320 ps at every corner and the clock slew at the registers to 57.0 ps
against 60. The rows are removed.

Setup is met at +77.2 ps (slow corner, ``func``), against +80.4 ps in S01.
Hold misses by 2.1 ps at the fast corner on one scan path, in both modes::

   fail hold/func/FF: -0.002141 ns (at least 0), u_writer_b.write_data[61]$_DFFE_PP_/QN
        to u_writer_b.write_data[62]$_DFFE_PP_/SI; 1 of 43431 endpoints miss, by 0.002141 ns in all

The capturing register hangs on one of the ECO's far-register clock buffers
(``eco_clock_leaf_322525``, 35.4 ps at the fast corner), which the ECO's
hold repair timed with the new clock net's wire unextracted. Hold at the
typical and slow corners is met (+4.6 and +15.9 ps). The crossing from
``scan_in[15]`` is the one of S01: it needs the functional SDC to time chain
15's ports on ``cfg_clk``.

Other figures: clock skew 129.1 ps, latency 506.7 ps at the slow corner, 
wire 1,137,580 um, 1,150,934 vias, utilization 57.1%, 107,938 placed cells.

The own checks ran on the same final views after the command; their
results are in ``runs/runs.rst`` and the README.
