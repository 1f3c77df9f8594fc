===================================
Khatanga-RXS specification and plan
===================================

1. Design
=========

Khatanga-RXS is the receive buffer steering engine of the DPU. It takes one
descriptor per clock from the classifier for 384 receive queues, gives each
packet one to three host buffers from the queue's small, medium and large
pools, and sends one 256-bit fragment record per packet to the DMA write
engine. Host addresses are cached on chip and fetched in groups of four
from the DMA read engine. The block is built in ASAP7 for 850 MHz at the
slow corner (SS, 0.63 V, 100 C). The ports, registers and behaviour are
specified in the Khatanga-RXS interface and register manual. This document
gives the structure, the pipeline, the floorplan, the clocking and the
budgets, and derives their main figures.

2. Levels
=========

The block has two levels. The slice is hardened once and placed eight
times, and the top holds the slices, the spine logic and the supply sensor.

========== ========= ============== ================ ==========================
Level      Module    Instances      Planned cells    Macros
========== ========= ============== ================ ==========================
Partition  rxs_slice u_slice0 to 7  27,000 each      six fakeram7_64x256 each
Top        rxs_top   one            14,000 own       eight slices, supply_sensor
Flat       both                     230,000          48 SRAMs, one sensor
========== ========= ============== ================ ==========================

Slice ``s`` serves the queues whose number has ``s`` in its three low bits.
The number of queues per slice is QUEUES_PER_SLICE in the package rxs_pkg.
The specification plans 64 and accepts 48 to 64. The first synthesis gave
30,102 cells a slice at 64 queues and 28,055 at 48, about 128 cells a
queue, so 48 comes nearest the planned 27,000 and is used. The block
therefore serves 384 queues.

3. Units
========

The units of the slice are listed in data-flow order.

=================== ===========================================================
Unit                Function
=================== ===========================================================
input register      takes the broadcast descriptor that carries its number
queue state         per local queue and pool a 3-bit head, a 4-bit count, and
                    the outstanding and short bits, with enable and policy
buffer choice       pool choice with fallback, large buffers plus a tail
address cache       six SRAMs, a six-entry write buffer with read bypass
refill control      picks one queue and pool a cycle for a refill request
retry buffer        eight parked packets, per-queue and slice-wide pause
record build        the 256-bit record into the output register
registers           queue enable and policy, eight event counters
=================== ===========================================================

SRAM ``2p+h`` holds pool ``p``, ring slots ``4h`` to ``4h+3``, with one word
per local queue. A refill of four addresses is one word write. Only refills
move the tail of a ring, by four at a time, so the free half is always whole
when the count is four or less. Three consecutive slots of one pool lie in
at most two words of two SRAMs, so every packet reads at most one word of
each SRAM and is handled in one cycle.

The top contains the descriptor input stage and dispatcher with record
credits and replay slots, the record merge and 16-entry record queue, the
refill request arbiter and response broadcast, the pause register, the
AXI4-Lite slave with its register bridge, the sensor interface, the fabric
pipe and the reset synchronizers.

4. Pipeline and latency
=======================

Every slice has the same latency, because the far slice pair gets no extra
stage and the spine is crossed in one cycle each way. The pipeline is listed
below, counted from the rising edge at which the descriptor is accepted.

===== ================== =====================================================
Edge  Where              Register loaded
===== ================== =====================================================
0     top, spine band    descriptor input register, credit taken
1     spine to slice     slice input register
2     slice              queue state written, SRAM address and enables
3     slice              SRAM word or bypass data, slot select
4     slice              record into the slice output register
5     spine              OR merge into the record queue
6     top, bottom strip  rec_data and rec_valid
===== ================== =====================================================

The latency from acceptance to presentation is therefore six cycles. The
specification allows 11, so five cycles stay in reserve.

5. Derived figures
==================

5.1 Pause loop
--------------

A slice decides to park in the cycle after edge 1. The descriptors that can
still reach it are the one in the slice input register, the one in the top
input register, and those presented while the pause bit travels through the
slice's pause output register, the top's pause register and the classifier's
register, one each. With the classifier's reaction in the cycle after it
registers the bit, that makes five, and six when a descriptor is accepted
in the reaction cycle. The pause loop is six, and a slice pauses its low
park-policy queues while it has six or fewer free retry entries.

5.2 Write buffer depth
----------------------

refill_rsp_ready is a register of the top, set from the slices' registered
full flags. A slice registers its flag from the level that its write
buffer has after the current cycle's write, so that response is already
counted. After it, three more responses can still reach its write buffer: the one in the top's
response register, the one in the slice's input register, and the one
accepted while the top's ready register updates. The flag is therefore
raised at three or fewer free entries. With six entries, three responses
can wait for their SRAMs before the port is stopped.

5.3 Record credits
------------------

From the credit check at edge 0 to the record queue write at edge 5 a
packet is in flight for five cycles, and desc_ready is a register, so it is
computed one cycle ahead. The 16-entry record queue therefore holds the
five in flight, one for the registered ready, and ten records of
backpressure. With rec_ready high the queue holds at most one record, so
credits never limit the rate of one packet per cycle.

5.4 Replay bound
----------------

A parked packet becomes ready when a response for its queue is accepted.
The slice sends its replay request the cycle after, the top registers it,
grants at most one slot per cycle in round robin, and the slot reaches the
slice input register one cycle later. With eight slices asking, a slot
comes within eight grants. The bound of 20 cycles covers these and the
queue's own response handling.

5.5 Spine timing
----------------

The far slice pair's pins lie about 950 um above the bottom strip, and the
lowest pair's refill pins about 750 um below the top strip. Repaired wire
took 0.9 to 1.1 ps/um at the slow corner, so a register in a strip cannot
reach across the die within one cycle. Each hop is shared between the top
and the slice by the slice's port budgets (section 5.6).

The top's registers whose sources or loads spread along the spine stand in
the spine between them, which moves no register across a pipeline edge. The
sets and their heights are listed below, with the longest wire on each side
(die height 1,028 um). The refill response set also holds refill_rsp_ready
and the epoch register. The sensor sits from 522.8 to 542.8 um,
and the register bus band stays under its halo.

=================== ====== ============================= ====================
Register set        Height Longest wire to its sources   Longest to its loads
=================== ====== ============================= ====================
refill response     802 um 225 um (refill ports)         540 um (pair 0)
slice register bus  512 um 470 um (register bridge)      470 um (pair 3)
descriptor          411 um 410 um (descriptor ports)     560 um (pair 3)
pause, slices 4-7   339 um 635 um (pair 3)               340 um (pause ports)
fabric stage 1      272 um 272 um (fabric_in)            494 um (stage 2)
fabric stage 2      766 um 494 um (stage 1)              262 um (fabric_out)
=================== ====== ============================= ====================

The pause band stood at 257 um until the top took 773 ps of the far pair's
cycle there while the pause ports had 125 ps to spare (top-route-10). At
339 um both sides keep room. The last gate of the record merge, which
drives every entry of the record queue, stands in the bottom strip with
the queue. Left free, it stood at mid-die among its eight sources, and a
record of the lowest pair climbed 480 um and came down again.

The fabric stages divide the die in proportion to the time of each hop:
495 ps from fabric_in, 900 ps between the stages and 475 ps to fabric_out,
after the 450 ps port delays, the uncertainty and the registers.

5.6 Slice port budgets
----------------------

The 1,141 ps that the setup uncertainty leaves of each cycle are shared
between the top and the slice at every slice pin. The budget of a pin group
is the top's share, counted from the slice's mean clock arrival: an input
arrives that late, and an output is needed that long before the capturing
edge. The slice keeps the rest. Inputs may change 20 ps before the slice's
mean arrival, because at FF the top's registers run up to 20 ps ahead of
the slices' (the earliest input seen at a slice pin came 9 ps ahead).

The top's share of a group is measured flat at SS, with 5% OCV and the
uncertainty, on the worst of the eight slice instances: from the slice's
mean arrival to the data at the slice's first cell for an input, and from
the slice's last cell to the top's capturing register for an output. Each
budget is the top's share in top-route-11 plus 30 ps, rounded up to 5 ps
(the descriptor group's 755.4 ps was kept at 755 ps), because the top's
shares of a group moved by up to 20 ps from one route to the next. The slice closes its side with a setup margin of 15 ps, and the
top closes its side against a slice view whose pins are timed to the
budgets less 20 ps, so that its shares stay inside them whatever the slice
leaves free. The core reset's pins are timed to their budget less 60 ps,
because its hop to the far pair is one chain of inverters up the spine,
which flat timing read 39 ps slower than the top's layout did
(top-route-26). Flat timing checks both shares of every group on every
instance. The budgets are listed below.

=================== ====== ============================================ =========== ====== ==========
Group               Dir    Pins                                         Top share   Budget Slice keeps
                                                                        (ps)        (ps)   (ps)
=================== ====== ============================================ =========== ====== ==========
descriptor          in     desc_valid, desc_replay, desc_qid, desc_len, 725.4       755    386
                           desc_tag
refill_response     in     refill_rsp_valid, _qid, _pool, _addr         747.6       780    361
refill_grant        in     refill_req_grant                             650.6       685    456
register_bus        in     reg_valid, reg_write, reg_slice, reg_index,  672.6       705    436
                           reg_wdata
settings            in     slice_id, cfg_*                              755.6       790    351
reset               in     rst_n                                        509.4       540    601
record              out    rec_valid, rec_data                          851.5       885    256
credit              out    credit_return                                673.5       705    436
replay              out    replay_request                               695.5       730    411
pause               out    pause_queue                                  650.7       685    456
refill_request      out    refill_req_valid, _queue, _pool              692.5       725    416
refill_full         out    refill_rsp_full                              567.7       600    541
register_answer     out    reg_ack, reg_rdata                           728.3       760    381
=================== ====== ============================================ =========== ====== ==========

The record group is the tightest: its top share is the far pair's record
run down the spine to the record queue, and the slice must deliver its
record within 256 ps of its mean arrival, which its output register beside
the pins gives with 55 ps to spare alone. The scan ports are timed in shift
mode, at 60% of its period. In function mode scan_in and scan_out carry no
paths and scan_en and test_mode are held constant.

6. Clocks and resets
====================

The clocks are listed below. Clock names in the constraints equal the port
names in both modes.

========== ============ ========== ====================================== =========
Clock      Function     Shift      Relation                               Setup/hold
                                                                          uncertainty
========== ============ ========== ====================================== =========
clk        1.176 ns     10 ns      main clock                             35/8 ps
axi_clk    2.352 ns     10 ns      clk divided by two, edges aligned      35/8 ps
fab_clk    1.000 ns     10 ns      asynchronous                           30/8 ps
sns_clk    40 ns        10 ns      asynchronous                           35/8 ps
========== ============ ========== ====================================== =========

Each reset is released through a two-stage synchronizer of its own clock.
Logic behind the synchronizers uses synchronous reset, because no ASAP7
scan flop has an asynchronous reset. The slices take the synchronized core
reset on their rst_n pin, and have clk as their only clock. Crossings
between clk and axi_clk are synchronous and timed as such. The sensor code
crosses from sns_clk to axi_clk by a toggle and held data. The droop alarm
and every reset state that another domain reads pass through two-stage
synchronizers.

The clk tree of the top is a trunk up the spine with a tap between the
two slices of each pair. The top's own registers hang from roots of their
own, one for each strip and one for each register band of the spine, fed
from the nearest node of the trunk. Each root is padded until its
registers see the edge at a tap's arrival plus the slice's mean flop
insertion, which the slice writes beside its slow view, corrected for the
slew at its clk pin by the view's max_clock_tree_path arc. The arcs' own
midpoint had stood in, but their ends are an SRAM tap and the latest leaf,
and it put the top's registers 35 ps before the slices' (top-route-10).
Where a strip cannot be clocked that early, all four slice taps are padded
together instead. Gated branches are padded ahead of their clock gate, so that the
gate's enable keeps the edge of its registers. At FF the top's tree, mostly
wire, runs up to 20 ps ahead of the slices', so the top's clk outputs are
repaired for 30 ps more hold, and the slices accept inputs 20 ps ahead of
their mean arrival (section 5.6).

Each SRAM of a slice is clocked about 40 ps ahead of the slice's mean flop
arrival at SS, which gives back hold at its inputs (50 ps in its Liberty)
and time on its read path (the SRAM's view is typical only, so its 50 ps is
an estimate). It has a clock buffer of its own beside a leaf driver of the
slice's tree, fed from the leaf net, the leaf driver's input or one of the
two nets ahead of it. The input of that buffer loads its feed net and
slows every other register below it, so each feed of the four nearest
leaf drivers is tried with a BUFx12f, a BUFx6f and a BUFx4f on placement
parasitics. The choice kept gives a lead within 25 to 55 ps with the
least spread of the flop arrivals around their mean, and flat timing checks
the lead within 40 +/- 30 ps at SS. Clock skew is counted over the flops
alone, against 5% of the period. Hung on a tree net directly, an SRAM's
clock pin had slowed the sibling leaves of a BUFx3 by up to 95 ps (skew
92.5 ps in slice-signoff-2), and two clock buffers on one BUFx3 net still
held the registers below it 60 ps late (slice-route-5). axi_clk follows
the same way as clk to the bottom strip and is balanced there. fab_clk has a root at each fabric stage, and its reset
synchronizer hangs on the first stage's root.

The modes are func and shift. Full scan covers every flop except the
first stage of each synchronizer and both stages of the reset
synchronizers, with one chain per slice and one per clock domain of the
top. Clock gates are ASAP7 ICG cells behind rxs_clock_gate, with their
test enable on scan_en.

Chain k of chains 0 to 7 runs from the top's scan_in[k] through the chain
of slice k to scan_out[k]. Chains 8 to 11 are stitched by the layout flow
in the top. The table below gives the lengths of the routed netlists as
the chain tracer writes them into its report. They change with each
layout, and the shift simulation takes them from the report.

====== ======================= ======== ============
Chain  Runs through            Clock    Length
====== ======================= ======== ============
0 to 7 slice k                 clk      5,217 each
8      top                     clk      5,645
9      top                     axi_clk  149
10     top                     fab_clk  1,152
11     top                     sns_clk  12
====== ======================= ======== ============

7. Floorplan
============

The die is a vertical spine with four slices on each side. The left column
is placed R0 and the right column MY, so the pin edge of every slice faces
the spine. Slice pairs are numbered 0 (bottom) to 3 (top). The sensor is
placed at mid-spine between pairs 1 and 2. A bottom strip under the slices
holds the record queue, the register bridge, the pause bits of slices 0 to
3 and the AXI slave, and a top strip holds the refill request ports. The
other spine registers stand in bands between their ends (section 5.5).
Port delays count from the mean clock arrival at the registers of their
clock. The droop alarm runs straight down the spine from the sensor's pin
to droop_alarm, on a 0.16 um M7 wire at 0.16 um spacing through three
repeaters and a port buffer. The alarm's synchronizer and catch flop take
it from a buffer of their own beside the last repeater, so that the wide
wire has no branch, since a branch to them in the bottom strip bent the
wide M7 wire, which the rules forbid (rxs512-top-route-15). The core reset
reaches each slice pin from the net of its repair tree that gives the
earliest arrival there, chosen after placement. Left to the tree as
built, u_slice5's reset ran up to the refill band and down again
(top-route-16).

The pins are placed by interface. A port whose first or last cell stands
more than 80 um from its pin after placement gets a buffer at the pin, so
that no port net runs up the spine (618 ports in top-route-15). In release
1.0 the cells at the input ports keep four free sites on each side, so that
those under the fabric_in pins spread over four VDD rails, and a slice
output whose net reaches more than 20 um from its pin gets a buffer at the
pin, so that the slice's driver sees about the 5 fF load that the slice is
closed with (top-route-28). The bottom
edge carries descriptors, records, pause, AXI4-Lite, clocks, resets, test,
the droop alarm and fabric_in. The top edge carries the refill ports and fabric_out. Slices
route up to M6, the top up to M7, and M8 and M9 carry power.

The outline and the spine are derived in the run records of the first
placement, from the cell area of the first synthesis.

8. Power
========

The slice grid has M1 rails and M5 and M6 straps, with M5 straps over the
SRAMs down to their M4 pins, and supply pins on M6. The top adds M7, M8 and
M9 straps and is fed from bumps on M9. Its M5 straps alternate VDD and VSS
every 5.4 um, and the VSS strap next to the spine's left rows falls in the
5 um row halo beside the slices, so one more VSS strap stands over the
first sites of those rows (VSS drop 2.20% without it, top-route-14). VDDA and VSSA have their own two
bumps above the sensor and their own straps, with a hole in the VDD and VSS
straps there. The 3% static IR-drop limit is shared as 1.0% in the slice
and 2.0% in the top. In the power and IR checks each SRAM counts 4 mW above
its Liberty power and the sensor 1.5 mW on VDDA.

The M5 and M7 straps are placed from the spine's left edge with the phase
that release 1.0's die gave them, so the slice pins on both spine edges and
the sensor meet the same straps in both products (section 9.3).

9. The 512-queue derivative
===========================

9.1 Product
-----------

The derivative rxs512 sets QUEUES_PER_SLICE to 64, the value that the
specification plans, so the block serves all 512 receive queues. It is
built from the same RTL, with one define (RXS_QUEUES_PER_SLICE = 64) in its
design files, and from the same scripts. Every word of the six SRAMs of a
slice is in use (64 queues, three pools, two halves of four addresses), the
local index qid[8:3] takes all 64 values, so no descriptor is out of range,
and pause_queue is 512 bits. Module and cell names stay rxs_slice and
rxs_top, and the sign-off names are rxs512_slice and rxs512_top. Release
1.0 stays as it is, and a chip holds one of the two products.

9.2 Slice outline
-----------------

The first synthesis of the derivative gave 29,943 cells a slice (5,781
registers) and 16,168 cells of the top's own (7,097 registers), against
26,843 and 15,577 at 48 queues. The outline follows from it by release
1.0's rule: the cells at the size of their scan twins, 4,625 um2, grown by
15% for the tree and repair, and the six SRAMs, 9,337 um2, at 53%
utilization give 27,652 um2. As a 2:1 rectangle standing upright this is
117.6 x 235.2 um, which rounded up to the 0.432 um width step and the
0.54 um height step gives the core below. The pins stay on the long edge
that faces the spine.

=================== ==================== ====================
Item                release 1.0          rxs512
=================== ==================== ====================
Slice core (um)     116.208 x 232.740    117.936 x 235.980
Slice die (um)      117.936 x 234.900    119.664 x 238.140
Planned utilization 52.3%                52.7%
Top die (um)        337.986 x 1,027.620  341.442 x 1,040.580
Top die area (um2)  347,321              355,298
=================== ==================== ====================

9.3 Top floorplan
-----------------

The top's die follows from the slice's abstract with section 7's spine
(90 um), channels (6 um between slices and to the side edges), strips (54
um at the bottom, 16 um at the top) and the sensor at mid-spine with its
5 um halo. The places of the derivative's first layouts are listed below.

======================= ========================================
Item                    Place (um)
======================= ========================================
Left column (R0)        x 6.048, slices 0, 2, 4, 6
Right column (MY)       x 215.712, slices 1, 3, 5, 7
Slice rows              y 53.952, 298.176, 542.208, 786.432
Spine                   x 125.712 to 215.712
Sensor                  x 160.704, y 529.296 to 549.296
Refill response band    y 812.4 to 816.5
Register bus band       y 516.2 to 520.3
Descriptor band         y 409.1 to 413.1
Far pause band          y 337.2 to 341.0
Fabric stages           y 273.0 to 278.4 and 772.5 to 777.9
======================= ========================================

The bands that serve an edge interface keep their distance from that edge:
the refill response band 226.08 um below the top edge, the descriptor band
411.05 um and the far pause band 339.11 um above the bottom edge, the places
that 0.78, 0.40 and 0.33 of release 1.0's die height gave them. The taller
die then lengthens only their hops to the slices. The register bus band
stays under the sensor's halo, and the fabric stages keep their share of
the die height (section 5.5).

The vertical straps follow the spine (section 8). Counted from the core
edge, the 1.728 um wider slice had moved the right column's pins to within
0.2 um of an M7 strap and an M6 strap end, where the router left 150
violations (rxs512-top-route-2).

At the sensor the spine carries the same buses as in release 1.0, with the
pause bits of pairs 2 and 3 now 256. The first global route that routed
clean (rxs512-top-route-3) is compared below with release 1.0's final one
(top-route-15, as rebuilt in release-3). All 512 pause bits turn into the
bottom-left strip without overflow.

=============================== ============== ==============
Cut                             release 1.0    rxs512
=============================== ============== ==============
Sensor cut, nets on M3          1,012 (61%)    1,023 (61%)
Sensor cut, nets on M5          738 (59%)      723 (58%)
Sensor cut, nets on M7          698 (50%)      691 (49%)
Overflowed gcells, sensor cut   1              4
Overflowed gcells, pause turn   0              0
Overflowed gcells, whole top    15             8
=============================== ============== ==============

9.4 Slice port budgets
----------------------

The budgets were derived again by section 5.6's method on the derivative's
first routed layouts (rxs512-slice-route-1 and rxs512-top-route-3), timed
flat at SS with OpenROAD's extraction (make PRODUCT=rxs512 flat-timing).
The top's share of each group is the worst of the eight instances. The
record group, whose slice side kept 5.3 ps in release 1.0, keeps its
budget, and the top absorbs the far pair's longer hop. Every other group's
budget is its top share plus 30 ps, rounded up to 5 ps.

The slice side is the worst instance's time from the slice's mean clock
arrival to its pin for an output, and from its pin to the capturing
register for an input, against the 1,141 ps less the budget. On the first
pass, laid out and signed off on release 1.0's budgets, every group met
them on every instance: the record group kept 10.2 ps on the slice's side
and 79.2 ps on the top's.

The derived budgets were laid out in rxs512-top-route-4, and the shares on
that layout are listed beside them. Its reset share rose from 496.4 ps to
651.3 ps, on a poorly buffered branch to the third pair, and the far miss
held back the top's whole repair. A reset budget of 685 ps (that share
plus 30 ps), and then an even split of every group's spare time between
the two sides, were laid out as well (rxs512-top-route-6). No top on these
budgets routed. In trials with swapped slice views, the top closed with
the first pass's slice on the even split, and missed at the global route
with the slice laid out on the even split even on release 1.0's budgets.
The slices laid out again built clock trees about 32 ps deeper, and the
top's repair left its long spine paths as chains of small inverters. Release 1.1 therefore keeps release 1.0's
budgets for the derivative. The table gives the values in ps.

=================== ======== ====== ====== ======== ====== ====== ======
Group               Release  Pass 1 Pass 1 Derived  Run 4  Run 4  Even
                    1.0      top    slice  budget   top    slice  split
=================== ======== ====== ====== ======== ====== ====== ======
descriptor          755      659.9  320.0  690      633.9  360.5  740
refill_response     780      742.6  299.9  775      779.6  244.2  790
refill_grant        685      577.6  250.9  610      495.2  236.9  735
register_bus        705      584.9  307.6  615      606.9  271.9  710
settings            790      693.9  270.9  725      648.9  252.4  780
reset               540      496.4  225.6  530      651.3  214.9  705
record              885      805.8  245.8  885      888.7  249.9  885
credit              705      643.1  244.6  675      569.9  247.3  770
replay              730      575.7  262.5  610      483.3  296.3  725
pause               685      627.2  338.5  660      593.9  362.4  715
refill_request      725      617.2  289.3  650      639.0  348.2  735
refill_full         600      547.6  248.6  580      473.6  246.2  720
register_answer     760      644.2  275.8  675      670.8  326.9  755
=================== ======== ====== ====== ======== ====== ====== ======

The route-4 columns are the worst instance's shares on rxs512-top-route-4
and rxs512-slice-route-2, which missed the derived budget in the reset,
refill response and record groups. The even split is half of the first
pass's spare time added to its top share, rounded to 5 ps, with the record
group kept. Release 1.1's layouts are the first pass's, so its shares are
those of the first pass columns.
