F14: repaired RTL and functional SDC, one make signoff from a clean clone
========================================================================

Four defects were found at the ports and in the hand-off views after F13,
and the block was laid out again from the repaired sources:

- A register access caught by a core reset was acknowledged with cleared
  read data, and its write was lost, because the register file cleared its
  acknowledge and read data on the reset after the port had sampled the
  acknowledge. The core now keeps both while the synchronised request is
  high, and makes a write whose acknowledge the reset caught again in the
  first cycle after the reset (commit ``9a319d6``).
- STATUS frames done missed a frame whose last result was queued as an
  enable clear landed. ``stream_output`` queued a winner while a copy of
  ``frame_running`` one cycle late was high, and the sequencer counted the
  end only while ``frame_running`` was high. The push now needs
  ``frame_running`` and the end is counted from the queued result.
- The recursion assertion of ``candidate_generator`` fired after a clear or
  a short core reset, because twelve edges of its gated clock reached back
  into the abandoned frame. It now needs a running frame on all twelve.
- The functional SDC held ``scan_en`` at 0 only under ``SIGNOFF_MODE``, so
  the hand-off copy left it free. It now holds it without condition, and
  the flow's stages free it after reading the SDC (commit ``1b22dc1``).

The bench tests ``reset_access``, ``late_clear`` and ``restart`` fail on the
RTL of ``2359cc6`` and pass on ``9a319d6``. The views check fails on the old
form of the SDC and passes on the new (``doc/backend.rst``, section Timing
model check).

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
``1b22dc1`` in one invocation, started at 01:23:40 with an empty build
folder and ``signoff/pending`` empty. The router ran on fourteen threads,
every other flow stage on eight, sign-off on fourteen jobs. The run reached
the final GDS at 03:27:15 (2 h 03 min 35 s), its views at 03:31:57 and the
end of sign-off S16 at 04:39:55. Bench and mutant runs of one to four
threads, and the sign-off checks of the placed netlist (crossings,
equivalence), ran beside synthesis, placement, the tree and global route.
Nothing ran beside detailed routing or the route check.

Stages
~~~~~~

======= ================ ======== ======== ===========================================
run     stage            WNS      hold WNS notes
======= ================ ======== ======== ===========================================
P15     placement        +136.0   -        above its 90 ps margin, no setup repair
C18     tree, repair     +58.3    +2.1     2,181 clock buffers, 13,415 hold buffers
R25     global route     +43.2    +19.5    hold -3.4 ps before repair with the
                                           inputs' 15 ps; 881 buffers in 495 nets
                                           for slew and long wires, 1,137 and then
                                           255 hold buffers
R26     detailed route   +52.8    +10.0    no router violation after 7 iterations;
                                           route check 250 and 204 markers, none
                                           in both; ECO's extraction: hold +24.6 at
                                           typical, register clock slew 49.5 ps
E12     ECO              +52.8    +10.0    nothing to repair, no routing:
                                           ``route.odb`` taken as it is
F14     final views      +52.8    +10.0    44,201 um2 (58%), own extraction
S16     sign-off         +52.8    +10.0    SIGNOFF PASS, 28 passed
======= ================ ======== ======== ===========================================

Placement ended 26 ps below F13 and the tree 30 ps below, on the same flow
and margins. The tree's hold repair inserted about twice F13's buffers. The
repaired RTL adds one flip-flop and a few gates, so the difference is the
spread of placement and repair between two netlists, not a change of
constraints: on the tree's database, the functional SDC with
``unset_case_analysis`` of ``scan_en`` and the SDC of F13 read the same
7,386 hold endpoints under 20 ps at the fast corner and the same worst path
(-57.1 ps, ``u_mv_output.entry[2][31]/SI``).

From ``build/flow/logs/stage_times.tsv``; peak memory is GNU time's maximum
resident set:

=================== ========= ================ =============
stage               wall (s)  peak memory (GB) F13 wall (s)
=================== ========= ================ =============
synth               168       0.9              125
floorplan           17        0.9              12
pdn                 120       2.1              90
scan                3         0.3              3
place               960       1.8              683
stitch              36        1.7              33
cts                 283       2.4              317
route               1,343     3.8              1,528
detail              3,826     45.6             3,790
route_check_2.4     116       36.6             112
route_check_3.07    110       31.8             113
eco_extract         45        1.1              46
eco                 169       4.8              151
eco_route_1         1         0.1              1
final               190       4.2              161
=================== ========= ================ =============

Synthesis, placement and the power grid ran beside the bench and mutant
runs, which explains most of their longer times.

Sign-off (S16)
~~~~~~~~~~~~~~

``SIGNOFF PASS galley_me: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``--record``, which rewrote
``runs/signoff.csv``:

- setup +52.8 ps at SS (``u_gradient_b.g_pixel[5].hi2_q[1]`` to
  ``remainder4_q[4]``), +234.5 at TT, +315.5 at FF in ``func``;
  ``shift`` +459.0 ps at SS;
- hold +33.3 ps at SS, +24.6 at TT, +10.0 at FF
  (``u_cluster_0.g_frame[1].g_bank[0].waiting_data[84]`` to
  ``u_cluster_0.bank_write_data[1][468]/D``), the same in ``shift``;
- register clock slew 49.5 ps at TT, skew 106.7 ps, latency 443.6 ps at SS;
  port skew 30.0 ps at SS against 62.5;
- slew 302.9 ps at SS, capacitance 12.7 fF at FF;
- routing: no violation, open or short over 121,259 signal nets
  (1,141,300 um); DRC: no judged marker; LVS clean;
- static IR drop 2.386% (16.7 mV) on VSS, 1.73% (12.1 mV) on VDD; power
  159.47 mW at TT (estimate: the RAMs' views are typical only);
- coverage 1,205 of 1,207 lines and 513 of 514 branches, mutants 26 of 30
  and 16 of 20 in control logic. S16 ran the bench of ``1b22dc1``, without
  the three new tests, so the lines of the repeated write
  (``rtl/register_file.sv`` lines 100 and 101) were not reached. The
  release run S17 below runs the bench with them.

Against S14 (F13):

================================ ========== ==========
figure                           S14        S16
================================ ========== ==========
setup at SS                      +69.3 ps   +52.8 ps
hold at FF                       +11.9 ps   +10.0 ps
hold at TT                       +23.2 ps   +24.6 ps
hold at SS                       +36.4 ps   +33.3 ps
register clock slew at TT        54.4 ps    49.5 ps
clock skew at SS                 101.1 ps   106.7 ps
port skew at SS                  27.7 ps    30.0 ps
slew at SS                       279 ps     302.9 ps
cell area (sign-off)             16,964 um2 16,977 um2
cells at synthesis               93,444     93,029
================================ ========== ==========

Setup fell by 16.5 ps on a gradient path that none of the repairs touches.
It follows the lower placement and tree slack above.

Own checks
~~~~~~~~~~

Run by the same invocation after S16, from 04:39:55 to 05:10:20, on F14's
final views, beside the run S17 below. Eight passed and two failed, so
``make signoff`` ended with exit 2 (lines as the checks print them,
shortened):

::

    FOURSTATE PASS: all seven outputs known from the third edge of their reset to 6733.300 ns, 335 gated clock edges
    SCAN SHIFT PASS: 16 chains, 19423 flip-flops, each chain at its listed length and inversion after 2644 shift cycles
    IDLE POWER PASS: idle standard-cell power 2.367 mW is 6.10% of full load 38.778 mW (limit 15%)
    floorplan check: PASS (core 348.300 x 217.620 um, aspect 1.6005, die 352.620 x 221.940 um, start 51.92%)
    port clocks: FAIL, 1 over the bars (luma_b skew 50.9 ps at slow (bar 37)); worst launch insertion mv 488.1 ps at slow (bar 588); all core_clk registers 430 to 555 ps at slow
    vt share: PASS, SLVT 4188 of 116576 cells, 3.59% (LVT 29467, RVT 82921, other 0), cap 28%, final.odb
    rc table: FAIL, 1 outside (clock table 17.7 ohm/um 0.141 fF/um, extracted 18.7 ohm/um 0.137 fF/um); M2 to M7 R within 0%, C within 3%, clock R -5% C +3%, bar 5.0%
    endpoints: PASS, 995 of 1000 worst endpoints (99.5%) within 40 ps of signed-off slack, bar 95%; median |difference| 11.6 ps
    stage margins: PASS, placement 136.0 - 90 = 46.0 ps (-6.8); clock tree 58.3 - 10 = 48.3 ps (-4.5); global route 43.2 - 10 = 33.2 ps (-19.6); signed-off WNS 52.8 ps; bar 25 ps
    views check: PASS, 192 figures at slow and fast agree with the block's, setup and hold within 0.5 ps, clock-to-output within 4.0 ps

The views check of ``1b22dc1`` has no session on the hand-off SDC. After
the run the clone was brought to ``1b217f4`` and ``make views-check
views-check-selftest`` ran again (the views were written again from the same
final database because ``flow/views.mk`` had changed):

::

    views check: PASS, galley_me_func.sdc holds scan_en at 0, no timed path starts at it
    views check: PASS, 192 figures at slow and fast agree with the block's, setup and hold within 0.5 ps, clock-to-output within 4.0 ps
    views check selftest: PASS, the shifted arc was caught: ... slow luma_a_data[40] setup rise: model -95.2 ps, block -115.2 ps (+20.0)
    views check selftest: PASS, the free scan_en was caught: views check: FAIL, galley_me_func.sdc leaves scan_en free: 2087 or more timed paths start at it, one ends at u_gate_cluster_2.u_icg/SE

Port clocks. The ``luma_b`` port registers are captured from the inputs on
two kinds of leaf. ``u_luma_b_input.in_ready`` and ``marked`` hang on the
ungated leaf ``clknet_leaf_39_core_clk_regs`` at 458 ps at the slow corner,
the ``out_data`` registers on ``clknet_3_1__leaf__083757_`` behind their
clock gate at up to 508.8 ps. ``luma_a`` has the same two kinds, at 457.4 and
474.4 ps. The tree keeps port registers on their own leaves and balances
the gated subtrees against the whole tree's target, not against the
ungated port registers of the same interface, so nothing holds the two
kinds of one interface together. Sign-off's own port skew, the distance
from the mean arrival, reads 30.0 ps against 62.5.

RC table. Per um of clock wire, the table gives 17.7 ohm and the
extraction 18.7 ohm (``build/physical_checks/rc_table/layers.tsv``: 34,671
um of clock wire in 11,229 segments). The clock figure of the table is a
blend over the layers that the clock nets used on F02, and F14's clock
routing reads more resistive. F13 read +1% on the same table. Each routing
layer agrees within 0.2% in R and 3% in C.

Both failures stand in ``signoff/pending`` as the project's own rows. Each
needs a flow change and a new run: the tree must bring the gated and
ungated port registers of each interface within the bar, and the table's
clock figure must be fitted again, which changes every stage's input.

Integration figures
~~~~~~~~~~~~~~~~~~~

``make integration-figures`` was run in the same clone on F14's build from
05:12 to 05:33, beside S17 and CI, and ``doc/integration.rst`` takes its
figures from it and from S16.

Sign-off with the new bench (S17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/galley_me.toml --release -j 10 --out
build/signoff/release`` in a clone of ``1b217f4`` whose ``build/flow``
pointed at F14's build, from 04:40:07 to 05:54:11, beside the own checks,
the integration figures and CI. ``signoff/pending`` was empty at that
commit, and the record compared was S16's ``runs/signoff.csv``. Its bench
carries the tests ``reset_access``, ``late_clear`` and ``restart``:

::

    PASS  coverage     3 of 3 items passed, 97 s        (1207 of 1207 lines, 514 of 514 branches)
    PASS  bench        16 of 16 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 742 s       (26 of 30, 16 of 20 in control logic)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS galley_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release is made from it, because the two own checks above fail on the
same views.
