==================================================================
Runs rxs512-top-route-9 to -15: the derivative on the repaired RTL
==================================================================

1. Run
======

The derivative's slice and top were laid out again from synthesis on the
repaired RTL of commit 989673d (rxs512-slice-route-5 and rxs512-top-route-9), with
the same scripts and settings as release 1.1. The slice routed with no
violation; its flow report reads setup +29.4 ps at SS and hold +0.9 ps at
FF. The top routed with no violation after the router's first start.

2. Sign-off timing of the first top
===================================

The sign-off command's slack check (``--only slack,electrical``) failed
five ends at SS::

  fail setup/func/SS: -0.022791 ns (at least 0), u_refill.epoch[4]$_DFFE_PP_/QN to
    u_axi.s_axi_rdata[4]$_DFFE_PP_/D; 5 of 16024 endpoints miss, by 0.05033 ns in all

======================================== ========= ==========================
End                                      Slack ps  Path
======================================== ========= ==========================
u_axi.s_axi_rdata[4]                     -22.8     EPOCH read, 800 um from the
                                                   refill band
u_fabric.fabric_out[5]                   -11.8     fabric middle hop
u_refill.slice_rsp_addr[42], [32], [45]  -8.1 to   refill response bits
                                         -0.1
======================================== ========= ==========================

The EPOCH path runs from the epoch register in the refill band down the
spine into the AXI slave's read multiplexer. The flow's timing read it at
-14.4 ps, and its repair after routing stopped 21.6 ps short of its target
because no round gained enough to be routed. The other four ends were
within the flow's target by its own timing (the fabric hop at +10.9 ps),
on chains of INVx1 to INVx3 with slews of 130 to 220 ps. The derivative's
long late nets keep no free neighbour tracks (release 1.1's setting, from
rxs512-top-route-1), and sign-off times them with their switching
neighbours, 20 to 60 ps slower than the flow.

3. Fixes
========

A copy of the epoch beside the AXI slave or in the register bridge broke
the routing of both products' tops (rxs512-top-route-10 and -11; record
top-route-16, section 3), so the path is closed on the routed top. Two steps were added to the derivative's
route stage, both after the flow's repair:

- The repair after routing takes rounds of any gain (rxs512-top-route-12).
  Its second round was kept: setup -21.6 ps to -12.8 ps in the flow's
  timing. Sign-off then passed the EPOCH path (+1.9 ps) and still failed
  the other four ends (fabric_out[5] -11.7 ps). A trial that also raised
  the slew margin of that repair to 50% changed nothing (-13).
- A drive strength ECO (flow/rxs_top/route_eco.tcl): on every path under
  30 ps of the flow's slack, inverters and buffers of drive 1 to 3 with an
  output slew over 100 ps get drive 4 of the same threshold voltage; hold
  buffers keep their size. The changed cells are legalized, and the nets
  of every changed or moved cell are routed again::

    route ECO: 187 cells to drive 4 on paths under 30 ps, slew over 100 ps
    route ECO: 193 cells moved or changed, 301 nets routed again

  A first version without the slew and hold-buffer conditions (-14)
  changed 480 cells and 677 nets. It lifted the fabric hops to +70.6 ps but grew hold
  buffers on the refill request path, which then read -60.1 ps in the
  flow's timing, so the conditions were added.

4. Result
=========

With both steps (rxs512-top-route-15) the flow's timing reads fab_clk +66.9 ps and axi_clk
+28.7 ps at SS, and sign-off's slack and electrical checks pass::

  PASS  electrical   13 of 13 items passed, 437 s
  PASS  slack        42 of 42 items passed, 437 s

The flow's own timing still reads -13.1 ps on the record queue's clock
gate enables, which sign-off's timing passes, as in release 1.1.

The router left one violation after its last round in every derivative
top on the repaired RTL (rxs512-top-route-9 to -15), on the droop alarm's
wide M7 wire; the ECO's routing kept it. Sign-off's routing check in
release-7 failed on it alone::

  fail rules/Rect_Only/M7: 3 in .../rxs512_top/routing/violations.txt: alarm_repeater2_out
    at 176.896 68.368 um, alarm_repeater2_out at 176.912 68.384 um, alarm_repeater2_out at 176.928 68.368 um

It was not repaired in this session, and signoff/pending lists it. Release
1.0's top takes neither step; its layout (top-route-16) passes sign-off's
timing as routed.

5. Target checks
================

make flat-timing and make targets (PRODUCT=rxs512) ran on
rxs512-slice-route-5 and rxs512-top-route-15 in the layouts' build. Flat
timing passed 608 of 610 targets (setup +8.0 ps at SS, hold +10.1 ps at
FF), and the target checks passed 692 of 703. The misses::

  TARGET flat.ss.func.slice6.reset.top 558.2 <=540 FAIL
  TARGET flat.ss.func.slice7.reset.top 558.6 <=540 FAIL
  TARGET slice.ss.func.sram_lead.most 117.0 <=70 FAIL
  (and the SRAM lead of each of the eight slice instances)

The slice's clk skew is 16.0 ps at SS, but the clock of SRAM 5 leads the
mean flop arrival by 117.0 ps: the clock tree step fed its buffer from
clknet_leaf_1_clk, 25.1 um away, and estimated the lead at 124.5 ps. The
reset hop into the far pair takes 558.6 ps of its 540 ps on the top's
side; sign-off's timing of the top passes the same paths against the
slice's timing view. Neither miss was repaired in this run.
