===========================================================================
Run rxs512-top-route-3: the 512-queue top with straps placed from the spine
===========================================================================

1. Run
======

As rxs512-top-route-2, with the top's M5 and M7 straps placed from the
spine's left edge (commit 8a8cb4a), laid out again from the power grid on,
on eight threads.

2. Global route
===============

The global route overflowed 8 gcells, 4 of them in the sensor cut and none
in the pause turn::

  band (um)    overflowed
    100 to 150            1
    250 to 300            3
    500 to 550            4

  cut          box (um)                           overflowed
  pause_turn   0.0 0.0 125.7 49.0                          0
  sensor_cut   0.0 524.3 341.4 554.3                       4

At the sensor the spine held 1,023 nets on M3 (61% of the tracks), 723 on
M5 (58%) and 691 on M7 (49%).

3. Detailed route and timing
============================

The router began with 253,388 violations, as release 1.0's top did
(253,008), and ended with none::

  [INFO FLW-0970] router DRC violations: 0

Flat timing of both levels on OpenROAD's extraction (make PRODUCT=rxs512
flat-timing) passed all 610 targets::

  queues: 512 in .../rxs512/flow/rxs_top/final/rxs_top.v (pause_queue[511:0] of rxs_top)
  queues: 512 in .../rxs512/flow/rxs_slice/final/rxs_slice.v (pause_queue[63:0] of rxs_slice)
  flat-timing: 610 passed, 0 failed

The figures are compared with release 1.0's (release-3) below.

=============================== ============== ==============
Figure                          release 1.0    rxs512
=============================== ============== ==============
Router DRC                      0              0
Flat setup, clk, SS (ps)        +1.8           +30.2
Flat hold, clk, FF (ps)         +10.4          +13.1
Flat setup, fab_clk, SS (ps)    +20.5          +23.2
fabric_in / fabric_out, SS (ps) +72.8 / +56.1  +64.1 / +49.1
Droop alarm, SS / FF (ps)       216.5 / 177.7  219.5 / 180.4
Record group, slice / top (ps)  5.3 / 44.1     10.2 / 79.2
Thinnest top-side group (ps)    31.1 (pause)   37.4 (refill response)
=============================== ============== ==============

Every pin group of every slice instance is inside its budget (the plan,
section 9.4, which also gives the budgets derived again from these shares).
The flow's own drop analysis read 1.81% on VDD, 1.37% on VSS, 0.24% on VDDA
and 0.27% on VSSA.

The placed-slice equivalence, the scan shift of the slice and of all 12
chains of the top (0 wrong bits), the x-check and the counter carry test
passed on this layout, each with the line ``queues: 512``.
