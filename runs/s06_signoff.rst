S06: full sign-off run on F02 with no pending row
=================================================

``signoff run signoff/galley_me.toml -j 14 --out build/signoff/full`` at
commit ``05be208``, on the final views of run F02, the same views as S05.
The only change since S05 is ``signoff/pending``, which is empty: S05 failed
only on the pending setup row of S03 and S04, under which nothing failed.
The run was made without ``--record``, so its figures were compared with
``runs/signoff.csv`` from S05. It took 63 minutes on 14 cores.

The run ended::

   SIGNOFF PASS galley_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each check, in the order in which it ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  bench        16 of 16 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  crossings    7 of 7 items passed, 224 s
   PASS  placement    4 of 4 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  rtl          6 of 6 items passed, 1178 s
   PASS  parasitics   3 of 3 items passed, 1624 s
   PASS  electrical   13 of 13 items passed, 1624 s
   PASS  slack        36 of 36 items passed, 1626 s
   PASS  corners      11 of 11 items passed, 1626 s
   PASS  grid         7 of 7 items passed, 2429 s
   PASS  constrained  19 of 19 items passed, 2897 s
   PASS  exceptions   3 of 3 items passed, 2898 s
   PASS  clocks       16 of 16 items passed, 2898 s
   PASS  sdc          23 of 23 items passed, 2898 s
   PASS  power        4 of 4 items passed, 3088 s
   PASS  macros       11 of 11 items passed, 3143 s
   PASS  ir           2 of 2 items passed, 3484 s
   PASS  routing      6 of 6 items passed, 3752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

Its figures are S05's (``runs/s05_signoff.rst``): setup +6.1 ps at the
slow corner and hold +2.8 ps at the fast one in both modes, slew within
307 ps, clock slew 55.6 ps, static drop 2.478% on VDD, no DRC, LVS or
routing violation, and full-load power 161.06 mW (an estimate, as the RAMs'
views are typical only). The own checks of S05 stand for these views.
