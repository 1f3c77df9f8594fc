==============================
Khatanga-RXS integration notes
==============================

1. Design
=========

Khatanga-RXS is delivered as one hardened block, rxs_top, built in ASAP7
for 850 MHz at the slow corner (SS, 0.63 V, 100 C). It holds eight copies of
the hardened slice rxs_slice (u_slice0 to u_slice7), four on each side of a
vertical spine, and the supply sensor macro supply_sensor (u_sensor) in the
middle of the spine. The DPU places two engines. Each engine is a complete
rxs_top with its own ports, its own sensor and its own sensor supply bumps.

The levels are listed below with the run that last signed each off.

============= ============== ==================== =========== ====================
Level         Module         Outline (um)         Signal pins Sign-off
============= ============== ==================== =========== ====================
Top           rxs_top        337.986 x 1,027.620  2,282       SIGNOFF PASS,
                                                              top-signoff-4 on
                                                              top-route-9
Slice         rxs_slice      117.936 x 234.900    731         SIGNOFF PASS,
                                                              slice-signoff-2
Sensor        supply_sensor  20.000 x 20.000      12          views checked in
                                                              top-signoff-4
============= ============== ==================== =========== ====================

Both levels pass the machine's ``signoff`` command. The block as a whole
still fails two of the project's own checks, flat timing and the clock skew
target (section 11). Figures of the top in this document come from
top-signoff-4 on the layout of top-route-9, whose figures equal those of
top-signoff-3. Figures of the slice come from slice-signoff-2, on the slice
layout of the frozen RTL. Behaviour at the ports is specified in the
interface and register manual, and this document repeats only what the
surrounding chip must provide.

2. Outline and placement
========================

2.1 Top
-------

The die is 337.986 x 1,027.620 um (347,321 um2) with its origin at the
lower left corner. The core runs from (6.048, 0.540) to (331.938, 1,027.080)
um. The left column of slices is placed R0 and the right column MY, so the
pin edge of every slice faces the spine, which spans x = 123.984 to
213.984 um. The places are listed below in the top's coordinates (lower left
corner of each instance).

=========== ========= ==================== ============
Instance    Placement Origin (um)          Pair
=========== ========= ==================== ============
u_slice0    R0        (6.048, 53.952)      0 (bottom)
u_slice1    MY        (213.984, 53.952)    0
u_slice2    R0        (6.048, 294.912)     1
u_slice3    MY        (213.984, 294.912)   1
u_slice4    R0        (6.048, 535.872)     2
u_slice5    MY        (213.984, 535.872)   2
u_slice6    R0        (6.048, 776.640)     3
u_slice7    MY        (213.984, 776.640)   3 (top)
u_sensor    R0        (158.976, 522.816)   between 1 and 2
=========== ========= ==================== ============

A bottom strip under pair 0 holds the record queue, the register bridge, the
AXI4-Lite slave and the pause bits of slices 0 to 3, and a top strip over
pair 3 holds the refill ports. Signals of the top route on M2 to M7, and M8
and M9 carry power only.

2.2 Slice
---------

The slice is 117.936 x 234.900 um (27,703 um2). Its signal pins stand on the
east edge of its own frame (x = 117.936 um), alternating between M4 and M6.
Its signals route on M2 to M6, and its abstract obstructs M1 to M6 over the
whole outline, so the top crosses a slice on M7 and above only. The supply
pins are M6 straps across the full width (x = 0.864 to 117.072 um), 0.288 um
wide at a 5.4 um pitch, 43 for VDD and 44 for VSS. The top reaches them with
vias from its M7 straps. Each slice holds six fakeram7_64x256 SRAMs, which
the kit provides as black boxes with no layout.

2.3 Supply sensor
-----------------

The sensor is a 20 x 20 um macro, placed from (158.976, 522.816) to
(178.976, 542.816) um with its signal pins on M4 along its south edge and its
supply pins VDDA and VSSA on M6 across its width. Its keep-out is given in
section 8.3.

3. Pins
=======

3.1 Top
-------

Every signal pin of the top lies on the bottom edge (y = 0) or the top edge
(y = 1,027.620 um). The left and right edges carry no pins. The groups are
listed below from left to right. Within a group the buses are placed in the
order shown, each with its bits in ascending index from left to right. The
full order with every pin's layer and position is the top's hand-off file
pin_order.csv (section 10.1).

=========== ===================================== ===== ===== ====================
Edge        Group                                 Pins  Layer x (um)
=========== ===================================== ===== ===== ====================
bottom      pause_queue                           384   M5    7.212 to 122.844
bottom      fabric_in                             576   M5    126.060 to 211.932
bottom      clk, axi_clk, fab_clk, sns_clk,       10    M7    132.560 to 143.376
            rst_n, axi_rst_n, fab_rst_n,
            sns_rst_n, scan_en, test_mode
bottom      droop_alarm                           1     M7    174.224
bottom      desc_valid, desc_ready, desc_qid,     41    M5    215.100 to 223.884
            desc_len, desc_tag
bottom      rec_valid, rec_ready, rec_data        258   M5    224.124 to 289.836
bottom      scan_in, scan_out                     24    M5    290.124 to 295.836
bottom      s_axi_* in the order of their names   114   M5    296.124 to 330.780
top         refill_req_pool, refill_req_qid,      42    M5    100.236 to 122.700
            refill_req_ready, refill_req_tag,
            refill_req_valid, refill_rsp_valid,
            refill_rsp_ready, refill_rsp_qid,
            refill_rsp_pool, refill_rsp_tag
top         fabric_out                            576   M5    126.060 to 211.932
top         refill_rsp_addr                       256   M5    215.148 to 293.820
=========== ===================================== ===== ===== ====================

The bottom edge carries 1,408 pins and the top edge 874. Bit ``i`` of
fabric_in and bit ``i`` of fabric_out stand at the same x. The clock, reset
and test pins and droop_alarm share the spine's x range with fabric_in, but
on M7.

3.2 Slice
---------

The slice pins stand in two stretches of the east edge, one above and one
below the inner SRAM column, as listed below from the top of the slice down.
The y values are in the slice's own frame. In the right column (MY) the
same pins face west with the same y.

================= =================================== ==== ===== ===================
Group             Ports                               Dir  Pins  y (um)
================= =================================== ==== ===== ===================
settings          slice_id, cfg_small_size,           in   51    229.164 to 234.128
                  cfg_medium_size, cfg_large_size,
                  cfg_watermark
refill request    refill_req_valid, refill_req_queue, out  9     228.204 to 229.328
                  refill_req_pool
refill grant      refill_req_grant                    in   1     229.072
refill full       refill_rsp_full                     out  1     228.112
refill response   refill_rsp_valid, refill_rsp_qid,   in   268   202.896 to 228.012
                  refill_rsp_pool, refill_rsp_addr
register answer   reg_ack, reg_rdata                  out  33    199.740 to 202.764
register bus      reg_valid, reg_write, reg_slice,    in   14    198.444 to 199.696
                  reg_index, reg_wdata
pause             pause_queue                         out  48    193.932 to 198.352
descriptor        desc_valid, desc_replay, desc_qid,  in   41    190.032 to 193.808
                  desc_len, desc_tag
clock             clk                                 in   1     189.948
reset             rst_n                               in   1     44.364
scan              scan_en, test_mode, scan_in,        both 4     43.692 to 44.176
                  scan_out
records           rec_valid, rec_data                 out  257   1.168 to 43.536
credit            credit_return                       out  1     1.260
replay            replay_request                      out  1     1.104
================= =================================== ==== ===== ===================

The slice has 380 input and 351 output pins. Pins keep 1 um from the
corners and 2 um from the ends of the SRAM column, and are spread evenly over
each stretch. The full order with layer and position of every pin is the
slice's hand-off file pin_order.csv (section 10.1).

4. Clocks
=========

The block has four clocks, each on the port of the same name. Their names
in the constraints equal the port names in both modes, function (func) and
scan shift (shift). The table gives the mean clock arrival at the top's
registers, measured from the port in top-signoff-4.

======== ========== ====== ========================== ======== ================
Clock    Function   Shift  Relation                   Setup/   Mean arrival
                                                      hold     SS/TT/FF (ps)
                                                      uncert.
======== ========== ====== ========================== ======== ================
clk      1.176 ns   10 ns  core clock                 35/8 ps  851.5/654.1/538.6
axi_clk  2.352 ns   10 ns  clk divided by two outside 35/8 ps  852.5/664.1/553.2
                           the block, rising edges
                           aligned at the ports
fab_clk  1.000 ns   10 ns  asynchronous               30/8 ps  484.6/372.6/307.1
sns_clk  40 ns      10 ns  asynchronous, also clocks  35/8 ps  352.1/269.5/218.4
                           the sensor
======== ========== ====== ========================== ======== ================

The chip must derive axi_clk from clk by a divider of its own and deliver
both with their rising edges aligned at the ports. The block treats every
crossing between the two as synchronous, and its register bridge has a
fixed latency, so any misalignment at the ports counts against the 35 ps
setup and 8 ps hold uncertainty of those paths. Inside the block axi_clk
follows the same way as clk to the bottom strip and is balanced there, and
the two mean arrivals differ by 1.0 ps at SS. fab_clk and sns_clk may have
any phase relation to the others. In shift mode the setup uncertainty of
fab_clk is 35 ps.

Every clock must run while any reset is asserted. In shift mode
(``test_mode`` and ``scan_en`` high) every clock runs at 100 MHz.

5. Resets
=========

Each clock has its own active-low reset. A reset may be asserted
asynchronously and is released inside the block through a two-stage
synchronizer of its own clock, which ``test_mode`` bypasses. The minimum
low times are listed below.

=========== ======== ================== =====================================
Reset       Clock    Minimum low time   Timing inside the block
=========== ======== ================== =====================================
rst_n       clk      8 cycles, 9.41 ns  port to synchronizer within one
                                        period, to every register of the
                                        domain within four periods
axi_rst_n   axi_clk  8 cycles, 18.82 ns as for rst_n
fab_rst_n   fab_clk  8 cycles, 8.0 ns   as for rst_n
sns_rst_n   sns_clk  8 cycles, 320 ns   as for rst_n, and within one axi_clk
                                        period to the SENSOR.valid
                                        synchronizer
=========== ======== ================== =====================================

In chip simulation the assertion reset_width in each reset synchronizer
fails when its port is released after fewer than eight rising edges of its
clock at which it was sampled low. Test mode disables it.

The chip may reset one domain alone. The effect of each reset, and what the
surrounding blocks must then do, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset alone
     - Effect in the block
     - Required of the chip
   * - rst_n
     - The slices, the record queue, the pause register, the refill ports
       and the core registers return to their reset values. Cached
       addresses, parked packets and packets in flight are abandoned, and
       the epoch advances by one. During the reset desc_ready, rec_valid,
       refill_req_valid and refill_rsp_ready are low and pause_queue is
       zero.
     - The classifier and the DMA write engine must not wait for records of
       descriptors accepted before the reset, and software reclaims the
       host buffers of every queue. The AXI master sees s_axi_awready,
       s_axi_wready and s_axi_arready low until the reset ends, and SLVERR
       for an access already in the register bridge.
   * - axi_rst_n
     - The AXI4-Lite slave, the epoch, the sensor code register and ALARM
       return to their reset values, and an access in progress is
       abandoned. Every AXI ready and valid output is low. The core domain
       keeps running.
     - The AXI master must be reset with it. Every refill response of a
       request made before it must have returned before the next core
       reset.
   * - fab_rst_n
     - Both fabric stages hold zero.
     - fabric_out is zero during the reset and for two fab_clk cycles after
       it.
   * - sns_rst_n
     - The capture register clears, and SENSOR.valid stays low until the
       first capture after the reset.
     - Nothing. A reset value is never read as a measurement, and
       droop_alarm keeps following the sensor.

The block's constraints set each reset port's input delay to 0 from the mean
arrival of its clock and check no hold from it. The recovery slack of rst_n
into its synchronizer is +57.7 ps at SS (top-signoff-4).

6. Port budgets
===============

6.1 Top
-------

The port delays of the top are the I/O delays of the specification. Every
delay counts from the mean clock arrival at the block's registers of its
clock (section 4), and not from the clock port. An input must arrive at its
port no later than its maximum delay after that edge, and must not change
before it (minimum delay 0). An output is needed its maximum delay before
the capturing edge and holds past that edge (minimum delay 0). Inputs are
timed with a BUFx2_ASAP7_75t_R driver and outputs with a 5 fF load.

The budgets are listed below with the worst slack that top-signoff-4 found
in the function mode, setup at SS and hold at the worst of SS, TT and FF.

=========== ==================================== ==== ======== ===== ==== ====== ======
Interface   Ports                                Dir  Clock    Max   Min  Setup  Hold
                                                               (ps)  (ps) (ps)   (ps)
=========== ==================================== ==== ======== ===== ==== ====== ======
descriptors desc_valid, desc_qid, desc_len,      in   clk      470   0    +91.3  +88.1
            desc_tag
descriptors desc_ready                           out  clk      470   0    +422.7 +75.6
records     rec_ready                            in   clk      590   0    +80.5  +48.2
records     rec_valid, rec_data                  out  clk      590   0    +176.8 +69.6
pause       pause_queue                          out  clk      530   0    +179.2 +62.3
refill      refill_req_ready, refill_rsp_valid,  in   clk      650   0    +6.5   +12.1
            refill_rsp_qid, refill_rsp_pool,
            refill_rsp_tag, refill_rsp_addr
refill      refill_req_valid, refill_req_qid,    out  clk      650   0    +140.7 +107.7
            refill_req_pool, refill_req_tag,
            refill_rsp_ready
control     s_axi_* inputs                       in   axi_clk  1,180 0    +478.6 +22.3
control     s_axi_* outputs                      out  axi_clk  1,180 0    +720.3 +67.0
fabric      fabric_in                            in   fab_clk  450   0    +4.5   +70.5
fabric      fabric_out                           out  fab_clk  450   0    +96.3  +106.0
=========== ==================================== ==== ======== ===== ==== ====== ======

The fabric inputs and the refill response inputs leave the least margin.
The worst paths into the first fabric stage (fabric_in[383]) and into the
refill response band (refill_rsp_addr[236]) keep only +4.5 ps and +6.5 ps at
SS, so the chip must deliver these inputs within their 450 ps and 650 ps
with no allowance taken from the block.

In shift mode the port delays above are unchanged. Scan port ``k`` takes
30% of the period of its chain's clock (3,000 ps in shift), counted from the
mean arrival of that clock, with a minimum of 0. In the function mode the
chains are not timed. scan_en and test_mode are static while any clock runs.
The worst scan port slack in shift mode is +5,893 ps for setup (scan_in[7])
and +18.3 ps for hold at FF (scan_in[9]).

6.2 Slice by pin group
----------------------

Each spine hop runs from a register on one side of a slice pin to a
register on the other within one cycle. The budget of a pin group is the
top's side of the hop (clock to output, buffers and spine wire), counted
from the slice's mean clock arrival. A slice input arrives that late, and a
slice output is needed that long before the capturing edge. The slice keeps
the rest of the period less the 35 ps setup uncertainty for its pin buffer,
wire and register, which is ample because every slice input is registered
before use and every output comes from a register. The plan (section 5.5)
gives the top and the spine 60% of the cycle, 706 ps, which leaves the slice
435 ps. The budgets by pin group are listed below, each with a minimum of 0.

================ ==================================== ===== =====================
Pin group        Ports                                Dir   Budget from the mean
                                                            clock arrival (ps)
================ ==================================== ===== =====================
descriptor       desc_valid, desc_replay, desc_qid,   in    input delay 706
                 desc_len, desc_tag
refill response  refill_rsp_valid, refill_rsp_qid,    in    input delay 706
                 refill_rsp_pool, refill_rsp_addr
refill grant     refill_req_grant                     in    input delay 706
register bus     reg_valid, reg_write, reg_slice,     in    input delay 706
                 reg_index, reg_wdata
settings         slice_id, cfg_*                      in    input delay 706
reset            rst_n                                in    input delay 706
records          rec_valid, rec_data                  out   output delay 706
credit           credit_return                        out   output delay 706
replay           replay_request                       out   output delay 706
pause            pause_queue                          out   output delay 706
refill request   refill_req_valid, refill_req_queue,  out   output delay 706
                 refill_req_pool
refill full      refill_rsp_full                      out   output delay 706
register answer  reg_ack, reg_rdata                   out   output delay 706
scan             scan_en, test_mode, scan_in,         both  input or output delay
                 scan_out                                   706, 6,000 in shift
================ ==================================== ===== =====================

The slice's mean clock arrival is 310.3 ps at SS, 226.1 ps at TT and
177.7 ps at FF (slice-signoff-2). The top balances its own registers to the
middle of the slice view's min_clock_tree_path and max_clock_tree_path arcs,
329 ps at SS. In slice-signoff-2 the worst slack at the pins was +34.4 ps
for setup (desc_replay into the input register) and +10.9 ps for hold
(refill_rsp_addr into the refill response register, SS).

Flat timing of top-route-9 met setup at SS and FF, but the top's share of
the hops exceeded the 706 ps budget on 13 of 16 pin groups, worst 882.1 ps
on the outputs of slice 0. The budgets therefore stand open (the design
review, section 3, finding F1).

7. Behaviour at the ports
=========================

7.1 Descriptors and pause
-------------------------

The classifier presents at most one descriptor per clk cycle and obeys
desc_ready, which never depends on desc_valid in the same cycle. A
descriptor accepted at rising edge 0 has its record presented after edge 6
when the record queue is empty and no replay is pending. The bench measured
6 cycles on every slice and 850.3 Mpps on the workload (top-signoff-4).

pause_queue[q] is a registered level, high while queue ``q`` must not be
presented. The classifier must stop presenting the descriptors of a queue in
the cycle after it registers that queue's pause bit high. The block relies
on this reaction. With it, at most six descriptors of a queue reach its
slice after the slice decides to pause the queue (the pause loop), and each
slice pauses its low park-policy queues while six or fewer of its eight
retry entries are free. Each further cycle of reaction lets one more
descriptor of the queue through, and a park-policy packet that finds no
free entry leaves with status retry full.

7.2 Records
-----------

rec_valid stays high and rec_data stays stable until the DMA write engine
takes the record. rec_ready may stay low for any time. Because of the record
credits it stops only new descriptors and never a packet inside the block.

7.3 Refill tag and epoch
------------------------

The DMA read engine must answer every refill request with exactly one
response that repeats the request's queue, pool and tag
(refill_req_tag to refill_rsp_tag, 8 bits). Responses may come back in any
order and after any delay, and wait while refill_rsp_ready is low.
refill_rsp_ready is one registered bit for the whole block. It falls when
any slice's refill write buffer has three or fewer free entries, and a
response already accepted is never lost.

The tag is the refill epoch, an 8-bit count of core resets kept in the
axi_clk domain and cleared only by axi_rst_n. It can be read in EPOCH
(0x0020). A response whose tag differs from the current epoch is discarded
and counted in STALE_RESPONSES (0x0024), so a response held over up to 255
core resets is never taken for a newer request.

7.4 Fabric bus
--------------

fabric_in (576 bits) is registered twice on fab_clk and leaves as fabric_out.
The latency is exactly two fab_clk cycles, with no handshake, and the block
does not read the bus. The two stages stand in the spine at 0.265 and 0.745
of the die height, which divides the die in proportion to the time of each
hop. While fab_rst_n is low both stages hold zero.

7.5 Droop alarm
---------------

droop_alarm is the sensor's asynchronous alarm, buffered and not
registered, for the chip's clock stretching. It runs straight down the
spine from the sensor's alarm pin to its port on the bottom edge (section
3.1), through three BUFx12f_ASAP7_75t_SL repeaters about 172 um apart and a
port buffer that drives the port alone. Every segment is routed on M7 with a
non-default rule of 0.16 um width and 0.16 um spacing. The specification
bounds the path from the sensor pin to the port at 250 ps. The bound has no
clock and no uncertainty.

The path measured 211.6 ps at SS and 172.8 ps at FF (top-signoff-3 on
top-route-9), with the port load of section 6.1. A larger load on
droop_alarm adds to these figures. The chip's own delay from the port to
its clock stretching is outside this bound. Inside the block the alarm also
sets ALARM.seen through a two-stage synchronizer on axi_clk.

8. Supplies
===========

8.1 Core supply
---------------

The core supply VDD and VSS enters the top on M9. Under each bump column
run two 1.6 um M9 straps 6 um apart. The columns stand 25 um apart and
alternate VDD and VSS, with VDD on the spine's centre line (x = 168.984 um),
from x = 18.984 to 318.984 um. The straps run the full die height, except
the two VDD straps on the centre line, which break from y = 516.816 to
548.816 um around the sensor supply. The top's grid continues on M8 and M7
to the slices' M6 pins and down to M1 rails in the strips and the spine.

The drop figures of section 9 assume the bumps listed below, with rows 50 um
apart from y = 13.810 to 1,013.810 um, centred on the die.

======= ===== ============ ================================================
Net     Bumps Pad (um)     Place
======= ===== ============ ================================================
VDD     146   16           7 columns of 21 rows, less the one over the sensor
VSS     126   16           6 columns of 21 rows
VDDA    1     12           (161.476, 532.816) um
VSSA    1     12           (176.476, 532.816) um
======= ===== ============ ================================================

A chip bump plan that gives an engine fewer bumps or other places must have
its drop analysed again.

8.2 VDDA and VSSA
-----------------

The sensor runs from its own 0.7 V rail at every corner, on VDDA and VSSA,
which stay apart from VDD and VSS throughout the block. Each engine has the
two bumps of the table above directly over its sensor, VDDA over the left
half of the keep-out and VSSA over the right. The top's VDDA pin is a pair
of 1.6 um M9 straps centred at x = 159.376 and 163.576 um, and its VSSA pin a
pair centred at x = 174.376 and 178.576 um, both from y = 517.816 to
547.816 um. Under them, straps of their own on M8 and M7 reach the sensor's
M6 pins. The VDD and VSS grid has a hole over the keep-out on every layer.
The sensor draws 1.5 mW from VDDA, a figure of the specification.

8.3 Sensor keep-out
-------------------

No cell may stand within 5 um of the sensor, so the rectangle from
(153.976, 517.816) to (183.976, 547.816) um of the top is free of cells. No
signal wire may cross the sensor below M7. The sensor's abstract obstructs
M1 to M6 apart from its pins, and the top's layout adds an obstruction on
any of those layers that the abstract leaves open. Inside the top, M7 and
above stay free for routing across it. The top's abstract closes M1 to M9
over the whole block (section 10.1), so no chip wire crosses the sensor.

9. Power and IR drop
====================

Power was measured by the sign-off command at TT on the bench's workload
run (7,794.5 ns of traffic, every clock at its function-mode period). The
activity comes from a simulation without cell delays, so glitch power is
left out. Each SRAM counts 4 mW above its Liberty power, as the
specification sets, and the sensor counts its specified power on VDDA
(section 8.2). The power per level is listed below.

=================== ======== ================================ ===============
Level               Power    Parts                            Run
=================== ======== ================================ ===============
rxs_slice           43.4 mW  SRAMs 38.5, clock tree 1.5,      slice-signoff-2
                             registers 2.2, logic 1.3
rxs_top             383.2 mW eight slices 347.5, sensor 1.5,  top-signoff-4
                             clock tree 3.1, registers 4.9,
                             logic 26.2
two engines         766.4 mW twice rxs_top                    top-signoff-4
=================== ======== ================================ ===============

The static IR drop is checked per rail with ideal supplies at the feed
points, on the power above. The slice is fed over its M6 pin shapes. The top
is fed at the bumps of section 8.1, with each slice drawing its own
measured 43.4 mW at its M6 pins. The 3% limit of the specification is shared
as 1.0% in the slice and 2.0% in the top. The results are listed below.

========== ====== ====== ======== ========== ================================
Level      Rail   Limit  Drop     Drop (mV)  Worst place (um)
========== ====== ====== ======== ========== ================================
rxs_slice  VDD    1.0%   0.30%    2.09       SRAM 3, (100.447, 117.216)
rxs_slice  VSS    1.0%   0.30%    2.12       SRAM 3, (100.447, 116.832)
rxs_top    VDD    2.0%   1.58%    11.1       first fabric stage's clock
                                             buffer, (148.608, 272.430)
rxs_top    VSS    2.0%   1.81%    12.7       spine, (130.005, 765.720)
rxs_top    VDDA   2.0%   0.65%    4.55       sensor, (168.976, 536.848)
rxs_top    VSSA   2.0%   0.69%    4.83       sensor, (168.976, 528.784)
========== ====== ====== ======== ========== ================================

The slice figures come from slice-signoff-2 and the top figures from
top-signoff-4. Power and drop rest on the SRAMs' typical-only Liberty and on
the sensor's specified power, so both are estimates.

10. Hand-off views
==================

10.1 Views
----------

``make handoff`` builds every level from the repository and writes the views
of each into ``build/handoff/<level>/``, then ``make handoff-check`` reads
them back. The views of the slice are listed below. Those marked as
estimates rest on the SRAMs' Liberty, which is typical only and stands in
at every corner with a cell derate of 0.90 early and 1.10 late.

====================== ================================================ ======== ========
File                   Contents                                         Written  Estimate
                                                                        by
====================== ================================================ ======== ========
rxs_slice.gds          routed slice with its pins on drawn metal, the   layout,  no
                       SRAMs as empty cells                             KLayout
rxs_slice.lef          abstract with the signal pins on the east edge,  layout   no
                       VDD and VSS on the M6 straps, M1 to M6 closed
rxs_slice.v            routed netlist without taps, fill and decaps     layout   no
rxs_slice.spef         parasitics for SS, TT and FF alike, since the    layout   no
                       kit's extraction rules hold one RC corner
rxs_slice_ss.lib,      timing model of each corner, from the layout     layout   yes
_tt.lib, _ff.lib       mode of the constraints without port drivers,
                       so it holds the arcs of both modes
rxs_slice_func.sdc,    each mode of the constraints rendered on the     layout   no
rxs_slice_shift.sdc    routed clock tree, with the register that
                       stands for the mean clock arrival written out
pin_order.csv          pin order of the floorplan, checked against the  layout   no
                       routed database
slice_port_budgets.csv budgets by pin group (section 6.2), read from    budget   no
                       the constraints                                  script
====================== ================================================ ======== ========

The views of the top are listed below.

====================== ================================================ ======== ========
File                   Contents                                         Written  Estimate
                                                                        by
====================== ================================================ ======== ========
rxs_top.gds            routed top with the slices' GDS and the          layout,  no
                       sensor's GDS abstract merged in, and the ports   KLayout
                       on drawn metal
rxs_top.lef            abstract with the signal pins on the bottom and  layout   no
                       top edges, VDD, VSS, VDDA and VSSA on the M9
                       straps, M1 to M9 closed
rxs_top.v              routed netlist with the slices and the sensor    layout   no
                       as instances, without taps, fill and decaps
rxs_top.spef           parasitics of the top for SS, TT and FF alike,   layout   no
                       the slices' own in rxs_slice.spef
rxs_top_ss.lib,        timing model of each corner, written as the      layout   yes
_tt.lib, _ff.lib       slice's, with the slice model and the sensor
                       view of the same corner
rxs_top_func.sdc,      each mode rendered on the routed clock trees,    layout   no
rxs_top_shift.sdc      with the reference registers written out
pin_order.csv          pins of the bottom and top edges with their      layout   no
                       layer and place, from the routed database
====================== ================================================ ======== ========

The views of the sensor are listed below. They are the project's views of
the macro, written to the specification.

====================== ================================================ ========== ========
File                   Contents                                         Written by Estimate
====================== ================================================ ========== ========
supply_sensor.lef      abstract of the macro                            LEF script no
supply_sensor_ss.lib,  timing views with no arc on the alarm            committed  no
_tt.lib, _ff.lib
supply_sensor.sv,      behavioural model, which takes its code and      committed  no
sensor_stimulus_pkg.sv alarm from the stimulus package
supply_sensor.gds      GDS abstract with outline, pins and labels,      KLayout    no
                       drawn from the LEF
====================== ================================================ ========== ========

Every folder holds a manifest (``manifest.tsv``) with the checksum of each
view, its sources and their checksums, whether it is an estimate, a note,
and the commit that wrote it. The merged top holds the sensor's GDS
abstract, and the chip must merge the sensor's own layout in its place.

``make handoff-check`` compares the netlist's ports with the pin order and
the edges, the GDS with the abstract's outline and the merged cells, and the
hand-off's netlist, SPEF and SDC timed alone with the sign-off figures
(within 5 ps). It allows each timing model to be optimistic against that
flat timing by at most 6 ps, the hold that the slice loses when it is timed
flat in the top.

10.2 Tool versions
------------------

The views were written by the tool versions below. The tool that runs each
step is listed in the tools notes in ``tools/``, sections 1 and 2.

============================ ============================== =====================
Tool                         Version                        Writes or checks
============================ ============================== =====================
synthesis                    0.19.0 (source 058d8684d804)   netlists before layout
layout tool                  0.25.0 (source a6fef608b6be)   DEF, abstracts,
                                                            netlists, SPEF,
                                                            timing models, SDC
KLayout                      0.30.8                         GDS merge, pins on
                                                            drawn metal, sensor
                                                            GDS abstract
simulator                    2026-12-14 (3b6340a265dc)      bench and gate runs,
                                                            power activity
equivalence                  0.14.0 (source 38f893b5e77d)   netlists against RTL
sign-off command signoff     1.6d                           every sign-off figure
============================ ============================== =====================

11. Open items and what was not measured
========================================

The points below were not measured, or were measured and fail a check of
the project's own.

* Flat timing of both levels with extracted parasitics (make flat-timing on
  top-route-9) met setup at SS and FF and hold at FF, but missed hold at SS
  by 1.5 ps on two refill_rsp_addr inputs, and the top's share of the slice
  hops exceeds the slices' port budgets (section 6.2).
* The project's clock skew target failed on top-route-9 (make targets), with
  skew within the slice of 92.5 ps and flat of 93.7 ps at SS against its own
  bound of 58.8 ps.
* Only static IR drop was analysed. Dynamic drop and electromigration were
  not checked.
* The SRAM timing and power are estimates (section 10.1). The sensor's power
  is the specification's figure and its views are the project's, so neither
  was measured on the macro.
* The DRC deck ran on the windows that the sign-off command draws, 58 of
  288 in the slice (slice-signoff-2) and 701 of 3,502 in the top
  (top-signoff-4). The kit has no LVS deck and no antenna rules. LVS traced
  the metal to the cells' pins and extracted no device, and inside the top
  the slices and the sensor were traced to their pins only.
* No run of ``make handoff-check`` is recorded yet, so the agreement of the
  hand-off views with sign-off and with flat timing (section 10.1) is not
  yet shown.
* Two engines were never analysed together, and no chip-level timing, drop
  or coupling over the engine was run.
