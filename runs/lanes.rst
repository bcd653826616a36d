Lane count from the placed cell count
=====================================

The plan sets ``NUM_LANES`` within 4 to 15 to bring the placed design nearest 50,000 cells, counted after global
placement and repair. The first synthesis ran at the planned 8 lanes.

============ ================== ================ ============ =========================================
NUM_LANES    Cells, synthesis   Cells, placed    WNS at SS    Source
============ ================== ================ ============ =========================================
8            30,873             33,967           0 ps         ``make place``, RTL of 06:55
15           41,285             44,513           0 ps         ``make place``, RTL of 07:19
============ ================== ================ ============ =========================================

Each lane adds about 1,500 placed cells (credit manager, partner credits, forwarder read state, registers), so
the 50,000 of the plan would need 18 lanes, beyond the 15 that the 15-credit pool allows with one credit per
lane. The design therefore uses 15 lanes, the largest count allowed, at 44,513 placed cells. No logic was added
to reach a size. At 15 lanes each descriptor queue holds 64 / 15 = 4 frames, so no lane's allotment can exceed
4.

Placement met timing in func64, func32 and shift at both counts with ideal clocks at the planned insertion
delays; the worst core path at 15 lanes runs from the forwarder's grant register through 25 levels to its grant
(+47.7 ps), and from the packer's frame lane to the credit manager's load count (+48.7 ps).
