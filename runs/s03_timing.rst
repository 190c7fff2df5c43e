S03: timing sign-off of the reflowed flow's final views
=======================================================

``signoff run signoff/galley_me.toml --only slack,electrical -j 12 --out
build/signoff/s03_timing`` at commit ``25b40dd``, on the final views of run
F01: the ECO E02 on R08's routed database, every net routed again, and
``make final``. Only the two timing checks were run, because a full run
takes about 85 minutes and did not fit before this record; every other
check of S02 is not run here, and ``--record`` was not given.

============ ======== ==================================================
check        verdict  figure or first miss
============ ======== ==================================================
electrical   pass     13 of 13 items, slew and capacitance within limits
slack        fail     setup -54.4 ps at SS in ``func``, 2 endpoints;
                      hold met at every corner; the pending hold row
                      of S02 matches nothing
============ ======== ==================================================

The run ended::

   FAIL  slack        35 of 37 items passed, 1517 s
           fail setup/func/SS: -0.054433 ns (at least 0), luma_a_valid to _158167_/ENA; 2 of 43436 endpoints miss, by 0.0977 ns in all
           fail pending/hold/*: nothing fails under the pending row galley_me:slack:hold/*: remove the row
   SIGNOFF FAIL galley_me (not signed off): 1 passed; failed: slack; not run: ...

============= ========== ========== ==========
slack (ps)    SS         TT         FF
============= ========== ========== ==========
setup, func   -54.4      +182.8     +295.7
hold, func    +19.1      +13.2      +2.5
setup, shift  +520.4     +702.3     +805.1
hold, shift   +19.1      +13.2      +2.5
============= ========== ========== ==========

Hold, which S02 missed by 2.1 ps, is met at every corner. The worst hold
slack is +2.5 ps at the fast corner, from ``cfg_req`` into
``u_config_port.requested``, where the ECO's own figure after its repair was
+10.0 ps.

The two setup misses are the clock gate enables ``_158167_`` and
``_158168_``, reached from ``luma_a_valid`` through the ECO's delay cell
``hold36376`` (``runs/f01_reflow.rst``, section Final views)::

        1   25.3468    0.0862    0.0449    1.0897 ^ luma_a_valid (in)
        1   13.3027    0.3132    0.2405    1.3301 ^ hold36376/Y (HB4xp67_ASAP7_75t_R)
                       0.1451    0.0353    1.6374 ^ _158167_/ENA (ICGx1_ASAP7_75t_L)
                                          -0.0544   slack (VIOLATED)

The ECO timed its repair without parasitics on the nets that it made, which
its log says in so many words::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so it saw the delay cell without the 13.3 fF that it drives and read setup
+8.7 ps. Two test sessions of the ECO on R08's database, not committed,
tried to give the changed nets an estimate: placement estimates read ahead
of the extraction left the figures and the warning as they were, and a
global-route estimate with the extraction read again over it stopped the
slew repair with ``[ERROR EST-0104] inconsistent parasitics state``. The
fix is still to find. Repairing this miss needs another ECO round on the
final database, about three hours with its full route.

The own checks run on these final views in this session: SLVT share 4.36%
(5,161 of 118,356 cells, pass), starting utilization and outline (pass),
the four-state reset check (pass) and the scan shift through all 16 chains
and 19,422 flip-flops (pass). Port clocks, the RC table, endpoint
correlation, stage margins and idle power were not run on them.
