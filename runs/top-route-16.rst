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
