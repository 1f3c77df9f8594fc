=========================================================
Run rxs512-top-route-1: first layout of the 512-queue top
=========================================================

1. Run
======

The top of the derivative was laid out around eight 64-queue slices
(rxs512-slice-route-1) by release 1.0's scripts and settings, on eight
threads, at commit d865492. The die follows from the slice's abstract: two
columns of 119.664 x 238.140 um slices, the 90 um spine, 6 um channels and
the 54 um and 16 um strips give 341.442 x 1,040.580 um (355,298 um2), against
release 1.0's 337.986 x 1,027.620 um.

2. Floorplan
============

The places below are read from the placed database.

======================= ========================================
Item                    Place (um)
======================= ========================================
Left column (R0)        x 6.048, slices 0, 2, 4, 6
Right column (MY)       x 215.712, slices 1, 3, 5, 7
Slice rows              y 53.952, 298.176, 542.208, 786.432
Spine                   x 125.712 to 215.712
Sensor                  (160.704, 529.296), 20 x 20, halo 5
Refill response band    y 812.4 to 816.5 (226.08 below the top edge)
Register bus band       y 516.2 to 520.3 (under the sensor's halo)
Descriptor band         y 409.1 to 413.1
Far pause band          y 337.2 to 341.0
Fabric stages           y 273.0 to 278.4 and 772.5 to 777.9
======================= ========================================

The three bands that serve an edge interface stand where release 1.0's die
put them, counted from their edge. Placement met every clock but one path
of clk, from u_slice6 to scan_out[6] (-11.4 ps).

3. First global route
=====================

The first global route overflowed 8 gcells, in 50 um bands of height::

  band (um)    overflowed
     50 to 100            1
    250 to 300            4
    500 to 550            3

  cut          box (um)                           overflowed
  pause_turn   0.0 0.0 125.7 49.0                          0
  sensor_cut   0.0 524.3 341.4 554.3                       3

The cross-section of the spine at the sensor held 1,013 nets on M3 (61% of
its tracks), 731 on M5 (58%) and 684 on M7 (49%), against release 1.0's
1,012, 738 and 698. The turn of all 512 pause bits into the bottom-left
strip did not overflow.

4. Detailed route
=================

The router began with 715,743 violations (release 1.0's top: 253,008),
stopped after two starts and rested::

  [WARNING DRT-9910] 61026 violations are left after 3 rounds; this layout does not close.
  [ERROR RCX-0577] 17398 faults of the layout; no parasitics are kept.

Most were shorts on M7 and cut spacing on V6 all along the spine. Setup
repair at the tree had given 3,427 long late nets free neighbour tracks,
against 481 in release 1.0::

  [INFO GRT-9040] 3427 long late net(s) get more spacing, 0 of them more width too.

Traced to the first cell that is not a buffer, 344 of those chains end at
the fabric's second stage and 393 at the refill response address registers,
against 9 and 129 in release 1.0. Those hops of the taller die end a little
later and fall just inside the repair's 50 ps margin, and the spine's M7,
which carries the fabric bus, cannot hold every such wire with a free track
on each side. A trial with a 30 ps margin still gave 2,816 such nets.

5. Fix
======

The derivative's top turns the free tracks off (RXS_WIDE_LATE_NETS = 0 in
flow/rxs512_top/config.mk), which rxs512-top-route-2 tried. Release 1.0
keeps them.
