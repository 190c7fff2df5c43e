R06: detailed route on the final floorplan
==========================================

Database ``route_global.odb`` of run R05b, made again by ``make route`` at
commit ``78c97af`` with the same figures (setup +79.3 ps, hold -3.0 ps after
the repair at global route). The first attempt routed in the global-route
session, with both timing corners, the repair and the fill loaded. It reached
47 GB of the machine's 48 GB early in its second iteration and was stopped.
``flow/detail_route.tcl`` now runs the router in a session of its own and
places the filler cells after it.

The router converged in seven iterations to no violation, in 2 hours 11
minutes on eight threads, with a peak of 41.3 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:15:52, elapsed time = 02:11:13, memory = 37286.95 (MB), peak = 41282.26 (MB)
   Total wire length = 1137383 um.
   [INFO ANT-0002] Found 0 net violations.

========= ==========
iteration violations
========= ==========
0         35,624
1         4,251
2         2,631
3         44
4         6
5         6
6         0
========= ==========

========= ================
layer     wire length (um)
========= ================
M2        179,051
M3        309,408
M4        341,301
M5        114,589
M6        178,618
M7        14,413
========= ================

There are 1,147,733 vias. The first iteration took 38 minutes and the second
about 50, and the rest took under an hour together. Nothing else of size can
run beside the router on this machine.
