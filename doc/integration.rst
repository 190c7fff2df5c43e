Galley-ME integration
=====================

Galley-ME is placed in the TV SoC as a hard block, one flat ASAP7 layout of
the motion estimator with its 16 window RAMs and 6 vector RAMs inside. It has
one supply and two asynchronous clocks. The three streaming inputs from the
frame-fetch DMA enter on the west edge, the result stream to the interpolator
leaves on the east edge, the register port is on the north edge and the scan
ports are on the south edge. Every output comes straight from a register, and
every input is registered before any logic of depth.

The figures in this document come from the final views of run F16 and from
S19, the full sign-off run on them, which ended SIGNOFF PASS. F16 is one
``make signoff`` from a clean clone of commit ``b93a8d0``, and its flow
reached the final views without an ECO repair. Every one of the project's
own checks passed on these views. Power,
the static drop and every other figure that rests on the RAMs'
typical-only views are estimates.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views`` (back-end document, section Hand-off views), and ``make
views-check`` compares the timing models with the block's own port timing.

=========================== =================================================
view                        file in ``build/views``
=========================== =================================================
layout                      ``galley_me.gds``
abstract                    ``galley_me.lef``
timing models (estimates)   ``galley_me_slow.lib``, ``galley_me_fast.lib``
netlist                     ``galley_me.v`` (simulation),
                            ``galley_me_lvs.v`` (with fill, taps and supply)
parasitics                  ``galley_me.spef``
constraints                 ``galley_me_func.sdc`` (functional),
                            ``galley_me_shift.sdc`` (scan shift)
cell lists and RC table     ``kit/``
=========================== =================================================

The scan chain order is in ``build/flow/scan_chains.txt``. None of the views
is committed. The kit has one set of extraction rules, so the one SPEF
serves all corners. The netlist needs the platform's ``fakeram7_64x256``
and ``fakeram7_256x32`` views, whose Liberty is typical only, so the timing
models are estimates. The models carry no OCV derate and no clock
uncertainty, give only the latest clock-to-output of each output, and must
be timed with propagated clocks. Both SDC files source ``/opt/signoff/sdc.tcl``
of the installed sign-off command for ``at_mean_arrival``.

Outline
-------

====== =========== ============ ===========
       width (um)  height (um)  area (um2)
====== =========== ============ ===========
die    352.620     221.940      78,260
core   348.300     217.620      75,797
====== =========== ============ ===========

The outline is that of S19's report. Coordinates are given from the
lower-left corner of the die. The core is inset 2.16 um on every side, and
this margin holds no cells. The sizing is derived in the Galley-ME floorplan
document, section Outline.

Pins
~~~~

The signal pins stand on the die edge, on M6 at the west and east edges and
on M7 at the north and south edges, each in the layer's preferred direction.
An M6 pin is 0.069 to 0.070 um deep and 0.032 um wide, and an M7 pin
0.032 um wide and 0.069 to 0.070 um deep. Within an interface the pins are
0.128 um apart (two tracks), with ``valid`` and ``ready`` (or ``cfg_req`` and
``cfg_write``) first and the buses from bit 0 upwards. The scan pins are not
in bit order, and ``final.def`` gives each of them. The sizes and spans below
are read from the final database of F16.

========================= ================================================ ====== ====== =======================
interface                 ports                                            edge   layer  span (um)
========================= ================================================ ====== ====== =======================
luma A                    ``luma_a_valid``, ``luma_a_ready``,              west   M6     y 128.848 to 145.360
                          ``luma_a_data[127:0]``
core clock and reset      ``core_clk``, ``core_rst_n``                     west   M6     y 110.992 and 112.976
temporal vectors          ``tvec_valid``, ``tvec_ready``,                  west   M6     y 98.640 to 106.960
                          ``tvec_data[63:0]``
luma B                    ``luma_b_valid``, ``luma_b_ready``,              west   M6     y 72.400 to 88.912
                          ``luma_b_data[127:0]``
results                   ``mv_valid``, ``mv_ready``, ``mv_data[63:0]``    east   M6     y 102.992 to 111.312
register port             ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``,  north  M7     x 169.552 to 180.048
                          ``cfg_wdata[31:0]``, ``cfg_ack``,
                          ``cfg_rdata[31:0]``
register clock and reset  ``cfg_clk``, ``cfg_rst_n``                       north  M7     x 218.320 and 220.304
scan inputs               ``scan_in[15:0]``                                south  M7     x 45.520 to 47.440
scan outputs and enable   ``scan_out[15:0]``, ``scan_en``                  south  M7     x 175.312 to 177.360
supply                    ``VDD``, ``VSS``                                 top    M9     straps over the core
========================= ================================================ ====== ====== =======================

The west edge holds 328 pins within 73 um, the east edge 66, the north edge
85 and the south edge 33. Inputs that the block ignores have no load inside
it and may be tied off: ``luma_a_data[127:81]``,
``luma_b_data[127:81]``, ``tvec_data[15]``, ``tvec_data[31]``,
``tvec_data[47]`` and ``cfg_addr[1:0]``. ``mv_data[47]`` is always 0.

Keep-outs
~~~~~~~~~

Inside the die the block uses M1 to M7 for its cells and signals, and M8 and
M9 over the core for its supply mesh, whose 2.0 um straps leave gaps of
1.6 um. The die is therefore a routing blockage for the top on M1 to M9, and
no top signal crosses the block. The pins are the only openings. Over the
block the SoC connects only its supply, on the M9 straps of the same net
(section Supply). The abstract obstructs M1 to M8 over the whole outline
and leaves M9 open, because the supply pins lie there, so the top's router
must be kept off M9 over the block, which carries only the supply in the
top as in the block.

The top keeps its standard cells 2 um from the die edge and cuts its rows
there with a tap at each row end, as the block does around its RAMs. A
deeper halo in front of the pin spans costs load. The SDC allows 10 fF
outside the block on every port, wire and receiving pin together. In the
``final.spef`` of F16 the block's port wires, mostly M6, carry about
0.18 fF/um (the median over 297 of them), so 10 fF is some 56 um of such
wire less the pin of the top's cell. The top places the driver or receiver
of each port within that reach of its pin, judged by the SoC's extraction.

Port timing
-----------

Every port is timed on one clock, and the only asynchronous inputs at the
boundary are the two resets. The budgets below are those of the SDC and of
the specification's limits. The minimum input and output delays are 0 on
every port. The flow's tree and global-route stages alone repair the data
inputs' hold against 15 ps less, as a margin of their own (Galley-ME
back-end document, section Timing repair).

==================== ==================================================== ========= =========== ===========
interface            ports                                                clock     input (ps)  output (ps)
==================== ==================================================== ========= =========== ===========
luma A, luma B       ``luma_*_valid``, ``luma_*_data`` in,                core_clk  500         500
                     ``luma_*_ready`` out
temporal vectors     ``tvec_valid``, ``tvec_data`` in, ``tvec_ready`` out core_clk  560         560
results              ``mv_ready`` in, ``mv_valid``, ``mv_data`` out       core_clk  625         625
register port        ``cfg_*`` except ``cfg_clk`` and ``cfg_rst_n``       cfg_clk   4,500       4,500
scan chains 0 to 14  ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``   core_clk  625         625
scan chain 15        ``scan_in[15]``, ``scan_out[15]``                    cfg_clk   4,500       4,500
scan shift mode      every port, on its clock                             both      5,000       5,000
==================== ==================================================== ========= =========== ===========

The resets are asynchronous. Each goes only to the first stage of its
synchroniser, with its wire bounded to 1,250 ps and no hold check, so the SoC
may drive it from any clock. The SDC derates cells and wires by 5% early and
late and the RAMs by 10%. In the functional mode sign-off holds ``scan_en``
at 0.

Clock reference
~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, not
from the clock port. ``at_mean_arrival`` takes as reference the register whose
arrival lies nearest the mean over all corners, and the arrival of a register
is taken midway between its early and late arrival.

========== ========== ========== ==========
clock      SS (ps)    TT (ps)    FF (ps)
========== ========== ========== ==========
core_clk   455.0      347.8      288.5
cfg_clk    146.6      106.8      84.5
========== ========== ========== ==========

The figures are S19's clock arrivals, the same in both modes.

The top's clock tree must treat each clock port of the block as a sink with
this insertion delay. ``core_clk`` must reach the block's port earlier than
the SoC registers that exchange data with the block, by 455.0 ps at the slow
corner, 347.8 ps at the typical and 288.5 ps at the fast corner, and
``cfg_clk`` by 146.6, 106.8 and 84.5 ps. The budgets then hold as the block
was timed. The block's setup and hold uncertainty is the whole allowance for
clock error at the boundary, so the error of this balance and the jitter must
stay within the uncertainty of each clock (section Clocks and resets).

A top that clocks its registers in step with the block's port, without this
credit, adds the block's insertion delay to each output path. The port clock
check models such a top. It bounds the clock arrival at the latest launch
register of each interface to the period less the output budget and the
setup uncertainty. On F16 the latest ``mv`` launch register, the closest of
all interfaces to its bar, sees the clock at 507.6 ps at the slow corner
against 588 ps. Because the budgets count from one arrival, the check also
bounds the spread of arrival over the port registers of each interface to
the setup uncertainty.

The check passes on F16. The widest spread is that of the ``luma_b``
capture registers, 483.4 to 518.1 ps at the slow corner, 34.7 ps against
the 37 ps allowed, and the next is that of ``mv``, 23.4 ps. Sign-off holds
each port register to its distance from the mean arrival, and S19's
``clocks`` check reads at most 28.0 ps at the slow corner
(``u_candidates.forward_block[20]``) against the 62.5 ps allowed.

Port registers
~~~~~~~~~~~~~~

The table gives the clock arrival at the registers that capture from each
interface's inputs and those that launch its outputs, as the late arrival
with the SDC's derates. They therefore stand above the midway means of the
reference table (489.8 ps against 455.0 ps over all ``core_clk`` registers at
the slow corner). The slow and fast figures are those of the port clock
check on F16 (Galley-ME checks, section Clock arrival at the port registers).
The typical figures come from a session of ``scripts/port_clocks.tcl`` at the
typical corner on the ``final.odb`` and ``final.spef`` of F16, made for this
document, because the check runs only the slow and fast corners.

========== ======== ========== ================ ================ ================
interface  role     registers  SS (ps)          TT (ps)          FF (ps)
========== ======== ========== ================ ================ ================
luma A     capture  165        483.0 to 498.7   366.9 to 381.9   302.4 to 316.2
luma A     launch   1          483.2            367.1            302.6
luma B     capture  165        483.4 to 518.1   367.3 to 397.8   302.8 to 330.5
luma B     launch   1          486.7            370.0            305.1
tvec       capture  125        476.2 to 488.1   359.0 to 375.0   294.9 to 311.9
tvec       launch   1          483.4            367.3            302.8
mv         capture  65         484.2 to 507.6   366.8 to 390.0   301.7 to 324.9
mv         launch   60         493.1 to 507.6   377.0 to 390.0   312.5 to 324.9
cfg        capture  48         150.9 to 165.0   110.4 to 119.2   87.8 to 93.9
cfg        launch   33         150.6 to 152.6   110.2 to 112.0   87.5 to 89.3
========== ======== ========== ================ ================ ================

Over all registers the late arrival of ``core_clk`` on F16 spans 435.5 to
555.0 ps at the slow corner, 333.9 to 428.5 ps at the typical and 276.1 to
357.5 ps at the fast one. That spread is timed inside the block and needs
nothing from the SoC.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The worst slack in the functional mode on the paths from each interface's
inputs and to its outputs is the block's margin beyond the budget. The SoC
must keep within the budgets and cannot spend these margins. The figures
come from sessions on the final views of F16 that time the block as
sign-off does, and S19's worst setup path (``mv``, 76.1 ps) and worst hold
path at an output (``cfg``, 58.0 ps) read the same there. S19's worst hold
path is inside the block (+7.9 ps at the fast corner), so its report names
no input. ``mv_ready`` drives the
load enables of the output register one gate deep and has the least setup
margin.

============ =============== =============== =============== ===============
interface    input setup,    input hold,     output setup,   output hold,
             SS (ps)         FF (ps)         SS (ps)         FF (ps)
============ =============== =============== =============== ===============
luma A       165.6           20.3            372.2           142.3
luma B       124.8           18.5            356.4           155.7
tvec         147.6           29.4            351.8           128.5
mv           76.1            38.5            331.8           79.8
cfg          4,934.4         37.9            4,929.8         58.0
============ =============== =============== =============== ===============

Clocks and resets
-----------------

============ ======= ============ =================== ============================
clock        edge    frequency    uncertainty,        domain
                                  setup and hold (ps)
============ ======= ============ =================== ============================
``core_clk`` west    800 MHz      37 and 8            datapath, registers, scan
                                                      chains 0 to 14
``cfg_clk``  north   100 MHz      300 and 8           register port, scan chain 15
============ ======= ============ =================== ============================

The two clocks are asynchronous, and the block needs no phase relation
between them. Each clock may run at or below its rated frequency, in any
ratio to the other. In the scan shift mode both run at 100 MHz.

Each domain has a synchronous reset, released through a two-stage
synchroniser in that domain. The register port crosses between the domains by a
four-phase handshake whose request and acknowledge each pass a two-stage
synchroniser, while address, write data and read data are held until the
handshake completes. Every crossing is inside the block.

====================================== ========== ==================================
synchroniser                           clock      input
====================================== ========== ==================================
``u_core_reset_sync``                  core_clk   ``core_rst_n``
``u_cfg_reset_sync``                   cfg_clk    ``cfg_rst_n``
``u_registers.u_request_sync``         core_clk   the register port's request
``u_config_port.u_acknowledge_sync``   cfg_clk    the register file's acknowledge
====================================== ========== ==================================

A reset acts on the third rising edge of its clock after the reset input
falls and lasts until the third after it rises, so it must be held for at
least three cycles of its running clock. Each reset acts on its own domain
only. The outcome for the other domain and for the ports is specified
in the Galley-ME interface document, section Resets. What the SoC has to do
after each is below.

============= ===================================== =====================================
reset alone   effect                                SoC action
============= ===================================== =====================================
core          All core registers are reset,         Program the registers and set the
              CONTROL included, and the frame in    enable again. The DMA may go on, as
              progress is lost. A result beat       the block drops unmarked beats until
              waiting on ``mv`` is withdrawn. The   the next frame's marked beats.
              register port keeps the handshake
              of a request in flight, and its
              write holds once the reset ends.
register port ``cfg_ack`` and ``cfg_rdata`` go      Repeat the access that was in
              low and an access in flight is        flight, because its write may or may
              abandoned. The core and its frame     not have taken effect.
              go on.
============= ===================================== =====================================

Bringing up and down
~~~~~~~~~~~~~~~~~~~~

The specification has no state with a stopped clock, so a clock is stopped
only while the reset of its domain is held. The SoC may bring the block up in
this order:

1. Apply the supply with both resets low.
2. Start ``core_clk`` and ``cfg_clk``, in either order.
3. Hold each reset for at least three cycles of its clock, then release
   both in either order. A request raised before the core reset ends is
   acknowledged after it ends.
4. Program the registers and set the enable (section Programming, enable and
   idle).

And down in this order:

1. Clear the enable, after the last wanted frame has ended if its results are
   needed (``frames done`` in STATUS counts the ended frames).
2. Hold ``mv_ready`` high until ``mv_valid`` is low, because a core reset
   withdraws a waiting result.
3. Assert both resets and hold them for at least three cycles of each clock.
4. Stop the clocks and remove the supply.

Supply
------

The block has one supply net, ``VDD``, and one ground net, ``VSS``, without
power domains or switches. The grid is built by ``flow/pdn.tcl``, and its M9
straps are the block's supply pins. The grid below M7 is described in the
Galley-ME floorplan document, section Power grid.

====== ========== ========== ============ ========== =============================
layer  direction  width (um) spacing (um) pitch (um) use
====== ========== ========== ============ ========== =============================
M7     vertical   0.544      0.544        21.6       from M6 to M8
M8     horizontal 2.0        1.6          7.2        mesh over the core
M9     vertical   2.0        1.6          7.2        mesh over the core, supply pins
====== ========== ========== ============ ========== =============================

On F16 the 48 ``VDD`` straps on M9 are centred at x = 7.36 + 7.2k um
(k = 0 to 47) and run from y = 2.151 to 219.789 um. The 49 ``VSS`` straps
are centred at x = 3.76 + 7.2k um (k = 0 to 48) and run from y = 2.151 to
220.760 um.

Bumps
~~~~~

Sign-off solves the static drop with the supply fed at bumps of 16 um on a
50 um grid for each rail, ``VSS`` offset from ``VDD`` by half a pitch in both
axes, and with a feed point on every M9 strap of the rail under each bump.
The SoC must land its bumps on the same places, or straps of its own that
feed these places within the SoC's share of the drop below, and connect each
strap of the rail that lies under them. A single feed point every 50 um on
each rail reads about 3.3% of drop (Galley-ME design review, finding R11).

====== ===================================== ======= ============
rail   bump centres (um)                     bumps   feed points
====== ===================================== ======= ============
VDD    x = 25 + 50i (i = 0 to 6),            28      60
       y = 25 + 50j (j = 0 to 3)
VSS    x = 50 + 50i (i = 0 to 6),            28      56
       y = 50 + 50j (j = 0 to 3)
====== ===================================== ======= ============

The feed points are listed in ``signoff/galley_me_power.toml``. Their x
positions were taken from the straps at 1.6 um wide, before the grid drew
them at 2.0 um, and lie 0.2 um from the strap centres of F16, still on the
straps.

Static drop
~~~~~~~~~~~

S19 solved the static drop with ideal supplies at the feed points and its
full-load power, 159.48 mW at the typical corner and 0.7 V. That power
counts 4 mW for each ``fakeram7_64x256`` and 1 mW for each
``fakeram7_256x32`` on top of their Liberty figures, as the specification
does. The figures are estimates.

====== ================ ============================================= =============
rail   worst drop       at                                            average drop
====== ================ ============================================= =============
VDD    12.1 mV, 1.729%  ``u_vector_store.u_vec_fwd_above.u_ram`` at   5.36 mV
                        (271.406, 198.912)
VSS    16.7 mV, 2.388%  ``u_cluster_2.g_banks.u_bank_b6.u_ram`` at     5.26 mV
                        (18.785, 40.968)
====== ================ ============================================= =============

The specification's limit of 3% per rail applies to the block alone, from
the bumps to its cells, and the drop of the SoC's grid up to the bumps adds
to it. Where the SoC holds the sum at this block to the same 3%, its share at
the bumps over the block is 1.27% on ``VDD`` (8.9 mV) and 0.61% on ``VSS``
(4.3 mV) by the drop of S19. A larger share for the SoC needs a lower limit
for the block and a new sign-off of its grid. At full load the block draws
about 228 mA, about 8.1 mA a bump (S19, estimate).

Programming, enable and idle
----------------------------

The registers, their reset values and their fields are specified in the
Galley-ME interface document, section Register map, and the access itself in
section Register port. An access crosses to ``core_clk`` and back, so
outside a core reset each phase of its handshake takes at most five cycles of
``cfg_clk`` plus three of ``core_clk``.

A frame copies FRAME_SIZE, PENALTY and UPDATE0 to UPDATE3 when it begins,
which can happen a few cycles after the enable is set if the marked beats
are already waiting. The SoC therefore programs in this order:

1. Write FRAME_SIZE, PENALTY and UPDATE0 to UPDATE3, in any order. The reset
   values already describe a 480 by 270 block picture (3840 by 2160) with the
   default penalties and update table.
2. Write CONTROL with the enable bit set. STATUS shows ``aligning`` until all
   three inputs present a marked beat, then ``running``.
3. The DMA presents the first beat of each frame, with its frame mark, on
   each input without waiting for a beat of another input to pass
   (Galley-ME specification, section Frames, enable and alignment).

A write during a frame takes effect at the next frame. The first result of
every frame carries the frame mark, and ``frames done`` in STATUS counts the
ended frames.

Idle
~~~~

Clearing the enable stops the block in the cycle after CONTROL changes. The
frame in progress is abandoned and its results that are not yet queued are
lost, while queued results are still delivered on ``mv``. The ready outputs
go low, and the nine unit clock gates close three ``core_clk`` edges later.

In the converter's film-cadence and game modes estimation is bypassed but
both clocks keep running, and the block is left idle in this way. Its
standard cells then take 2.354 mW, 6.07% of their full-load figure of
38.795 mW, against the specification's limit of 15%, and the RAMs a further
2.836 mW (F16 at the typical corner, estimates). The leakage of the standard
cells at the slow corner is about nine times that at the typical one (F16),
so idle stands higher against full load there.

To leave idle the SoC sets the enable again. The block aligns and begins at
the next frame whose marked beats reach all three inputs. Unmarked beats that
wait at an input are accepted and dropped, one every two cycles, so the DMA
may restart at any frame boundary.

Scan
----

The block has full scan with 16 chains. Every register is an ``SDFH`` scan
flip-flop, and every clock gate passes the clock while ``scan_en`` is high.
The chains are stitched by clock gate and location after placement, and their
order is in ``build/flow/scan_chains.txt``, one line for each flip-flop with
its chain, its position from ``scan_in`` and its instance name.

======== ========== ============ ======================== ===============
chains   clock      flip-flops   ports                    ``scan_out``
                                                          polarity
======== ========== ============ ======================== ===============
0 to 2,  core_clk   1,289 each   ``scan_in[i]`` to        inverted
4 to 10,                         ``scan_out[i]``
12 to 14
3, 11    core_clk   1,290 each   ``scan_in[i]`` to        true
                                 ``scan_out[i]``
15       cfg_clk    86           ``scan_in[15]`` to       true
                                 ``scan_out[15]``
======== ========== ============ ======================== ===============

``SDFH`` has only an inverting output, so a bit shifted through a chain of
odd length leaves it inverted. On F16 the chains hold 19,423 flip-flops.
No chain crosses between the clocks, so no lockup latch is needed, and a
load takes 1,290 shift cycles, 12.9 us at 100 MHz.

S19 met setup in the shift mode by 448.2 ps at the slow corner and hold by
7.9 ps at the fast one. In the functional mode ``scan_en`` must be held
at 0.

Scan enable
~~~~~~~~~~~

Sign-off holds ``scan_en`` constant in both modes, at 0 in the functional
mode and at 1 in the shift mode, so a change of ``scan_en`` is timed in
neither. On F16 the port drives two buffers. A ``BUFx16f`` is the root of
the flip-flops' buffer tree (Galley-ME back-end document, section Scan
chains), which has ``BUFx16f`` at its upper levels and 512 ``BUFx12f`` at
the fifth level from the port. Below these, up to four further levels of
buffers (``BUFx2`` to ``BUFx16f``) lead to the flip-flops, and the deepest
flip-flop is nine buffers from the port. The 129 clock gates hang on a
separate branch that starts at a ``BUFx12f`` at the port. A session made for
this document on the ``final.odb`` and ``final.spef`` of F16, without
derates, gave these arrivals after a change at the port.

=========== ================================= =================================
corner      flip-flops, earliest to latest    clock gates, earliest to latest
            (ps)                              (ps)
=========== ================================= =================================
SS          250.8 to 478.4                    162.3 to 465.3
TT          187.6 to 372.2                    111.3 to 377.5
FF          152.9 to 311.0                    82.2 to 321.7
=========== ================================= =================================

A change at a clock edge would reach the nearest flip-flops 152.9 ps later at
the fast corner, ahead of the clock at their registers. The test controller
must therefore change ``scan_en`` about mid-period, away from the rising
edges of both clocks. At 100 MHz the 5 ns to the next edge covers the
0.48 ns at the slow corner. Capture is not simulated and no test patterns
are generated (Galley-ME checks, section Scan shift).

Power and what the block assumes
--------------------------------

All power figures are at the typical corner on the sustained workload of
the testbench, and all are estimates because the RAMs have typical-only
views.

================================== ============ ====================================
figure                             value        from
================================== ============ ====================================
full load, whole block             159.48 mW    S19 ``power``
full load, standard cells          38.31 mW     S19 ``power`` (sequential 13.56,
                                                combinational 14.19, clock 10.57)
full load, RAMs                    121.17 mW    S19 ``power``, 70 mW of it the
                                                specification's allowance
leakage                            2.97 mW      S19 ``power``
full load, standard cells          38.795 mW    idle power check on F16, workload
                                                window
idle, standard cells               2.354 mW     idle power check on F16
idle, RAMs                         2.836 mW     idle power check on F16, Liberty only
================================== ============ ====================================

Sign-off's power covers the whole workload run, while the idle power check
takes the window from its first to its last result, so their standard-cell
figures differ slightly.

S19 checked the block on these conditions at its boundary.

============================ ==================================================
item                         assumption
============================ ==================================================
input drive                  ``BUFx4_ASAP7_75t_L`` at every input, the clock and
                             reset ports included
load outside the block       10 fF on every port
wire inside the block        up to 17.5 fF on an input net before its first cell
                             (``scan_en``, F16), which the SoC's driver also
                             sees
clock at the clock ports     the slew of that driver into the port net, on F16
                             at ``core_clk`` 76.8, 50.9 and 36.8 ps and at
                             ``cfg_clk`` 64.6, 43.6 and 32.6 ps at the slow,
                             typical and fast corners
clock insertion credit       the mean arrival per corner (section Port timing)
clock error at the boundary  within the setup and hold uncertainty of each
                             clock (section Port timing)
supply                       the kit's corner voltages, 0.7 V at the typical
                             corner, fed at the bumps of section Supply with at
                             most 1.27% (``VDD``) and 0.61% (``VSS``) of drop
                             above them
``scan_en``                  0 in functional operation
resets                       held for at least three cycles of their running
                             clock
============================ ==================================================

The slews at the clock ports come from the same session as the scan enable
arrivals. A slower edge at a clock port adds to the insertion delay and to
the slew at the registers' clock pins, which S19 read at 47.9 ps against the
limit of 60 ps at the typical corner.
