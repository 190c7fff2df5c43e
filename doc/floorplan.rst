Galley-ME floorplan
===================

Galley-ME is laid out flat on ASAP7. The sixteen window RAMs form a ring
around the datapath with every pin edge facing inwards: a full-height column
on the west and east edges and a row of two facing pairs along the north and
south edges. The six vector RAMs sit in the two pockets between the east end
of each row and the east column. The standard cells fill the centre and the
channels in front of the macro pins. Signals route on M2 to M7, and M8 and M9
carry only the supply.

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized netlist.
Every macro is found by its master and placed from the role in its instance
name, so the script holds no list of instances.

Outline
-------

The core is sized so that the standard cells at synthesis and the macros fill
52% of it, at an aspect ratio of 1.6:1. Its height is a whole number of rows
and its width a whole number of sites. The die adds a margin of 2.16 um (8
rows) on every side, which holds the port shapes clear of the supply straps
that end at the core edge.

The outline is fixed at RTL freeze from the standard-cell area that synthesis
of the frozen RTL measures (93,466 cells, 32 lanes). The parameters are in
``flow/outline.tcl``.

=================================== =====================================
quantity                            value
=================================== =====================================
window RAMs, 16 ``fakeram7_64x256`` 33.25 x 46.8 um each, 24,898 um2
vector RAMs, 6 ``fakeram7_256x32``  8.36 x 42.0 um each, 2,107 um2
standard cells at synthesis         12,412 um2 (measured)
core                                348.300 x 217.620 um, 75,797 um2,
                                    806 rows, aspect 1.600
die                                 352.620 x 221.940 um, 78,261 um2
=================================== =====================================

The floorplan records the measured area at synthesis in the database, and the
floorplan check compares the starting utilization with 52% from it.

Macro ring
----------

Cluster ``k`` owns banks ``k`` and ``k+4`` of both frames. Its four macros form
an L in its quadrant, two in a column and two in a row, and its lanes sit in
the inner corner of the L. Bank ``k+4`` of both frames stands in the column
and bank ``k`` of both frames in the row. The two frames of one bank are then
neighbours, and the frame select next to each pair changes only between the
forward and backward phases of the slot. The bank select, which changes every
cycle, joins the column pair and the row pair in the corner.

The read data (``rd_out``, the lowest quarter of the pin edge in the macro's
own frame) is turned towards the datapath. In a column the upper macro of a
pair has its read data at its south end and the lower macro at its north end,
so both bands meet at the boundary between them. In a row the A and B macros
of a bank face each other across one channel, which holds their frame select,
and both have their read data at the end nearest the core's centre.

The rows stand upright, although rotated rows would be 33 um shallower. In
every rotated orientation the detailed router finds no access point for
``rd_out[0]``, the pin 48 nm from the corner of the macro's pin edge
(``DRT-0073``), wherever the macro stands and whatever supply straps are
near it (run R04).

========= ======= ======= ============= ================
macro     edge    rank    orientation   pins face
========= ======= ======= ============= ================
A4        west    1       MY            east
B4        west    2       R180          east
A6        west    3       MY            east
B6        west    4       R180          east
A5        east    1       R0            west
B5        east    2       MX            west
A7        east    3       R0            west
B7        east    4       MX            west
A0        north   1       MY            east
B0        north   2       R0            west
A1        north   3       MY            east
B1        north   4       R0            west
A2        south   1       R180          east
B2        south   2       MX            west
A3        south   3       R180          east
B3        south   4       MX            west
========= ======= ======= ============= ================

Ranks count from the north in the columns and from the west in the rows.
A column is centred on the core height. The rows stand on the north and south
core edges and start 10 um east of the west column. A pair is two macros with
a 30 um channel between them, and the second pair follows the first at a gap
of 0.048 um. The pair's 1,040 signal pins leave the channel through its
mouth on M3, M5 and M7, and a 10 um mouth overflowed in global routing with
the read data of both RAMs (run R05).

The vector RAMs of the forward direction fill the north pocket and those of
the backward direction the south pocket. ``prev0`` and ``prev1`` trade roles
every block row and are written by the same refill, so they face each other
across one shared channel. The ``above`` RAM faces the east column's channel.
Each vector RAM turns its read data towards the open end of its channel.

========= ================ ============= ============== ================
macro     position         orientation   orientation    pins face
                           (north)       (south)
========= ================ ============= ============== ================
prev0     2 um east of B1  MY            R180           east
prev1     10 um further    R0            MX             west
above     next to prev1    MY            R180           east
========= ================ ============= ============== ================

Macros that stack in a column or abut in a row keep a gap of 0.048 um, one M4
pitch. Each macro is then moved down by less than one pitch so that its pins
lie on M4 tracks.

Channels and keep-outs
----------------------

Every pin edge keeps a channel at least 10 um deep, free of other macros and
of the core edge, and a row pair shares one of 30 um. The RAM pins need about 50 ps of hold at every corner, about
five buffers for each input, and the channel holds them. Each channel carries
a soft placement blockage, so that global placement keeps logic out and the
buffers of later repair can still be placed there. The pocket channel between
``prev0`` and ``prev1`` is exactly 10 um. The channel between ``above`` and
the east column is shared by two pin edges and is about 42 um on this
outline.

Rows are cut 2 um around every macro, which is also the halo of the edges
without pins. Taps stand at most 25 um apart in every row, with one at each
row end.

Pins
----

The west column blocks M1 to M4 along the west edge, so the west pins run on
M6 over it. The east pins use M6 as well. The edge is vertical, so a
horizontal layer leaves it in its preferred direction, and M6 crosses the
east column without a change of layer. The north and south pins use M7,
because M5 over the rows carries the macros' own supply straps. Pins of one interface keep their bit order and stand
at least two tracks apart.

=============================================== ====== ===== =====================================
ports                                           edge   layer position (from the middle of the edge)
=============================================== ====== ===== =====================================
``luma_a_valid``, ``luma_a_ready``,             west   M6    8 to 60 um north
``luma_a_data``
``core_clk``                                    west   M6    at the middle
``core_rst_n``                                  west   M6    2 um north
``tvec_valid``, ``tvec_ready``, ``tvec_data``   west   M6    4 to 20 um south
``luma_b_valid``, ``luma_b_ready``,             west   M6    22 to 72 um south
``luma_b_data``
``mv_valid``, ``mv_ready``, ``mv_data``         east   M6    25 um either side
``cfg_req``, ``cfg_write``, ``cfg_addr``,       north  M7    40 um either side
``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
``cfg_clk``, ``cfg_rst_n``                      north  M7    42 and 44 um east
``scan_en``, ``scan_in``, ``scan_out``          south  M7    between the west end of the south row
                                                             and the east column
=============================================== ====== ===== =====================================

Every input and output gets a buffer in placement, which lands inside the
macro ring as close to its pin as the rows allow.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Its M9 straps are the block's supply
pins.

====== ========================== ========== ========== ========== ==========
layer  use                        width (um) spacing    pitch (um) offset
                                             (um)                  (um)
====== ========================== ========== ========== ========== ==========
M1, M2 rails along the rows       0.018                 0.54       0
M5     straps                     0.12       0.072      5.4        0.3
M5     straps over the RAMs       0.12       0.072      2.7        1.35
M6     straps                     0.288      0.096      5.4        0.513
M7     straps                     0.544      0.544      21.6       2.7
M8     mesh                       2.0        1.6        7.2        1.6
M9     mesh                       2.0        1.6        7.2        1.6
====== ========================== ========== ========== ========== ==========

Every RAM stands upright with horizontal M4 supply pins, which its own M5
straps cross. M7 only carries the supply
from M6 to M8, so its straps are sparse. M8 and M9 carry no signals. The vias
between M6 and M7 use a cut pitch of 0.08 um and those between M8 and M9 a
cut pitch of 0.114 um, because the default arrays break the deck's cut
spacing. M8 and M9 are drawn at the deck's maximum width of 2.0 um, on the
centres of the earlier 1.6 um straps: at 1.6 um the static drop on VSS read
3.007% against the limit of 3% next to the south-west RAMs (run S01), and
widened to 2.0 um 2.59% in an estimate on that database (run E01).

Placement
---------

The netlist enters placement with every flip-flop swapped for its scan twin
(``flow/scan_swap.tcl``). Until the chains are stitched, each scan input takes
its own flip-flop's output. Global placement is timing-driven at a target
density of 0.55. Each constant input then gets its own tie cell. Port
buffers, electrical repair and legalization follow, and legalization may move
a cell up to 60 um, which a port buffer needs to get from its pin past a macro
column.

Check
-----

``scripts/check_floorplan.tcl`` holds the placed database to this document. It
fails on any of the following:

- a starting utilization (cells at synthesis and macros over the core) more
  than 1 percentage point from 52%, or a core aspect more than 0.01 from 1.6;
- a macro that is not fixed, lies outside the core, has another orientation
  than the tables above, has pins on another side, leaves its edge, its rank
  or its pocket, or stands more than 0.1 um from its neighbour in a column;
- a pin channel under 10 um, or one without its soft blockage;
- an unplaced cell, or a cell inside the 2 um halo of a macro;
- a port on another edge or layer than in the pin table, a west port beyond
  the west column, or ``core_clk`` more than 1 um from the middle of its edge;
- signal routing limits other than M2 to M7, a signal wire outside them, or
  no supply straps on M8 and M9;
- a register without scan input, a clock gate whose test enable is not
  ``scan_en``, and, once the chains are stitched, any chain that does not run
  from ``scan_in[i]`` to ``scan_out[i]`` or a scan flop on no chain.
