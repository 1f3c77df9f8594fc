==============================================================================
Run rxs512-top-route-2: the 512-queue top without free tracks beside late nets
==============================================================================

1. Run
======

As rxs512-top-route-1, with RXS_WIDE_LATE_NETS = 0 in the derivative's top
settings (commit 1d8b243), placed again from the global placement on.

2. Global route
===============

The global route overflowed 5 gcells, none in the pause turn and one in the
sensor cut::

  band (um)    overflowed
    250 to 300            4
    500 to 550            1

  cut          box (um)                           overflowed
  pause_turn   0.0 0.0 125.7 49.0                          0
  sensor_cut   0.0 524.3 341.4 554.3                       1

The spine's cross-section at the sensor held 994 nets on M3 (60%), 712 on M5
(57%) and 729 on M7 (52%).

3. Detailed route
=================

The router came down from 362,412 violations to 104 and stopped there::

  [WARNING DRT-9910] 162 violations are left after 8 rounds; this layout does not close.
  Violations left: 43 Metal Spacing on M4, 27 Rect Only on M7, 21 Metal Spacing on M6, 15 RightWayOnGridOnly on M7, ...
    15 at ( 215.52 261.26 ) - ( 215.71 261.88 ): more nets than tracks
     9 at ( 215.52 272.35 ) - ( 215.71 272.76 ): pins or wires hemmed in by obstructions or supply wires

The final report counts 150. Of these, 92 lie on M4 to M6 within 0.2 um of
the right column's pin edge (x 215.712), at slices 1 and 3, and 57 on M7
and V6 along the droop alarm's wide wire (x 175 to 176). A rip-up of the 70
signal nets that the report names, routed again in a trial, left 80 to 121
violations, so the cause lies in the geometry and not in the router's
order.

The top's vertical straps were placed from the core's left edge, and the
die is 3.456 um wider than release 1.0's, so the spine and everything in it
moved 1.728 um against them:

=================================== ================ ================
Item                                release 1.0      rxs512
=================================== ================ ================
Right column's pin edge (um)        213.984          215.712
Nearest M7 strap in the spine (um)  209.576-210.120  214.976-215.520
M6 strap end near that edge (um)    213.308          215.520
M6 strap end to the pin edge (um)   0.676            0.192
Alarm pin x (um)                    174.252          175.980
Alarm pin to nearest M7 strap (um)  1.93             1.20
=================================== ================ ================

An M6 supply strap then runs to within 0.2 um of the slice's pins, through
the refill response group, whose M6 pins stand on every track (0.064 um).
The left column's edge stayed at the same place against the straps, and it
routed clean.

The flow's timing of this layout (layout tool's extraction, slices by their
budget views) missed setup by 20.6 ps on clk (55 ends, pause_queue[103] and
refill_req_tag[5] among them) and by 18.9 ps on fab_clk (15 ends on the hop
between the fabric stages). Its static drop was 1.61% on VDD, 1.77% on VSS,
0.24% on VDDA and 0.27% on VSSA.

4. Fix
======

The vertical straps (M5 and M7) are now placed from the spine's left edge,
with release 1.0's phase, so both slice columns and the sensor meet the
same straps in both products (flow/rxs_top/pdn.tcl). Release 1.0's straps
do not move. rxs512-top-route-3 is the result.
