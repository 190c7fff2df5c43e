S01: first full sign-off run
============================

``signoff run signoff/galley_me.toml -j 12 --record`` on the final views of
run R06: ``final.odb`` and ``final.gds`` from ``make final``, with the
synthesis netlist of the frozen RTL. The configuration is that of commit
``366eb95`` with ``signoff/pending`` not yet written.

======================= ======== ===========================================
check                   verdict  figure or first miss
======================= ======== ===========================================
lock                    pass
design, bench           pass     twelve runs
coverage                pass     100% of lines and branches
mutants                 pass     27 of 30, 16 of 20
gatesim                 pass     24 of 24
size, structure         pass
equiv, rtl              pass     with ``scan_en`` at 0
crossings               pass     one entry (scan output) taken on its reason
placement, macros, grid pass
power                   pass
ir                      fail     VSS 3.0069% (21 mV) at RAM B6, VDD within
drc, lvs                pass
corners, parasitics     pass
slack                   fail     hold only, 30 of 36 items pass
electrical              fail     slew, 7 of 13 items pass
antenna                 n/a      the kit has no antenna rules
frozen, rebuilt         n/a      nothing named
routing                 pass     markers at tile edges left out
sdc, exceptions         pass
constrained             fail     scan_in[15] to a cfg_clk scan input unbounded
clocks                  fail     clock slew 79.0 ps (60) on 4 pins at TT
goals                   pass     slot and block cycles
record                  n/a      figures written to ``runs/signoff.csv``
levels, faults          n/a      nothing named
======================= ======== ===========================================

The hold misses are one scan path and a few neighbours::

   fail hold/func/FF: -0.01547 ns (at least 0), u_vector_store.pending_forward[26]$_DFFE_PP_/QN
        to u_mv_output.entry[0][1]$_DFFE_PP_/SI; 6 of 43431 endpoints miss, by 0.02488 ns in all
   fail hold/func/SS: -0.009334 ns (at least 0), ... 1 of 43431 endpoints miss

The repair at global route had left hold at -3.0 ps by its own estimate, and
extraction moved the worst scan path 12 ps further. Setup, recovery,
removal, gating and pulse width pass at every corner in both modes.

The slew misses are long write-data nets into cluster 0, such as
``u_cluster_0.write_a_data[84]`` on ``place6873``::

   fail slew/func/SS: 19 pins over; worst place6873/A 0.3863 ns (at most 0.32)
   fail slew/func/FF: 34 pins over; worst place6873/A 0.3345 ns (at most 0.32)

The static drop on VSS is just over its limit next to the west column::

   fail drop/VSS: 3.0069 % (at most 3), 21 mV at u_cluster_2.g_banks.u_bank_b6.u_ram (18.785, 40.968)

Each miss stands in ``signoff/pending``. The fix for hold and slew is an ECO
stage on the routed database (delay cells on the failing scan inputs and
``repair_design`` against the extracted parasitics, then incremental
routing), which has not been written yet.

The run took 77 minutes and ended::

   SIGNOFF FAIL galley_me (not signed off): 23 passed; failed: ir, slack, clocks, electrical, constrained

Two more misses came from the timing audit. The sign-off-only SDC takes
``scan_in[15]`` out of ``func`` timing, which leaves that crossing without a
bound::

   fail crossings/func: core_clk to cfg_clk: no bound on the paths to u_config_port.u_acknowledge_sync.first$_DFF_P_/SI

and four clock pins on one leaf see a slow edge at the typical corner::

   fail slew/func/TT: 79.041 ps (at most 60), u_writer_a.write_first$_DFFE_PP_/CLK; 4 of 19422 pins over

The setup slack is +80.4 ps, full-load power 159.75 mW (RAMs included, with
their typical-only views, so an estimate), and the routed wire 1,137,400
um. The routing check re-read the router's rules tile by tile and passed,
and the markers it had first reported in tile 17 are not in its verdict.
