=================================================================
Run top-route-2: repair in the sign-off modes and the alarm chain
=================================================================

1. Run
======

The run repeated top-route-1 from placement with the fixes of section 3,
on the same netlist, slice views and four threads, and with the reset
bounds of the current SDC (four periods beyond each synchronizer). It took
about 22 minutes to the final reports.

2. Results
==========

The flow's own timing at both corners on the extracted SPEF is listed
below (ps). The shift mode's setup has more than 5.9 ns of slack
everywhere but at the alarm.

=================== ========== ========== ========== ==========
Group               WNS SS     TNS SS     WNS FF     Hold FF
=================== ========== ========== ========== ==========
clk                 -35.0      -592       +228.0     +11.8
axi_clk             +153.7     0          +650.3     +13.5
fab_clk             -25.1      -69        +184.1     +10.4
sns_clk (alarm)     -40.0      -40        +13.5      +21.3
Reset bounds        +113.2     0          +483.2     --
=================== ========== ========== ========== ==========

Hold at SS is +27.5 ps or more in both modes. The router left no DRC
marker, and the electrical report of the flow has no violator. The sign-off
subset on the final DEF gave the results below.

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
placement   pass    4 of 4
routing     pass    6 of 6, no marker, open or short
grid        pass    11 of 11
clocks      pass    25 of 25, port skew within 5% at every corner
electrical  fail    7 pins over the 320 ps slew limit at SS (worst 351 ps)
slack       fail    setup -84.3 ps at SS (596 ends), u_slice7/pause_queue[38]
                    to u_pause; alarm -82.9 ps at SS, -48.8 at TT, -28.5 at FF;
                    hold +10.0 ps
=========== ======= ==========================================================

The static drop of the top's own cells at TT is 1.40% on VDD, 1.90% on VSS,
0.29% on VDDA and 0.27% on VSSA.

3. Cause and fix
================

In top-route-1 sign-off's parasitics missed the trunk: its nets bore the
names of the buffers that drive them, and STA-1652 dropped 1,001 of their
nodes, so sign-off saw the slices' taps at 213 ps where the flow saw 631.
The trunk's nets now end in ``_out``, and sign-off's trees agree with the
flow's. The port skew check then passed.

The flow mode of the SDC bounds scan_en and test_mode by a period less the
clock's mean arrival, about 170 ps once the tree is built. With those ends
far out of reach, repair reduced its effort everywhere, and the epoch copy
across the die was left at -703.5 ps on a chain of BUFx2. After the tree
the flow now reads the shift mode, repairs its hold, which covers the scan
paths, and then reads the function mode for all later steps. The function
mode replaces the shift mode's clocks, port delays and case analysis. Repair
at the default price of area still drove up to 900 um of spine wire with
INVx1 and INVx2, at slews of 100 to 270 ps, while the core has ten times
its cells' area free, so area is now priced low. Repair also joined four
AXI data inputs straight to logic, so every port now keeps its buffer.

The alarm took 382 ps on ten small inverters. Four repeaters on M7 under
the sensor's alarm pin and a port buffer, fixed from placement on, now
carry it. BUFx24 in their place took 297 ps, against 269 ps for BUFx12f,
because each repeater's input loads the wire before it.

====================================== ============ ============
Figure                                 top-route-1  top-route-2
====================================== ============ ============
Setup WNS at SS, flow's wires (ps)     -413.5       -35.0
Setup ends missed at SS, flow's wires  1,247        58
Setup WNS at SS, sign-off (ps)         -525.5       -84.3
Setup ends missed at SS, sign-off      916          596
Alarm at SS, flow's wires (ps)         382.3        255.0
Port skew at SS, sign-off (ps)         79.0         within 58.8
====================================== ============ ============

4. Not checked
==============

The following stays open after this run.

* Sign-off reads about 50 ps more than the flow on the worst paths at SS
  (the alarm 298 ps against 255 ps), and the flow's repair stops at its own
  reading.
* The alarm misses its bound at every corner by sign-off's wires. Over the
  523 um from the sensor's pin to the bottom edge, M7 at its least width
  gives about 50 ps per 129 um stage even at FF, against 215 ps for the
  whole path once the SDC's 35 ps of uncertainty is taken off.
* Port paths lose about a tenth of their clock's latency to the derates,
  since the reference pin of a port delay shares no clock path credit with
  the register. On clk (about 1.0 ns at SS) that is 100 ps, and the fabric
  hops, with 450 ps outside and a third of the die inside, miss by it.
* The flow mode of the SDC remains unusable after the tree (section 3). The
  scan ports of slices 6 and 7 also miss their 30% budget in that mode.
* The drop with the slices' power, the DRC deck, LVS and the whole sign-off
  run have not been run.
