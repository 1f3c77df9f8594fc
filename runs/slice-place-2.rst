==========================================
Run slice-place-2: pause and register pins
==========================================

1. Cause
========

In slice-place-1 the queue state settled in the lower third of the band,
between 18 and 81 um from the bottom, while the descriptor pins that feed
it stand above the inner SRAM column near 193 um. It was drawn there by the
pause bits and register replies, which it drives and whose pins stood below
the column. The descriptor input register followed it, 220 um from its pin,
and every wire between the queue state and the write buffer and select
logic above crossed the band at mid-height, where the trial route found
most of its 158 overflowing edges.

2. Fix
======

pause_queue, reg_ack and reg_rdata moved to the stretch above the inner
column, beside the descriptor pins and the register requests. Below it only
the records, credit_return, replay_request, the reset and the test ports
remain. The stretch above now holds 483 pins over 45 um on M4 and M6, and
the one below 264. Nothing else changed, and the run was made again from
the pin placement on.

3. Results
==========

The two runs compare as follows. Timing is at SS with ideal clocks, the
SDC's derates and 35 ps of setup uncertainty.

=============================== =============== ===============
Figure                          slice-place-1   slice-place-2
=============================== =============== ===============
WNS, function mode (ps)         +22.9           +8.9
WNS, flow mode (ps)             +10.9           -8.0
TNS, function mode (ps)         0               0
Worst hold slack (ps)           +18.9           +16.6
Utilization placed (%)          51.9            52.1
Placed cells (no taps, SRAMs)   34,319          35,236
Trial route overflow (edges)    158             77
Die above full route (%)        8.6             4.2
Trial route wire (um)           651,164         590,284
Descriptor pin to register (um) 220             25
=============================== =============== ===============

The route's lines for this run:

::

   M3              663707        245486           36.99%             0 /  2 / 52
   M5              703628        250289           35.57%             0 /  1 / 13
   Tightest area (58.1, 88.9) (60.4, 91.2) um: 110% of what detailed
   routing can fill; 4.2% of the die is above 100%.

Congestion halved and the wire fell by 9%, but the worst slack fell by
14 ps. The flow mode's worst path is the scan enable tree, timed from an
input at 706 ps, which the function mode holds at 0.

4. Worst paths
==============

The worst paths in the function mode are listed below, with times in ps
and lengths in um.

========================== ================================ ===== ===== ===== ======= ===== ======
Start                      End                              Slack Gates Logic Buffers Wire  Length
========================== ================================ ===== ===== ===== ======= ===== ======
u_refill.last_pool[0]      u_refill.credits[2]              8.9   27    834.8 136.1   72.9  137
desc_replay (input at 706) u_input.in_len[11]               23.1  4     140.0 155.5   82.6  123
u_refill.last_pool[0]      u_queue_state.outstanding[20][2] 26.1  26    772.0 158.0   87.1  116
u_refill.response_queue[1] u_cache.entry_live[5]            33.4  18    628.6 216.5   170.2 251
========================== ================================ ===== ===== ===== ======= ===== ======

The refill unit binds. The credit update and the outstanding bits of the
queue state depend on last_pool through 26 to 27 gates, about 800 ps of
logic in a 1,176 ps cycle. With the queue state now nearer the refill logic
above, these paths run 60 um and pay 136 ps in buffers, where slice-place-1
paid 50 ps. The path must become shallower in the RTL, because the layout
can only win back the buffer time.

5. Not checked
==============

Hold was not repaired and no clock tree, route, DRC or IR drop was run. The
picture in doc/images/rxs_slice_placed.png shows this run.
