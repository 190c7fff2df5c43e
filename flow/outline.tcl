# standard-cell area of the synthesis of the frozen RTL (32 lanes, 93,466
# cells), which sizes the core until the outline is fixed at RTL freeze
set outline(cell_area) 12412.0
set outline(utilization) 0.52
set outline(aspect) 1.6
set outline(core_margin) 2.16

# macro ring
# the A and B RAMs of a row pair share one channel for their 1,040 pins,
# which a 10 um channel cannot carry out on M3, M5 and M7.
set outline(channel) 10.0
set outline(pair_channel) 30.0
set outline(halo) 2.0
