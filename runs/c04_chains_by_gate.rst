C04: chains by clock gate, upright rows
=======================================

Database: the placement of commit ``3fa6830`` (frozen RTL, upright rows,
outline 348.300 x 217.620 um). Placement itself read a setup WNS of -149.9 ps
with ideal clocks, every failing path from ``scan_en`` into the registers'
``SE``. Read with ``scan_en`` held at 0, as sign-off holds it, the worst
functional slack was +144.8 ps and the TNS 0.

The stitch step now keeps neighbours of a chain on one clock gate's branch
(``doc/backend.rst``, section Scan chains). The 128 clock groups were cut into
fifteen ``core_clk`` chains of 1,289 or 1,290 flip-flops::

   stitch: 128 clock groups on core_clk
   stitch: 19422 flops in 16 chains, 144161 um of scan wire by HPWL

Hold repair after the tree found 9,455 endpoints and placed 7,836 delay
cells, where C03, with chains in plain stripes, found 16,004 and placed
14,165::

   [INFO RSZ-0046] Found 9455 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7836 hold buffers.
   cts: setup WNS 16.2 ps at slow, hold WNS -2.2 ps at fast, 2263 clock buffers
   Design area 42966 um^2 57% utilization.

============================== ============== ==============
                               C03            C04
============================== ============== ==============
scan wire by HPWL (mm)         114.6          144.2
hold endpoints before repair   16,004         9,455
hold delay cells               14,165         7,836
setup WNS after repair (ps)    +74.3          +16.2
hold WNS after repair (ps)     -40.0          -2.2
cells after repair             -              105,330
SLVT share                     -              4.9%
============================== ============== ==============

The tree reads, corner by corner with placement parasitics:

=========== ================= =========== =================
clock       corner            latency     skew at registers
=========== ================= =========== =================
core_clk    slow              441-656     215
core_clk    fast              271-427     156
cfg_clk     slow              146-180     34
=========== ================= =========== =================

The skew is no better than in C03: the latest registers are still the
ungated ones, such as the core reset synchroniser, behind the builder's
delay chains. The chains only cross fewer branches. The setup margin after
repair is smaller than in C03 because the worst path now ends on the enable
of a root clock gate (``u_gate_cluster_0.u_icg/ENA``), which sees the clock
at the root and its enable from a register at the leaves.
