=====================================
Run slice-place-1: first placed slice
=====================================

1. Run
======

The first run took the synthesized slice (commit 3eb76d7 of the RTL, 30,591
cells, 5,696 registers, 13,341 um2 with the six SRAMs) from the netlist to
detailed placement on the designed floorplan, at the specification's clock
of 1,176 ps. It was started with ``make -f tools/flow.mk place-slice`` on
four threads and took 44 s from the netlist to the checked placement.

2. Floorplan
============

The outline follows from the netlist. The cells count 4,652 um2 once every
flop has its scan twin. With 15% for the clock tree and repair, and 9,337 um2
of SRAMs, the core needs 27,814 um2 at 53% utilization. As a 2:1 rectangle
snapped to the grid this gives the figures below.

================================= ================== ==================
Figure                            Estimate in plan   This run
================================= ================== ==================
Core (um)                         113 x 226          117.936 x 235.980
Die (um)                          --                 119.664 x 238.140
Utilization planned (%)           53                 52.8
Utilization placed (%)            --                 51.9
Logic band between columns (um)   --                 42.8
Pins above / below inner column   --                 386 / 361
================================= ================== ==================

3. Results
==========

The results at detailed placement are listed below. Timing is at SS with
ideal clocks, the SDC's derates and 35 ps of setup uncertainty. The flow
reads the SDC with scan_en free, so its worst path is the scan enable tree
timed against the functional clock. The function mode holds scan_en at 0.

================================ ==========
Figure                           Value
================================ ==========
WNS, flow mode (ps)              +10.9
WNS, function mode (ps)          +22.9
TNS (ps)                         0.0
Worst hold slack (ps)            +18.9
Placed cells (no taps, SRAMs)    34,319
Taps and endcaps                 2,706
Scan chain                       5,696 of 5,696 flops
scan_en tree                     11 levels, fanout at most 52
Placement overflow               0.099
Trial route overflow (edges)     158
================================ ==========

Timing-driven placement grew the cells by 5.4%. Resizing then fixed 196
slew and 4 capacitance faults with 169 buffers and 192 resized cells.

4. Worst paths
==============

The worst paths in the function mode are listed below, with the time of
each path split into logic, buffers and wire.

========================== ============================================ ===== ===== ===== ======= ===== ======
Start                      End                                          Slack Gates Logic Buffers Wire  Length
========================== ============================================ ===== ===== ===== ======= ===== ======
u_refill.last_pool[0]      u_refill.credits[2]                          22.9  25    900.6 50.5    66.1  76
desc_qid[5] (input at 706) u_input.in_select[27]                        25.1  4     143.6 141.6   73.5  220
u_input.in_len[3]          u_queue_state.g_queue[50].count_register[11] 38.0  20    732.7 137.2   137.8 250
========================== ============================================ ===== ===== ===== ======= ===== ======

Times are in ps and lengths in um. The first path is logic alone, 25 gates
in the refill credit update. The other two come from the placement. The
queue state settled in the lower third of the band (y from 18 to 81 um),
drawn by the pause and register read pins below the inner column, while
the descriptor pins sit above it at y near 193 um. The input register of
the descriptor is pulled to the queue state, so its 220 um from the pin are
paid inside the 435 ps left to the slice on an input.

5. Congestion
=============

A trial global route of the placed slice (M2 to M6, not part of the flow)
ended with 158 gcell edges over their adjusted capacity, all with free
tracks, and 8.6% of the die above full. The route's own lines:

::

   M3              663707        266791           40.20%             0 /  1 / 69
   M5              703628        281116           39.95%             0 /  1 / 43
   Tightest area (51.3, 107.2) (53.6, 109.4) um: 110% of what detailed
   routing can fill; 8.6% of the die is above 100%.

The vertical overflow lies in the band between y 100 and 120 um, where the
placement leaves a gap between the upper cell group (write buffer, select,
retry) and the queue state below it, and every wire between them crosses.
The horizontal overflow sits in the gcells at the pin edges of the two
columns (x near 33 and 86 um), where each SRAM brings 521 M4 pins on 46.8 um.

6. Not checked
==============

Hold was not repaired, since the clock tree is not built. No detailed route,
DRC, IR drop or sign-off check was run. The layout picture of this run is
doc/images/rxs_slice_placed.png, drawn by ``make -f tools/flow.mk
image-slice``.
