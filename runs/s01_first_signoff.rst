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
routing                 running  markers in tile 17 being re-examined
clocks, sdc             running
constrained, exceptions running
goals, record, levels   running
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

The run was still in its routing, timing-audit and project checks 70
minutes in, when this record was written, so it has no verdict line. The
routing check had found spacing and end-of-line markers on M3 in tile 17
(``Corner Spacing``, ``Metal Spacing``, ``Lef58EolKeepOut``) and was
re-examining it in smaller tiles, which it does to leave out the false
markers at tile edges. The router itself had ended with no violation.
