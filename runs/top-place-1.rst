=======================================================
Run top-place-1: first placed top on the slice abstract
=======================================================

1. Run
======

The run took the synthesized top (15,546 cells, 6,969 registers, with the
eight slices and the sensor as macros, 48 queues per slice) to detailed
placement on the designed floorplan. It read the slice abstract of
117.936 x 234.900 um, the sensor's LEF and SS Liberty, and the top's SDC.
The slices have no Liberty yet, so only the top's own paths are timed. It
was started with ``make -f tools/flow_top.mk place-top route-trial-top`` on
four threads and took 40 s from the netlist to the checked placement, and
20 s for the trial global route.

2. Floorplan
============

The die follows from the slice outline, the spine, the channels and the two
strips. The sizes are derived in ``flow/rxs_top/config.mk`` and summarized
below.

================================ ================== =====================
Figure                           Estimate in plan   This run
================================ ================== =====================
Die (um)                         330 x 1,000        337.986 x 1,027.620
Slice outline (um)               113 x 226          117.936 x 234.900
Spine width (um)                 about 90           90.000
Side channel (um)                4 to 12            6.048
Channels between pairs (um)      4 to 12            5.868 to 6.060
Bottom strip, top strip (um)     --                 54, 16
Placed cells (no taps, macros)   14,000             35,432
Cell area (um2)                  --                 4,799.7
SLVT share (%)                   at most 32         8.9
================================ ================== =====================

The spine is set by the cross-section at the sensor. The 576 fabric wires
run on M7, and at half use of its 0.064 um tracks, less 10% for the M7
straps, they need 82 um. The other 953 wires use M3 and M5 beside the 30 um
keep-out, 39 um at half use. 90 um leaves about 10% over the M7 figure. The
bottom strip is 48 um of rows and the 5 um row halo. Its height comes from
the record queue, whose read multiplexer needs three times its cell area in
room (section 5).

The macros and regions are placed as listed below. Slices of pair k are
u_slice(2k) on the left (R0) and u_slice(2k+1) on the right (MY), so every
pin edge faces the spine.

==================== ========== ========================================
Object               Orient     Box (um)
==================== ========== ========================================
u_slice0, u_slice1   R0, MY     y 53.952 to 288.852
u_slice2, u_slice3   R0, MY     y 294.912 to 529.812
u_slice4, u_slice5   R0, MY     y 535.872 to 770.772
u_slice6, u_slice7   R0, MY     y 776.640 to 1,011.540
Left, right column   --         x 6.048 to 123.984, 213.984 to 331.920
u_sensor             R0         158.976 522.816 178.976 542.816
Sensor keep-out      --         153.976 517.816 183.976 547.816
spine_foot           --         124.0 0.5 294.0 49.0
pause_register       --         6.0 0.5 124.0 49.0
axi_slave            --         294.0 0.5 331.9 49.0
refill_ports         --         6.0 1,016.5 331.9 1,027.1
fabric_stage1        --         130.0 339.9 208.0 345.3
fabric_stage2        --         130.0 682.3 208.0 687.7
==================== ========== ========================================

The sensor is centred at (168.976, 532.816), mid-spine in the channel
between pairs 1 and 2. droop_alarm leaves on M7 at x = 174.224, straight
under the sensor's alarm pin. The fabric stages hold 576 registers each at
a third and two thirds of the die height, 342 um apart.

3. Power grid and bumps
=======================

The grid runs M1 and M2 rails, M5 and M6 straps at 10.8 um over the strips
and the spine, and M7, M8 and M9 straps over the whole die. The slices'
M6 pins are joined from the M7 straps, with 0.078 um cut pitch between M6
and M7 and 0.114 um between M8 and M9. The sensor's keep-out is a domain of
its own: the VDD and VSS straps leave a hole there, and VDDA and VSSA have
their own M7, M8 and M9 straps down to the sensor's M6 pins.

The bumps lie on the grid below. The power grid step writes each bump to
``bumps.txt`` in the reports folder. A bump feeds the two M9 straps of its
net at x - 3 and x + 3 um, which its pad covers.

=========== ==================================== ================ ===== =====
Net         x (um)                               y (um)           Pad   Count
=========== ==================================== ================ ===== =====
VDD         18.984 + 50 i, i = 0 to 6            13.810 + 50 j    16    146
VSS         43.984 + 50 i, i = 0 to 5            13.810 + 50 j    16    126
VDDA        161.476                              532.816          12    1
VSSA        176.476                              532.816          12    1
=========== ==================================== ================ ===== =====

Rows run for j = 0 to 20. The VDD bump at (168.984, 513.810) is left out,
since its pad would reach into the keep-out. These points are the sources
for the drop analysis, which has not been run yet.

4. Results
==========

Timing is read at SS with ideal clocks, the SDC's derates and uncertainty,
after the setup repair that follows detailed placement. The figures are
listed below.

================================== ==========
Figure                             Value
================================== ==========
clk WNS (ps)                       +148.5
axi_clk WNS (ps)                   +295.2
fab_clk WNS (ps)                   +72.2
droop alarm, 250 ps bound (ps)     +24.1
TNS, every clock (ps)              0.0
Trial route overflow (edges)       37
Largest gcell demand (%)           110
Signal wire length (um)            2,484,092
================================== ==========

The worst clk path runs inside the dispatcher, from
``u_dispatch.returned[2]`` to ``u_dispatch.used[4]``. The fab_clk limit is
the second stage to its fabric_out pin. The alarm takes 190.9 ps from the
sensor pin to droop_alarm on M7.

The trial route confirms the spine at the sensor's height. The nets whose
routes cross the line through the sensor's middle within the spine are
counted below against the tracks left beside the keep-out (M7 crosses it).

====== ====== ====== ======
Layer  Nets   Tracks Use
====== ====== ====== ======
M3     798    1,667  48%
M5     586    1,250  47%
M7     489    1,406  35%
====== ====== ====== ======

1,873 nets cross there, against the 1,530 wires of the estimate, and every
layer stays under half use.

5. Cause and fix
================

The first trials used a slice outline of 113 x 226 um while the slice was
being laid out. With no regions, the placer drew the record queue up the
spine to y 193 to 339 um, between the slices that feed it, and rec_data
missed its port budget::

    Startpoint: u_record_queue.rec_data[236]$_DFFE_PP_
    Endpoint: rec_data[236] (output port clocked by clk)
                                -202.4   slack (VIOLATED)

Each unit's registers were then bound to a region over its own pins. A
shared region of two boxes split the pause register and the AXI slave
between both ends of the strip, so each unit got a box of its own, and the
register bridge went to the spine foot beside the slices' register bus.
The remaining misses were long spine wires that the placer's own buffering
left short, such as the epoch copy crossing the die (-410.3 ps). A setup
repair after detailed placement closed them. The alarm read -45.2 ps on the
average wire values and met once its nets were held to M7.

On the slice abstract the first trial route overflowed 116,851 gcell edges,
nearly all at the spine foot. 6,084 nets crossed the strip's upper edge
within the spine, against 2,156 at y = 100 um. The record queue's read
multiplexer (2,807 cells) had spread up the spine above its registers, so
the data crossed the edge twice. Bound to the foot with its registers, the
overflow fell to 166 and then, on the final abstract, to 37.

================================== ============ ============ ============
Step                               clk WNS      Alarm        Overflow
================================== ============ ============ ============
No regions                         -202.4       -105.2       --
One region per unit                -410.3       -141.0       --
Setup repair after placement       +77.2        -45.2        --
Alarm nets on M7                   +120.7       +41.7        218,939
Spine foot 170 x 48 um             +128.5       +48.2        109,094
Slice abstract, 238.14 um tall     +16.3        +4.9         116,851
Read multiplexer in the foot       +96.9        +21.7        166
Slice abstract, 234.90 um tall     +148.5       +24.1        37
================================== ============ ============ ============

The first five rows used the 113 x 226 um outline. Slack is in ps.

6. Not checked
==============

The following stays open after this run.

* The slices have no Liberty, so paths through them are not timed, and
  2,609 slew faults remain. 1,755 sit on nets that slice outputs drive and
  the rest at the first buffers behind them.
* Hold is not read, since the clocks are ideal until the tree is built.
* The drop analysis with the bumps above, the via spacing of the grid and
  the detailed route have not been run.
* Placement grew the cells from 15,546 to 35,432, mostly buffers on the
  spine's long wires and at the ports (4,800 um2 against 2,829 um2).
* The epoch copy ``u_axi.epoch`` to ``u_refill.epoch`` crosses the die in
  one clk cycle and met only after repair. It changes only while the core
  is in reset.
