=======================================================
Run top-route-1: clock trees, routing and GDS of the top
=======================================================

1. Run
======

The run took rxs_top from its netlist to a routed DEF and a merged GDS on
the routed slice abstract and the slice's slow, typical and fast views. The
netlist was synthesized again from the current RTL into
``build/flow/rxs_top/synth``, because the resets added to the AXI response
codes and the refill request fields came after the last synthesis in
``build/synth/rxs_top``. The run was started with
``make -f tools/flow_top.mk route-top TOP_NETLIST=...`` on four threads.
It took about 20 minutes: 1 for placement, 1 for the tree, 1 for the global
route, 5 for the detailed route and the rest for the repair on extracted
wires, the merge and the reports.

2. Clock trees
==============

clk reaches the slices through a two-level H up the spine, placed by hand,
and the top's own registers through trees that the tree builder grows below
roots in the strips. The other clocks have trunks of their own. The trees
are listed below with their arrivals at SS on the global route's wires.

========== ============================================================ ==========
Tree       Structure                                                    Arrival
========== ============================================================ ==========
clk trunk  port, 5 buffers to the H's middle, 2 to each half, 2 to a    631 ps
           tap between the clk pins of each slice pair
clk, slices the slice's own tree, 367 to 369 ps by its slow view        1,000 ps
clk, strips bottom root fed below the middle, top root from the middle, 975 to
           16 plus 1 clock gate branches, each padded to the latest     1,024 ps
axi_clk    port, up the spine to the bottom root's branch height and    999 ps
           down to the AXI slave, padded to the bottom strip
fab_clk    port, a root at each fabric stage, the lower stage padded    640 ps
           to the upper
sns_clk    the tree builder's own, sensor and 14 capture flops          --
========== ============================================================ ==========

The slices' registers take the tap's arrival plus the insertion of the view,
about 1,000 ps at SS. The top's registers are padded up to that, so that
paths into and out of the slices keep the budgets of the slice's port
constraints. axi_clk copies the way that clk takes to the bottom strip,
buffer for buffer, so that wire and cells scale alike at each corner.

3. Global route and the spine
=============================

The first global route confirms the spine of 90 um at the sensor's height.
The nets whose routes cross the line through the sensor's middle within the
spine are counted below against the tracks beside the keep-out.

====== ====== ====== ======
Layer  Nets   Tracks Use
====== ====== ====== ======
M3     751    1,667  45%
M5     529    1,250  42%
M7     655    1,406  47%
====== ====== ====== ======

M7 carries the fabric bus past the sensor at under half of its tracks. At
the end of the global route 23 gcell edges exceeded the adjusted capacity by
26 tracks, all with free tracks left. Of the 29 overflowed gcells, 26 lie
in the band from 50 to 100 um, where the pause bus comes down the spine and
turns under the left column, and one at the sensor's south edge. The
detailed route closed all of them.

4. Results
==========

The flow's own timing reads the extracted SPEF once for each corner. The
function mode, which sign-off judges, gave the slack below (ps).

=================== ========== ========== ========== ==========
Group               WNS SS     TNS SS     WNS FF     Hold FF
=================== ========== ========== ========== ==========
clk                 -413.5     -10,669    +203.6     +11.7
axi_clk             +349.2     0          +769.9     +10.0
fab_clk             -97.9      -15,099    +176.9     +10.5
sns_clk (alarm)     -167.3     -167       -10.9      +23.6
Reset bounds        -482.6     -203,906   +67.4      --
=================== ========== ========== ========== ==========

The router left no DRC marker. The sign-off subset (``--only
slack,electrical,clocks,placement,routing,grid``) on the final DEF gave the
results below.

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
placement   pass    4 of 4
routing     pass    6 of 6, no marker, open or short
grid        pass    11 of 11
electrical  fail    s_axi_wdata[2], [8], [12] and [16] meet logic with no
                    buffer between
slack       fail    setup -525.5 ps at SS (916 ends), hold +10.6 ps
clocks      fail    port skew 79.0 ps at SS, limit 58.8 ps
=========== ======= ==========================================================

The static drop of the top's own cells at TT, fed at the bumps, is 1.44%
on VDD, 1.90% on VSS, 0.29% on VDDA and 0.27% on VSSA.

5. Cause and fix
================

The first trees had slews of up to 244 ps at the record queue's registers,
whose leaf buffers stood up to 100 um away. Legalization treats every
region as a fence that keeps out cells of no group, and the strips were
covered by the register regions, so the clock buffers and all free logic
were pushed out of them. The regions now steer global placement only and are
dropped after it. The legalizer's displacement fell from 91,968 to 18,619 um
and the leaf slews to 35 ps.

The trunk was balanced on the placement's estimate at first, which put the
slices' taps at 386 ps. The global route put them at 502 ps, and the
registers came 88 ps after the slices and axi_clk 160 ps before clk. The
arrivals are now read on a global route of the placed tree. Fed from the
middle of the H, the bottom strip's registers came 64 ps after the slices
before any padding, so it is fed from the last buffer below the middle. A
double-width rule on the trunk was drawn at the least width by the router,
since the kit's cuts cannot follow it, so the rule keeps only the double
spacing.

Scan flops stitched by place alone hopped between gated branches on most
shift paths, and hold repair added 13,600 buffers. The chains now keep the
flops of one clock gate together, which cut the hold buffers to 3,500 on
the same tree. The slower trunk of the final tree (section 2) raised them
to 8,700 in this run, since the derates act on a longer latency. The
first global route's repair added 25,852 buffers against switching
neighbours over the slices, which no limit asks for, and these cures are
off. A capacity adjustment of the corner where the pause bus turns cut the
capacity at the box's edge and raised the overflow to 458 tracks, so the
upper layers M5 to M7, which carry no cell pins, keep a reserve of 15% in
place of 25%.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
Legalizer displacement (um)      91,968       18,619
Largest clock slew at a flop     244 ps       35 ps
Hold buffers, same tree          13,600       3,500
Buffers of the first repair      25,852       12
Global route overflow (tracks)   34           26
================================ ============ ============

6. Not checked
==============

The following stays open after this run.

* The flow mode of the SDC gives scan_en, test_mode and the four resets an
  input delay at the clock's mean arrival and bounds them by a period with
  ``-ignore_clock_latency``. The mean arrival counts against the bound, so
  once the tree is built scan_en has about 170 ps to reach every scan
  flop. The repair then took the clock as out of reach and did little
  elsewhere.
* In the function mode rst_n still reaches the core's registers through
  the reset bypass of ``u_core_reset``, which synthesis built with a
  consensus term that holds rst_n under test_mode = 0 (-482.6 ps).
* The alarm is limited by the wire. Repair left it at 382 ps after routing.
* The drop analysis leaves the slices out, because a power given to a slice
  was drawn from an M1 node at its centre, through the rails of the spine's
  rows beside it (-26 V there).
* Sign-off's parasitics did not annotate the trunk's nets, which bore the
  names of their drivers (STA-1652, 1,001 times). Its clock arrivals and
  the slack above differ from the flow's for it.
* The drop with the slices' power, the DRC deck, LVS and the whole sign-off
  run have not been run.
