R04: pin access and upright rows
================================

Database ``pdn.odb`` of the frozen RTL's synthesis (93,466 cells) on the
final outline, with the rotated rows of the plan. The test session read the
database, removed every standard cell and ran ``pin_access`` on the 22 RAMs
alone, which takes 5 s.

The four failures of R02 came back unchanged::

   [ERROR DRT-0073] No access point for u_cluster_0.g_banks.u_bank_a0.u_ram/rd_out[0] (fakeram7_64x256).
   [ERROR DRT-0073] No access point for u_cluster_1.g_banks.u_bank_a1.u_ram/rd_out[0] (fakeram7_64x256).
   [ERROR DRT-0073] No access point for u_cluster_2.g_banks.u_bank_a2.u_ram/rd_out[0] (fakeram7_64x256).
   [ERROR DRT-0073] No access point for u_cluster_3.g_banks.u_bank_a3.u_ram/rd_out[0] (fakeram7_64x256).

R02 had blamed the core M5 straps next to the pin's track. The trials below
each changed one thing in the test session, and every one still failed on
the same four pins:

============================================================== ===========
change                                                         DRT-0073
============================================================== ===========
core M5 straps within 1 um of the pin's track removed          4
M5 landing pads of the RAMs' supply vias near the pin removed  4
A0 moved 48 or 96 nm east or west                              4
every rotated RAM moved 12 or 24 nm north or south             4
A0 and B0 exchanged                                            4
the RAM's M4 obstruction removed                               4
``-via_in_pin_*`` on M3 to M5                                  4
signal layers M1-M7, M2-M9 or M4-M7                            4
============================================================== ===========

With A0 and B0 exchanged the error still named A0, and the router reports
one error for each group of identical instances (14 groups), so every RAM of
the rotated rows lacks the access, in all four rotated orientations. The
failing pin is the one 48 nm from the corner of the pin edge, and its
access fails for the macro in any rotated orientation, whatever lies around
it. The cause inside the router was not found.

The rows now stand upright, as the columns and pockets do: the A and B macros
of one bank face each other across one 10 um channel, which also holds their
frame select. The rows are 13.6 um deeper and 34 um narrower than before. With
this floorplan ``pin_access`` completes on all 6,738 RAM pins with no error::

   [INFO DRT-0164] Number of unique instances = 18.
   [INFO DRT-0078]   Complete 6738 pins.

The RAMs' separate grid for rotated macros was removed from the power grid,
and the floorplan check states the new orientations.
