R05: global route with upright row pairs
========================================

Two placements of the frozen RTL on the outline of commit ``3fa6830`` were
taken through stitching, the clock tree and global route side by side. They
differ only in the channel that the A and B RAMs of a row pair share: 10 um
in the first (R05a, the floorplan of that commit) and 30 um in the second
(R05b). Each pair turns 1,040 signal pins into its channel, and the wires can
leave it only through the mouth on M3, M5 and M7.

R05a overflowed in its first global route, at the mouths of the four pair
channels (x = 77 to 89 um and 154 to 165 um, just outside the row RAMs), every
listed net a RAM's read data::

   violation type: Horizontal congestion
     srcs: ... net:u_cluster_3.g_banks.u_bank_b3.read_data\[3\] ...
     comment: capacity:7 usage:12 overflow:5
     bbox = (164.7300, 48.4500) - (165.3000, 49.0200) on Layer -

A probe with two extra iterations still had an overflow of 661. The stage's
own global route cleared it after 8.5 minutes of extra iterations, at the
cost of long detours. R05b routed globally in 80 s without overflow.

=================================== ============ ============
                                    R05a (10 um) R05b (30 um)
=================================== ============ ============
placement, functional WNS (ps)      +144.8       +156.6
hold delay cells after the tree     7,836        6,235
setup WNS after the tree (ps)       +16.2        +53.8
global route time                   8 min 34 s   1 min 20 s
overflow                            0            0
wire length (um)                    1,447,491    1,308,716
M5 use                              18%          13%
M6 use                              27%          21%
M7 use                              5%           2%
setup WNS at global route (ps)      -0.2         +76.1
hold WNS at global route (ps)       -75.9        -30.1
=================================== ============ ============

R05a's repair at global route met the gate for detailed routing (setup +2.6
ps, hold -2.6 ps) and its detailed route was stopped in its first iteration,
because R05b was better in every figure. The floorplan keeps the 30 um pair
channel. Placement in both runs left ``scan_en`` on a chain of up to 46
``BUFx16f`` buffers built for slew, which costs nothing at sign-off, where
``scan_en`` is held in ``func`` and has 10 ns in ``shift``, but wastes about
50 cells.
