Galley-ME back end
==================

The back end takes the placed database through scan stitching, the clock
tree, routing and the final views. Each stage reads the database of the stage
before it and writes its own under ``build/flow``.

======== ========================= ==================== ==========================
stage    script                    reads                writes
======== ========================= ==================== ==========================
stitch   ``flow/scan_stitch.tcl``  ``place.odb``        ``stitch.odb``,
                                                        ``scan_chains.txt``
cts      ``flow/cts.tcl``          ``stitch.odb``       ``cts.odb``
route    ``flow/route.tcl``        ``cts.odb``          ``route_global.odb``
detail   ``flow/detail_route.tcl`` ``route_global.odb`` ``route.odb``
eco      ``flow/eco_extract.tcl``, ``route.odb``        ``eco_route.spef``,
         ``flow/eco.tcl``,                              ``eco_placed.odb``,
         ``flow/eco_route.tcl``                         ``eco.odb``
final    ``flow/final.tcl``,       ``eco.odb``          ``final.odb``, ``final.def``,
         ``flow/stream.py``                             ``final.v``, ``final.spef``,
                                                        ``final.gds``
======== ========================= ==================== ==========================

The stages are run by ``make stitch``, ``make cts``, ``make route``, ``make
detail``, ``make eco`` and ``make final`` (rules in ``flow/backend.mk``),
each on eight pinned cores.
Reports go to ``build/flow/reports`` and logs to ``build/flow/logs``.

Scan chains
-----------

The scan swap of the placement flow has already rebuilt every register as an
``SDFH`` cell with its ``SE`` on ``scan_en``. The stitch step checks this for
every scan flip-flop and clock gate, tracing each ``SE`` through buffers back
to the port, and then connects the scan inputs in sixteen chains.

======= ========== ========== ================== ==============================
chains  clock      length     ports              cells
======= ========== ========== ================== ==============================
0 to 14 core_clk   1,289 or   ``scan_in[i]``,    every ``core_clk`` flip-flop,
                   1,290      ``scan_out[i]``    grouped by clock gate
15      cfg_clk    86         ``scan_in[15]``,   every ``cfg_clk`` flip-flop
                              ``scan_out[15]``
======= ========== ========== ================== ==============================

Neighbours in a chain share a clock gate wherever possible. The branches of
different gates reach their registers up to 90 ps apart at the fast corner
(run C03), and every scan path from one branch to another then needs hold
delay. The ``core_clk`` flip-flops are grouped by the clock gate that drives
them (128 groups, the ungated registers forming one), each group is ordered
in a snake over stripes 10 um wide, and the groups follow one another in a
snake over stripes 60 um wide by their centroids. The whole sequence is then
cut into fifteen chains of equal length. Against chains in plain stripes this
halved the hold repair after the clock tree (7,836 delay cells against
14,165, run C04) for 26% more scan wire (144 mm against 115 mm by HPWL). The
``cfg_clk`` flip-flops form a chain of their own, so that no chain crosses
between the asynchronous clocks and no lockup latch is needed.

The first stage of each two-stage synchroniser (``sync_cell``) is kept in the
chain directly ahead of its own second stage. A chain therefore never ends on
a first stage, and a first stage feeds no flip-flop but its own second stage.

Each ``scan_in`` port gets a ``BUFx2`` at its pin. The ``scan_out`` ports keep
the buffer that placement gave them, whose input is moved from the tie cell to
the ``QN`` of the chain's last flip-flop.

``SDFH`` cells have only an inverting output, and the scan input of each
flip-flop is the ``QN`` of the one before it. A value shifted through ``k``
flip-flops is therefore inverted ``k`` times. The shift simulation reads the
order from ``build/flow/scan_chains.txt``, one line for each flip-flop with
its chain, its position from ``scan_in`` (0 first) and its instance name
(as in the netlist, without the backslash and the closing space of a Verilog
escaped name), and accounts for the inversions.

Scan enable
   The 128 clock gates take ``scan_en`` through a ``BUFx12f`` of their own at
   the port. They sit high in the clock tree and see the clock about 300 ps
   ahead of the registers, so the registers' enable tree, whose last stage
   arrives late, would cost them their setup. Every buffer of the registers'
   enable tree is raised to ``BUFx6f``, or to ``BUFx12f`` where it drives more
   than eight loads, because placement had sized it for slew alone and its
   weakest stages took 120 ps each.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from the kit's clock buffers
(``BUFx4`` to ``BUFx16f``, LVT) with a ``BUFx16f`` root, sink clustering and
repair of long clock nets. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), where the tree runs, because the
platform's default of 51 ohm/um is nearly three times M5's 19 ohm/um. The
tree builder's dummy loads are left out (``-dont_use_dummy_load``): its choice
of dummy, an SLVT inverter, has no physical view in the session and stops it
with CTS-0118.

Root clock gates
   The nine unit gates (``u_gate_*``) are moved to the centre of the core
   before the tree is built and legalised there. The builder starts its first
   H-tree branches from the centre of the sinks, so the gates become the first
   branches of the tree and their enable registers in the sequencer stay one
   short wire away.

RAM clocks
   The RAMs' clock pins are disconnected before the tree is built, because
   the builder would otherwise give the 22 RAMs a tree of their own and clock
   them apart from the registers they exchange data with. Afterwards each RAM
   gets a ``BUFx8`` beside its clock pin. The buffer is fed from the net of
   the RAM's own gated branch whose estimated arrival at the RAM comes nearest
   the median arrival at the branch's registers. The estimate is the
   driver's arrival plus 55 ps for the buffer and 0.4 ps for each micrometre
   from the driver, figures measured on the first tree. With them the RAMs
   were clocked within 20 ps of that median. Joined to the nearest register
   leaf instead, they were clocked up to 126 ps after their registers.

Tree as built
   On the placement at 52% utilization the tree has 2,011 clock buffers and
   190 delay buffers. Read with placement parasitics after repair,
   ``core_clk`` reaches its registers between 439 and 622 ps at the slow
   corner and between 268 and 391 ps at the fast corner, and ``cfg_clk``
   between 174 and 245 ps and between 103 and 148 ps. Most of the ``core_clk`` latency and skew comes from chains
   of up to 16 ``BUFx16f`` delay buffers by which the builder matches the
   ungated and singly gated branches to those behind two gates. The chains
   shrink less than gates and wires at the fast corner, which leaves the
   ungated registers about 90 ps after their gated neighbours there.

Constraints against the tree
   Once the tree is built, ``::clock_tree_built`` is set to 1 and the
   functional SDC is read again, so that the port budgets count from the
   mean clock arrival.

Timing repair
~~~~~~~~~~~~~

Repair runs at the slow and fast corners together: ``repair_design``, then
``repair_timing -setup`` and ``repair_timing -hold``, then detailed
placement.

============== ============= ==========================================
stage          margin (ps)   reason
============== ============= ==========================================
cts, setup     10            global-route parasitics read setup worse
                             than placement estimates
cts, hold      10            router detours on the short scan paths, and
                             the 4 to 6 ps by which flat timing reads
                             hold worse than the block alone
global route,  5             the routed database has been read 20 to 45
setup                        ps better than global route on ASAP7
global route,  10            as for the clock tree
hold
============== ============= ==========================================

The RAMs' 50 ps of hold at every corner is part of their Liberty view and is
not added to the margin.

The hold delay cells (``HB1xp67`` to ``HB4xp67``) are barred by the
platform's rule on ``*xp*`` cells and are freed for hold repair alone. Nearly
every scan path needs a delay, and one delay cell does the work of three
small buffers.

Scan inputs at speed
   The functional SDC leaves ``scan_en`` and ``scan_in`` free so that the
   scan paths get hold repair in the functional session. Their setup at
   800 MHz serves no function, and from a 625 ps port budget it cannot be met
   into the 19,400 scan enables. It also stalls ``repair_timing`` on its first
   endpoint. The flow sessions therefore carry
   ``set_false_path -setup -from`` the scan ports. Their setup is timed in
   the shift mode. Sign-off reads the committed SDC, which has no such
   exception. Hold repair, free of their setup, slows the enable tree to meet
   the hold of ``SE`` against the 0 ps minimum input delay, and the
   committed SDC alone then reads -248 ps on the registers' ``SE`` after the
   clock tree (run C03). The functional SDC must hold ``scan_en`` at 0 for
   sign-off, with the flow's sessions leaving it free, before this exception
   can stand.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
supply.

Global route
   The layer adjustments come from the router's own resource table and the
   congestion of the first global route (run R01).

   ===== ============ =====================================================
   layer adjustment   reason
   ===== ============ =====================================================
   M2    0.45         the rails and the cells' pins take half of its tracks
   M3    0.30         pin access from M2
   M4-M7 0.20         ordinary reserve for detailed routing
   ===== ============ =====================================================

   At these settings the first global route had no overflow, with 52% of M4
   in use and under 25% of M5 to M7.

Repair after global route
   ``repair_design`` and ``repair_timing`` run only if the setup or hold slack
   at global route is below its margin, followed by incremental global
   routing of the moved cells.

Gate for detailed routing
   Detailed routing starts only if global routing ended without overflow
   (``global_route`` stops on overflow) and the worst slack is at least
   -20 ps for setup and -5 ps for hold. Otherwise the stage stops after
   writing ``route_global.odb`` and its reports.

Antennas
   The ASAP7 technology LEF carries no antenna rules and the kit has no
   diode, so there is nothing to repair. ``check_antennas`` runs after
   global and detailed routing and is expected to find nothing.

Detailed route
   ``detailed_route`` runs on eight threads in a session of its own, which
   reads ``route_global.odb`` with its guides and loads no timing views. In
   the session of global routing, with both corners, the repair and the fill
   loaded, the router had grown to 47 GB by its second iteration, with 1 GB
   of the machine left.

Fill
   Every row is filled with ``FILLERxp5`` and ``FILLER`` after detailed
   routing. The filler cells carry only the rails, which the grid already
   draws, so the router need not see them. The fill of all three flavours is
   offered, because the placer matches the flavour of a gap to its
   neighbours. No decap cell is placed.

ECO on the routed database
--------------------------

The last misses of the routed database are repaired on it in place, by a
stage of its own, so that the routed nets that need no change keep their
wires. It runs in three sessions.

1. ``flow/eco_extract.tcl`` extracts ``route.odb`` with the kit's rules into
   ``eco_route.spef``. Extraction drops the router's patches, so the database
   of this session is not written.
2. ``flow/eco.tcl`` reads ``route.odb`` with that SPEF at the slow, typical
   and fast corners, and the functional SDC after it. The typical corner is
   loaded because the clock slew limit binds there. The fillers are removed
   and the repairs below are made under incremental global routing. The
   cells that the repairs left as they were are locked while the new and
   resized cells are legalised. The wires of every net on a new or resized
   cell are cleared, and the session writes ``eco_placed.odb`` with the new
   guides.
3. ``flow/eco_route.tcl`` clears the wires of every signal net and runs
   ``pin_access`` and ``detailed_route`` without timing views, as the detail
   stage does. The untouched nets keep their guides from the detail stage,
   and the cleared nets have those of the incremental global route. The rows
   are filled again and the session writes ``eco.odb``.

=============== ==================================================================
repair          what the stage does
=============== ==================================================================
supply mesh     M8 and M9 straps are widened in place from 1.6 to 2.0 um, for
                the static drop on VSS
slew            ``repair_design`` with 10% slew and capacitance margins; it
                judges the nets by wire-load estimates, not by the extracted
                parasitics, and left one 77-load net over the limit (run E01)
clock leaves    a register whose clock pin reads over 58 ps at the slow corner
                gets a ``BUFx16f`` of its own at the centroid of such pins on its
                leaf
hold            ``repair_timing -hold`` with a 10 ps margin and the delay cells
                freed, at most 5% new cells
=============== ==================================================================

The supply mesh
   On the routed database of run S01 the static drop on VSS read 3.007% at the
   south-west RAMs, whose nearest VSS bumps stand about 50 um away. M8 and M9
   carry no signal, so their straps can widen without touching the routing.
   Both layers reach their maximum width of 2.0 um and keep 1.6 um between
   the rails, against the 1.0 um that the wide-wire spacing rule asks for.
   The vias under the straps stay where they are.

Routing the ECO
   The first two attempts kept the wires of the untouched nets and routed
   only the cleared ones. Both stopped in the router's third iteration with
   DRT-1231 (a pin without an access point) on a pin of an untouched net that
   the router had ripped up beside a violation (run E01), after about 75
   minutes each. About 300 spacing violations on M1 and 600 on M2 stayed
   through every iteration, most likely where the untouched nets' wires take
   the room that the new cells' pins need. The stage therefore routes
   every net again from its guides. That converged to no violation in 2
   hours 2 minutes, against 2 hours 11 minutes in the detail stage.

The clock leaves
   The clock slew limit of 60 ps at the typical corner applies at the
   registers' clock pins. A register that placement put far from the rest of
   its leaf sees the leaf's slew at the end of a long wire (79 ps on
   ``u_writer_a.write_first`` in run S01, against about 30 ps at its
   neighbours). The slow corner reads about 7% more than the typical one, so
   the stage's bar of 58 ps at slow keeps a margin. The new buffer adds a
   little insertion delay to those registers alone, which the hold repair
   that follows sees.

Final views
-----------

``flow/final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` before
extraction, because ``extract_parasitics`` drops the router's patches. The
kit has one set of extraction rules, so ``final.spef`` is read once for each
corner. M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3
ohm/square) because the platform gives them none.

``flow/stream.py`` streams ``final.gds`` with the platform's ``def2stream.py``
and layer files, from run-time copies in ``build/flow/stream``. The ``.lyt``
names its LEFs relative to the folder of the DEF, so it is generated for
``build/flow``. A DEF read with wrong LEF paths loses its vias with only a
warning, so the step fails on any warning about a LEF or a via. The RAMs have
no layout and are allowed empty. The step also draws
``build/flow/reports/final_layout.png`` with KLayout.

Status
------

Every stage up to the final views has been run on the final floorplan with
the frozen RTL (runs P04, C05, R05b and R06). Global routing has no
overflow, and the repair at global route leaves setup at +79.3 ps and hold
at -3.0 ps. Detailed routing converged to no violation in 2 hours 11 minutes
at a peak of 41.3 GB. The first full sign-off run (S01) leaves hold at
-15.5 ps on one scan path at the fast corner, slew over 320 ps on up to 34
pins, clock slew over 60 ps on 4 pins and the static drop on VSS at 3.007%.
The ECO stage repairs hold, the far clock registers and the supply mesh by
its own figures and leaves one 77-load net over the slew limit (run E01).
Its database routed to no violation. The final stage now reads it, but its
final views and a sign-off run on them have not been made yet.
