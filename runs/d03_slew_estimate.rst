D03: slew after global route against extraction
===============================================

Run F03 met every slew limit by global route's estimate (one pin over,
``place6068/A`` at 336.5 ps) and missed 473 pins on 17 nets once the routed
database was extracted for the ECO (``eco_start_electrical.rpt``, worst
458.8 ps against 320). The ECO's ``repair_design`` then timed the nets that
it made without wire (EST-0027), and sign-off run S07 failed on 28 of those
pins (worst 341.5 ps at SS).

What was read
-------------

For each of the 17 nets, the worst pin's slew at the slow corner was read
three ways on F03's databases in OpenROAD sessions with the flow's
libraries, SDC and RC table: from the extraction that the ECO read
(``route.odb`` with ``eco_route.spef``), from global route's estimate
(``route_global.odb``, ``global_route`` again with the flow's layer
adjustments, ``estimate_parasitics -global_routing``) and from the placement
estimate (ps)::

   net                           driver            loads  extracted  global route  placement
   net5167                       BUFx10 (place)       88        459           263        172
   net5550                       BUFx10 (place)      128        404           190        136
   net6083                       BUFx3  (place)        3        388           205        186
   net9038                       BUFx10 (place)      127        376           239        159
   net8315                       BUFx10 (place)      147        368           257        192
   net27257                      BUFx16f (wire)       88        367           174         89
   net6510                       BUFx10 (place)      142        364           237        143
   net9986 (scan-enable leaf)    BUFx16f (wire)       22        359           275        217
   u_cluster_0.write_a_data[12]  INVx4                 5        354           271        250
   u_cluster_0.write_b_data[14]  INVx4                 5        352           282        242
   net5544                       BUFx6f (place)       73        339           215        167
   u_cluster_0.write_b_data[26]  INVx4                 5        335           278        233
   u_cluster_0.write_a_data[14]  INVx4                 5        334           272        226
   u_cluster_0.write_a_data[9]   INVx4                 5        324           306        265
   net8279                       BUFx6f (place)       59        323           175        151
   net6454                       BUFx3  (place)        3        321           248        217
   net9105                       BUFx5  (place)       84        320           214        183

``report_net`` on the seven largest gives the same total capacitance both
ways (net5167: 65.5 to 81.7 fF extracted, 63.3 to 79.6 fF estimated; wire
19.2 against 17.0 fF), and the driver's own output slew is lower extracted
(91.7 ps against 116.1 ps on net5167). The error is in the wire's
resistance between driver and far pins, not in the load: the router joins
88 to 147 loads of one buffer, spread over about 27 by 11 um (net5167), in chains on M2 and
M3 (global route's guides for net5167 lie on M1 to M3), so the far pins
sit behind the whole chain's resistance, where the estimates tie each pin
to its routing cell. The long nets (net6083, about 240 um for three loads;
the write-data nets) read 1.2 to 1.9 times their estimate. No slew margin
on the estimate covers a factor of 1.5 to 2.1 on the high-fanout nets.

Changes for the next run
------------------------

- Every repair limits fanout to 32 (``set_max_fanout`` in ``kit_restrict``,
  the flow's own limit and not a sign-off one). On F03's routed database
  this limit finds 992 nets over it.
- Placement and global route put repeaters on wires over 150 um
  (``repair_design -max_wire_length 150``); on F03's global-route database
  141 nets have a half-perimeter over 150 um and 10 over 200 um.
- Global route repairs slew with a 25% margin (the scan-enable leaf needs
  more than 22%), its setup margin is 15 ps (F03: +1.0 ps at global route,
  -9.1 ps extracted) and its hold repair keeps that margin
  (``-setup_margin``); in F03 the hold repair took setup from +53.3 to +1.0.
- The ECO estimates every net by placement before it reads the SPEF, so that
  the routed nets keep their extraction and the nets that its repairs make
  get the placement estimate instead of no wire. Tried on F03's routed
  database: no EST-0027, net5167's far pin read 458.8 ps from the SPEF and
  29.7 ps after ``repair_design -slew_margin 20`` with the fanout limit
  (1,605 buffers on 1,055 nets, by the placement estimate only; not routed).
  The ECO's slew margin is 20%.

Not done: the estimate itself was not changed, so a high-fanout or long net
that the limits leave can still read low at global route; the next run's
extraction (``eco_start_electrical.rpt``) shows whether any is left.
