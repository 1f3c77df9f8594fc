=======================================================
Run top-route-16: both levels again on the repaired RTL
=======================================================

1. Run
======

The RTL repairs of the five port defects (run top-function-2) change both
levels: 70 flops more in each slice (the second copy of the sizes and the
leading fragment length through the select stages), and in the top the
epoch register in the refill band, its reset-start synchronizer and the
alarm catch flop. Both levels of release 1.0 were laid out again from
synthesis with ``make synth place-slice route-slice views-slice place-top
route-top`` on commit 989673d (slice-route-5 and top-route-16). The
layouts took 3 and 9 minutes.

2. Results
==========

The slice routed with no violation. Its flow report reads setup +5.3 ps at
SS and hold +3.9 ps at FF. The top routed with no violation after the
router's first start left 54,252, and the sign-off command's timing of the
routed top (``--only slack,electrical``) passed::

  PASS  electrical   13 of 13 items passed, 336 s
  PASS  slack        42 of 42 items passed, 337 s
  figures: period_ns=1.176 setup_slack_ns=0.005384 hold_slack_ns=0.010146

The flow's own report of the top read -25.1 ps at SS on the core reset
from u_core_reset.second_stage to the rst_n pins of u_slice4 and u_slice5,
which the sign-off timing passed. The two differ by their extraction, as
in earlier runs.

3. Trials with a copy of the epoch
==================================

The derivative's first top (rxs512-top-route-9) missed setup on the EPOCH
read path, 800 um of wire from the refill band into the AXI slave's read
multiplexer. A copy of the epoch at the foot of the spine would make that
wire a register-to-register path, and was laid out twice, in both
products, from the same slices:

=================================== =================================== ===========
RTL                                 Router, release 1.0 / derivative    Run
=================================== =================================== ===========
copy in the AXI slave (axi_clk)     stopped at 75,640 / 58,313          top-route-17
copy in the register bridge (clk)   stopped at 68,273 / 81,141          top-route-18
no copy                             0 / 0                               top-route-16
=================================== =================================== ===========

In every stopped run the router left most of its violations at the two
edges of the sensor (x 158 to 160 um and 178 to 180 um, y 520 to 545 um),
reported as more nets than tracks, with M7 shorts and V6 cut spacing
along the spine. The global routes were alike (10 to 17 overflowed gcell
edges in each), but the first start of the router left 445,000 to 504,000
violations against 283,000 without the copy, and the router stopped after
two starts above 58,000. A trial that held back half of M5 to M7 over the
sensor's keep-out in the global route (top-route-19) began with 428,207
overflowed tracks and was stopped at 46 overflowed edges after a few
minutes, since it was not converging.

The copy was taken out again. The derivative's EPOCH path is closed on its
routed top (rxs512-top-route-9). Why a copy of eight bits moves the
router's result at the sensor this far is not found. The sensitivity of
the top's routing at the sensor's edges stays an open weakness of the
flow.

4. Target checks
================

make flat-timing and make targets ran on slice-route-5 and top-route-16 in
the layouts' build. Flat timing passed 609 of 610 targets (setup +5.5 ps
at SS, hold +10.2 ps at FF), and the target checks passed 691 of 703. The
misses::

  TARGET flat.ss.func.slice5.reset.top 543.9 <=540 FAIL
  TARGET slice.ss.func.skew.clk 60.7 <=58.8 FAIL
  TARGET slice.ss.func.sram_lead.least 3.0 >=10 FAIL
  TARGET flat.ss.func.skew.clk 65.3 <=58.8 FAIL
  (and the SRAM lead of each of the eight slice instances)

The slice's flops arrive from 365.5 to 439.4 ps at SS (mean 378.8 ps). The
latest are the registers beside the large pool's SRAMs (u_cache's source
selects and write buffer, u_select's result registers), at up to 471 ps by
the late arrival. Their branch passes clknet_5_4_0_clk, a tree net driven
by a BUFx3 that the clock tree step also loaded with the BUFx12f clock
buffers of SRAMs 4 and 5 (log of 4_1_cts: "sram_clock_buffer_4 ... fed
from clknet_5_4_0_clk"). The two large inputs slow the whole subtree, and
SRAM 4's clock then leads the slice's mean by only 3.0 ps. Release 1.0's
slice (slice-route-4) had 16.5 ps of skew and leads of 15.0 to 58.3 ps.

The reset hop runs from u_core_reset at the foot of the spine to the rst_n
pins of the upper pairs through a chain of about 25 inverters; the top's
share into u_slice5 is 543.9 ps of the 540 ps that the slice's budget
leaves, and into u_slice4 538.3 ps. Sign-off's timing of the top passes
the same paths against the slice's timing view.

Neither miss was repaired in this run. Both need the slice's clock tree
step (drive of a tree net that feeds an SRAM clock buffer) or the top's
reset distribution changed, and the layouts and sign-off of both levels
run again.
