====================================================
Run top-route-5: spine registers between their ends
====================================================

1. Run
======

The top was laid out again from the floorplan, on the netlist synthesized
from the frozen RTL and the views of the signed-off slice, on four threads.
Two variants were judged at the global route, with and without SLVT cells
in the repairs, and the clock roots and gate padding were corrected twice
before the detailed route. Each pass from the floorplan to the global route
took about 10 minutes, and the detailed route and final reports another 12.
The sign-off subset (placement, parasitics, corners, grid, electrical,
slack, clocks, routing and the constraint checks) ran on eight cores.

2. Cause and fix
================

Every setup miss of top-signoff-1 was a wire that crossed the die within
one cycle from a register in a strip: the refill response from the top
strip to pair 0 (-92.1 ps), the slices' read data merged into
``u_bridge.answer_data`` (-91.2 ps), the core epoch copy from the bottom
strip to the top strip (-81.2 ps), and, in the flow's reading, the
descriptor broadcast to pair 3 and the pause bits of pair 3. The merged
read data of ``u_slice0`` ran up to the OR tree in mid-spine and back down
again, a chain of 15 inverters. The register sets whose sources or loads
spread along the spine now stand in bands across the spine between them
(the plan, section 5.5), which changes no pipeline stage.

The fabric's input hop missed by 60 ps with the first stage at a third of
the die. The reset synchronizer of fab_clk hung on the port's own net, 360
ps before the stages, and the hold buffers on its reset fanout then broke
setup at the second stage (-39.4 ps in the flow). The stages now divide the
die by the time of each hop, and the synchronizer hangs on the first
stage's root.

The first run of the new bands fed all of them from one clock root at
mid-spine. Its tree spread over 550 um and reached the registers at 1,198.8
ps against a target of 1,011.4 ps, so every strip was padded up to it. Each
band now has a root of its own, fed from the nearest node of the trunk. The
clock gate of the refill response then missed its enable by 145 ps. The
gated branch had been padded behind the gate, which saw the edge 335 ps
before its registers did. Gated branches are now padded ahead of the gate.

The alarm has no clock, so its bound no longer carries the clock
uncertainty. Its wire was tried on the routed layout of top-route-4 by
rerouting the alarm nets alone with each rule. The table gives the flow's
arrival at SS. The router's estimate of sign-off added about 100 ps to every
try, against the 63 ps that sign-off itself added on top-route-4.

========================================= ========= ========== ===========
M7 rule                                   Repeaters SS (ps)    Violations
========================================= ========= ========== ===========
minimum width (top-route-4)               4         260.0      0
spacing doubled                           4         206.8      0
width 0.16 um, spacing 0.072 um           4         191.8      0
width 0.16 um, spacing 0.16 um            4         187.6      0
width 0.288 um, spacing 0.072 um          4         202.5      0
width 0.16 um, spacing 0.072 um           5         199.3      0
width 0.16 um, spacing 0.16 um            3         168.9      0
width 0.16 um, spacing 0.16 um            2         168.8      0
========================================= ========= ========== ===========

Three repeaters on a 0.16 um wire at 0.16 um spacing were taken. Two gave
the same arrival, and their estimate of sign-off was 7 ps worse.

Repair with and without SLVT cells was compared at the global route, on the
same placement.

=========================== ================ ================
Figure at the global route  RVT, LVT, SLVT   RVT, LVT
=========================== ================ ================
Setup WNS at SS (ps)        -11.4            -57.5
Setup TNS at SS (ps)        -21.5            -1,621.6
SLVT cells                  18,431 (30.9%)   3,816 (6.4%)
=========================== ================ ================

The SLVT share stays under the specification's 32% with SLVT in the
repairs, so they were kept.

3. Results
==========

The flow's timing after routing met every group, and the sign-off subset
gave the figures below.

================================ ============ ============
Figure                           top-route-4  top-route-5
================================ ============ ============
Setup WNS at SS, flow (ps)       -40.9        +40.2
Setup WNS at SS, sign-off (ps)   -92.1        +27.3
Setup ends missed, sign-off      447          0
Hold WNS, sign-off (ps)          +8.3         +4.7
Alarm at SS, sign-off (ps)       323.1        217.1
Slew pins over 320 ps, sign-off  6            0
Ports without a buffer           0            5
================================ ============ ============

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
placement   pass    4 of 4
parasitics  pass    3 of 3
corners     pass    11 of 11
grid        pass    11 of 11
clocks      pass    25 of 25
constrained pass    19 of 19
exceptions  pass    3 of 3
sdc         pass    23 of 23
routing     pass    6 of 6
slack       fail    every item but the pending row, which nothing fails
                    under any more
electrical  fail    ``refill_rsp_tag[1]``, ``[2]``, ``[4]``, ``[6]`` and
                    ``[7]`` meet logic with no buffer between
=========== ======= ==========================================================

The repair after routing rebuilt the epoch compare and wired five
refill_rsp_tag inputs straight to its gates. Port nets are now kept from
every repair once the placement has buffered them.

Flat timing (make flat-timing) passed 211 targets and failed 21. Setup
missed by 14.9 ps at SS on the refill request outputs, hold by 58.2 ps at
SS and 11.9 ps at FF on the refill response inputs, and the top's share of
the slice hops exceeded its 706 ps on 11 of 16. Flat, the port budgets
count from the mean arrival of all registers, which the slices' 40,000
registers set. The top's registers had been balanced to the slice view's
max_clock_tree_path (402 ps at SS), while the view's min_clock_tree_path is
245 ps, and a slice register near the mean was clocked 211 ps before the
refill response registers. The balance now aims at the middle of the two
arcs (top-route-6).

4. Not checked
==============

The DRC deck, LVS, IR drop and the function checks were not run on this
layout. The records of the alarm's wire trials come from rerouting one net
through a finished layout, where 8 to 26 um of each segment stayed at the
minimum width.
