====================================
Run slice-place-3: new slice netlist
====================================

1. Cause
========

Synthesis was run again on the same RTL (commit 3eb76d7) with its changed
script, and gave 30,102 cells and 5,828 registers in place of 30,591 and
5,696. The content stamps saw the new netlist and the flow was made again
from the start, with the floorplan, pins and settings of slice-place-2.

2. Results
==========

The runs compare as follows. Timing is at SS with ideal clocks, the SDC's
derates and 35 ps of setup uncertainty. The trial route is now the target
``route-trial-slice``, with the platform's layer settings and at most 30
rounds of rerouting.

=============================== =============== ===============
Figure                          slice-place-2   slice-place-3
=============================== =============== ===============
Cells with scan (um2)           4,652           4,649
Core (um)                       117.9 x 236.0   117.9 x 236.0
WNS, function mode (ps)         +8.9            +38.8
WNS, flow mode (ps)             -8.0            +17.0
TNS, function mode (ps)         0               0
Worst hold slack (ps)           +16.6           +21.2
Utilization placed (%)          52.1            52.1
Placed cells (no taps, SRAMs)   35,236          34,226
First route overflow (tracks)   95,099          101,992
Trial route overflow (edges)    77              763
Die above full route (%)        4.2             5.3
Trial route wire (um)           590,284         607,343
=============================== =============== ===============

The trial route stops rerouting on its own, after 9 rounds in
slice-place-2 and after 7 here, so its final overflow moves by a factor of
ten between similar placements. The first route's overflow and the share of
the die above full compare better. The first rose by 7% over slice-place-2,
and the share from 4.2 to 5.3%.
The route's lines:

::

   M3              663707        252619           38.06%             0 /  3 / 498
   M5              703628        265542           37.74%             0 /  2 / 264
   Tightest area (58.1, 91.2) (60.4, 93.5) um: 112% of what detailed
   routing can fill; 5.3% of the die is above 100%.

The overflow is again vertical, on M3 and M5, in the band around y 90 um,
between the pool 1 and pool 2 rows.

3. Worst paths
==============

The worst paths in the function mode are listed below, with times in ps
and lengths in um.

========================== =========================== ===== ===== ===== ======= ===== ======
Start                      End                         Slack Gates Logic Buffers Wire  Length
========================== =========================== ===== ===== ===== ======= ===== ======
u_refill.last_pool[1]      u_refill.refill_req_pool[0] 38.8  24    806.0 39.9    159.5 205
desc_replay (input at 706) u_input.in_len[4]           58.4  4     124.4 137.0   80.4  175
========================== =========================== ===== ===== ===== ======= ===== ======

The refill request pick binds. Its start and end lie 8 um apart, but the
path runs 205 um, because the pick reads the counts of all 64 queues in the
queue state, which fills the band. Its 24 gates take 806 ps of logic, and
the wire adds 160 ps. The descriptor input path keeps 58 ps.

4. Checks
=========

The placement checks (``ci-place-slice``) and the floorplan check passed on
this run. Each was also run once on a broken input and failed, as listed
below.

=================================== ===========================================
Broken input                        Faults reported
=================================== ===========================================
SDC with a delay on desc_qos*       constraints: port 'desc_qos*' not found
SRAM 3 moved onto SRAM 1, one flop  macro not fixed, macros overlap, supply
with its VDD disconnected           pin credit_return/VDD open
SRAM 2 turned R0 and one SI opened  pins away from the band, not fixed, pool 1
                                    halves apart and in one column, chain does
                                    not reach scan_out (1,529 of 5,828 flops)
=================================== ===========================================

5. Not checked
==============

Hold was not repaired and no clock tree, detailed route, DRC or IR drop was
run. The picture in doc/images/rxs_slice_placed.png shows this run.
