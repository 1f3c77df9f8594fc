=========================================================
Run top-route-11: record merge, pause band and port hold
=========================================================

1. Run
======

The top of top-route-10 was laid out again with three changes, on eight
threads, and its flat timing was read with both extractions. Its shares of
the slice hops were the data for the slices' port budgets (the plan,
section 5.6).

2. Causes and fixes
===================

The lowest pair's records took 875 ps of the cycle on the top's side, more
than the far pair's 818 ps. The record merge's last gate stood at mid-die,
so slice 0's record climbed from 75 um to 555 um and came down again::

  rebuffer12379 (129.1, 74.8) 1031.2
  remap56231    (203.1, 555.4) 1416.5   NAND3x2
  rebuffer58130 (213.1, 19.2) 1742.5

That gate now stands in the bottom strip with the record queue.

The pause band of slices 4 to 7 at 257 um gave the far pair 773 ps of its
cycle on the top's side, while the pause ports had 125 ps to spare. The
band moved to 0.33 of the die (339 um).

At FF the mean of all registers, which flat timing takes as the port
reference, runs 18 ps after the top's own, because the top's tree is
mostly wire and scales less than the slices'. The clk outputs are repaired
for 20 ps more hold after the tree (30 ps from top-route-12 on).

3. Results
==========

=============================== ============= =============
Figure, flat                    top-route-10  top-route-11
=============================== ============= =============
Record, top's share (ps)        875.4         836.5
Pause, top's share (ps)         773.3         672.1
Hold WNS at FF (ps)             -4.1          +4.0
Skew at SS / FF (ps)            25.7 / 30.3   41.8 / 33.5
=============================== ============= =============

These were read on the layout tool's parasitics. Read on OpenROAD's
extraction, as sign-off extracts, the top's clock arrivals at SS came
about 50 ps later and the worst shares changed by up to 90 ps (refill
response 840 and 748 ps). The budgets were set from the second reading.
