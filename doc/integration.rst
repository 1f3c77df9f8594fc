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

The block is built as two products from the same RTL: release 1.0, which
serves 384 queues (48 a slice), and release 1.1, the 512-queue derivative
rxs512 (64 a slice). A chip holds one of the two, so both of its engines
are the same product. The module and cell names are rxs_top and rxs_slice
in both products, so the hand-off folders and their manifests name the
product. The products differ at the ports as listed below. The outline,
pin places and figures in this document are release 1.0's unless a row or
paragraph names rxs512.

=================== ============================= =============================
Item                Release 1.0 (rxs)             Release 1.1 (rxs512)
=================== ============================= =============================
Hand-off folder     build/handoff/                build/rxs512/handoff/
pause_queue, top    384 bits                      512 bits
pause_queue, slice  48 bits                       64 bits
Signal pins         top 2,282, slice 731          top 2,410, slice 747
CONFIG register     0x0000_0830 (48 queues a      0x0000_0840 (64 queues a
                    slice, eight slices)          slice, eight slices)
Slice port budgets  section 6.2                   the same as release 1.0's
Top outline (um)    337.986 x 1,027.620           341.442 x 1,040.580
Slice outline (um)  117.936 x 234.900             119.664 x 238.140
=================== ============================= =============================

The derivative's slice budgets were derived again from its own layouts
(the plan, section 9.4), but no top laid out on them closed, so rxs512
hands off release 1.0's budgets in its slice_port_budgets.csv. Every
other port, clock and reset rule of this document holds for both products.

The levels are listed below with their current layout and sign-off.

============= ============== ==================== =========== ============== ====================
Level         Module         Outline (um)         Signal pins Layout         Sign-off
============= ============== ==================== =========== ============== ====================
Top           rxs_top        337.986 x 1,027.620  2,282       top-route-34   release-10,
                                                                             PASS on 31 checks
Slice         rxs_slice      117.936 x 234.900    731         slice-route-6  release-10,
                                                                             PASS on 30 checks
Sensor        supply_sensor  20.000 x 20.000      12          views only     checked in the
                                                                             top's sign-off
Top, rxs512   rxs_top        341.442 x 1,040.580  2,410       rxs512-top-    release-9,
                                                              route-23       PASS on 31 checks
Slice, rxs512 rxs_slice      119.664 x 238.140    747         rxs512-slice-  release-9,
                                                              route-6        PASS on 30 checks
============= ============== ==================== =========== ============== ====================

Release-10 ran the sign-off command on both levels of release 1.0 with
the release bars and gave SIGNOFF PASS, with 30 checks passed on the slice
and 31 on the top.

Release-9 ran the sign-off command on both levels of rxs512 with the
release bars and gave SIGNOFF PASS, with 30 checks passed on the slice
and 31 on the top.

``make signoff`` synthesizes and lays out both levels, writes the hand-off
views, runs the sign-off command on the slice and then the top, and ends
with the project's checks: flat timing, the targets and
``make handoff-check`` among them. The target checks and flat timing pass
on top-route-34 and on rxs512-top-route-23, and the hand-off check passes
153 of 153 in both releases.
Behaviour at the ports is specified in the interface and register manual,
and this document repeats only what the surrounding chip must provide.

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

A bottom strip under pair 0 holds the record queue with the last gate of
the record merge, the register bridge, the AXI4-Lite slave and the pause
bits of slices 0 to 3, and a top strip over pair 3 holds the refill ports.
The other registers of the top stand in bands of the spine between their
sources and loads. Signals of the top route on M2 to M7, and M8 and M9
carry power only.

2.2 Slice
---------

The slice outline is held at its size at RTL freeze, 117.936 x 234.900 um
(27,703 um2), and every netlist is checked against it. Its signal pins
stand on the east edge of its own frame (x = 117.936 um), alternating
between M4 and M6.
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

4.1 Clock ports
---------------

The block has four clocks, each on the port of the same name. Their names
in the constraints equal the port names in both modes, function (func) and
scan shift (shift). The table gives the mean clock arrival at the top's
registers, measured from the port on the routed clock trees by the target
checks on top-route-34 (rxs).

======== ========== ====== ========================== ======== ================
Clock    Function   Shift  Relation                   Setup/   Mean arrival
                                                      hold     SS/FF (ps)
                                                      uncert.
======== ========== ====== ========================== ======== ================
clk      1.176 ns   10 ns  core clock                 35/8 ps  882.7/554.7
axi_clk  2.352 ns   10 ns  clk divided by two outside 35/8 ps  857.4/555.2
                           the block, rising edges
                           aligned at the ports
fab_clk  1.000 ns   10 ns  asynchronous               30/8 ps  461.2/295.7
sns_clk  40 ns      10 ns  asynchronous, also clocks  35/8 ps  357.3/229.3
                           the sensor
======== ========== ====== ========================== ======== ================

The chip must derive axi_clk from clk by a divider of its own and deliver
both with their rising edges aligned at the ports. The block treats every
crossing between the two as synchronous, and its register bridge has a
fixed latency, so any misalignment at the ports counts against the 35 ps
setup and 8 ps hold uncertainty of those paths. Inside the block axi_clk
follows the same way as clk to the bottom strip and is balanced there, and
the two mean arrivals differ by 25.3 ps at SS on top-route-34. fab_clk and sns_clk may
have any phase relation to the others. In shift mode the setup uncertainty
of fab_clk is 35 ps.

Every clock must run while any reset is asserted. In shift mode
(``test_mode`` and ``scan_en`` high) every clock runs at 100 MHz.

4.2 Balance between the top and the slices
------------------------------------------

The offset between the top and the slices at FF, the slice's flop
insertion at TT and FF and the top's sign-off clock check were not
measured again on the current layouts, and keep the figures of their
earlier runs, which are named with them.

The clk tree of the top is a trunk up the spine with a tap between the two
slices of each pair. The top's own registers hang from roots of their own,
one for each strip and one for each register band of the spine. Each root
is padded until its registers see the edge at a slice tap's arrival plus
the slices' mean flop insertion, which the slice's layout writes beside its
slow view (rxs_slice_slow.clock). Where a strip cannot be clocked that
early, the four slice taps are padded together instead. The top's
registers and the slices' flops are therefore balanced to one mean arrival
at SS, which is the reference of every spine hop (section 6.2).

The balance holds at SS. At FF the top's registers ran about 24 ps ahead
of the slices' on top-route-13. The top's output ports on clk are
repaired for 30 ps of hold beyond their constraints, and the slices accept
inputs up to 20 ps ahead of their mean arrival (section 6.2).

Each SRAM of a slice is clocked 40 +/- 30 ps ahead of the slice's mean
flop arrival at SS by a clock buffer of its own, which gives back hold at
the SRAM inputs and time on its read path. Flat timing checks this lead
at SS against limits of 10 and 70 ps. The lead over every slice instance
is listed below, from the target checks and flat timing on top-route-34
and rxs512-top-route-23.

=========== ============ ============ ============= ======
Product     SS (ps)      FF (ps)      Limit at SS   Result
                                      (ps)
=========== ============ ============ ============= ======
rxs         28.5 to 52.2 11.8 to 31.0 10 to 70      PASS
rxs512      23.3 to 35.0 12.0 to 23.7 10 to 70      PASS
=========== ============ ============ ============= ======

The slice's clock skew is counted over its flops alone.

The mean flop insertion that the slice's layout writes beside its views
is 361.6, 257.7 and 198.9 ps at SS, TT and FF (slice-route-6). The
slice's mean clock arrival at its port registers is 381.7, 267.8 and 203.6
ps at SS, TT and FF in release-8, on the same slice layout.

The insertion and skew of every clock are listed below, from the target
checks and flat timing on top-route-34. The flat figures were timed over
both levels on OpenROAD's extraction. The skew limit is 5% of each
clock's period.

======== ====== ================ ============= ==========
Clock    Level  Insertion        Skew          Skew limit
                SS / FF (ps)     SS / FF (ps)  (ps)
======== ====== ================ ============= ==========
clk      top    882.7 / 554.7    50.9 / 32.9   58.8
clk      slice  381.6 / 203.7    25.0 / 14.6   58.8
clk      flat   875.3 / 564.7    58.4 / 42.9   58.8
axi_clk  top    857.4 / 555.2    2.6 / 2.2     117.6
fab_clk  top    461.2 / 295.7    8.2 / 30.6    50.0
sns_clk  top    357.3 / 229.3    0.1 / 0.1     2,000
======== ====== ================ ============= ==========

axi_clk, fab_clk and sns_clk reach no slice, so their flat figures equal
the top's. Every skew stays inside its limit at both corners, clk's flat
skew at SS in rxs by 0.4 ps only: the top's flops arrive from 844.1 to
933.6 ps on top-route-34, against 859.2 to 920.4 ps on top-route-27, which
was not traced further. The same holds in rxs512 (clk 36.0, 14.3 and 40.3 ps at SS in the top, the slice and flat).
The slice's sign-off clock check passed in release-8, with every port
register within 12.1 ps of the mean arrival at SS, and the top's passed
for every clock (25 of 25 items).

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
     - The AXI4-Lite slave, the sensor code register and ALARM return to
       their reset values, and an access in progress is abandoned. Every
       AXI ready and valid output is low. The core domain keeps running.
     - The AXI master must be reset with it.
   * - fab_rst_n
     - Both fabric stages hold zero.
     - fabric_out is zero during the reset and for two fab_clk cycles after
       it.
   * - sns_rst_n
     - The capture register clears, and SENSOR.valid stays low until the
       first capture after the reset.
     - Nothing. A reset value is never read as a measurement, and
       droop_alarm keeps following the sensor.

A refill response to a request made before an overlap of rst_n and
axi_rst_n must not be presented after that overlap, because the overlap
clears the refill epoch to 0 (section 7.3). A reset asserted before the
second rising edge of the other reset's clock after that reset is released
counts as overlapping it, and leaves the epoch at 0 or 1.

The block's constraints set each reset port's input delay to 0 from the mean
arrival of its clock and check no hold from it. The recovery slack of rst_n
into its synchronizer is +16.3 ps at SS in the sign-off timing of
top-route-16.

6. Port budgets
===============

6.1 Top
-------

The port delays of the top are the I/O delays of the specification. Every
delay counts from the mean clock arrival at the block's registers of its
clock (section 4.1), and not from the clock port. An input must arrive at
its port no later than its maximum delay after that edge, and must not
change before it (minimum delay 0). An output is needed its maximum delay
before the capturing edge and holds past that edge (minimum delay 0).
Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 5 fF
load.

The budgets are listed below with the worst slack that the sign-off timing
of top-route-27 (rxs) found in the function mode, setup at SS and hold at
the worst of SS, TT and FF.

=========== ==================================== ==== ======== ===== ==== ====== ======
Interface   Ports                                Dir  Clock    Max   Min  Setup  Hold
                                                               (ps)  (ps) (ps)   (ps)
=========== ==================================== ==== ======== ===== ==== ====== ======
descriptors desc_valid, desc_qid, desc_len,      in   clk      470   0    +53.9  +139.3
            desc_tag
descriptors desc_ready                           out  clk      470   0    +354.7 +108.1
records     rec_ready                            in   clk      590   0    +18.8  +51.1
records     rec_valid, rec_data                  out  clk      590   0    +156.6 +88.1
pause       pause_queue                          out  clk      530   0    +110.1 +91.0
refill      refill_req_ready, refill_rsp_valid,  in   clk      650   0    +4.8   +9.6
            refill_rsp_qid, refill_rsp_pool,
            refill_rsp_tag, refill_rsp_addr
refill      refill_req_valid, refill_req_qid,    out  clk      650   0    +107.7 +132.1
            refill_req_pool, refill_req_tag,
            refill_rsp_ready
control     s_axi_* inputs                       in   axi_clk  1,180 0    +584.5 +25.5
control     s_axi_* outputs                      out  axi_clk  1,180 0    +785.6 +73.1
fabric      fabric_in                            in   fab_clk  450   0    +104.2 +52.2
fabric      fabric_out                           out  fab_clk  450   0    +136.7 +157.8
=========== ==================================== ==== ======== ===== ==== ====== ======

Sign-off reports the worst path into each register, so a port appears only
where its path is the worst at some register.

On top-route-27 the refill inputs left the least margin, +4.8 ps of
setup at SS (refill_rsp_addr[47]) and +9.6 ps of hold (refill_req_ready).
The table was not read again port by port on the current layout,
top-route-34, whose sign-off timing gives +9.6 ps of setup at SS inside
the top (the fabric's middle hop) and +8.1 ps of hold at FF on
refill_rsp_addr[201] as its worst; there the refill address runs at twice
the spacing, as in rxs512. In rxs512
(rxs512-top-route-23) the thinnest are +38.8 ps of setup on fabric_in and
+3.4 ps of hold on refill_req_ready. The chip must deliver every group
within its budget with no allowance taken from the block.

In shift mode the port delays above are unchanged. Scan port ``k`` takes
30% of the period of its chain's clock (3,000 ps in shift), counted from the
mean arrival of that clock, with a minimum of 0. In the function mode the
chains are not timed. scan_en and test_mode are static while any clock runs.
In shift mode the worst scan port slack is +5,876.9 ps of setup
(scan_in[7], SS) and +36.4 ps of hold (scan_in[8], FF). The worst hold
slack of the shift mode is +9.6 ps at FF, inside the refill block
(top-route-27).

6.2 Slice by pin group
----------------------

Each spine hop runs from a register on one side of a slice pin to a
register on the other within one cycle. The 1,141 ps that the 35 ps setup
uncertainty leaves of the 1,176 ps period are shared between the top and
the slice at every pin. The budget of a pin group is the top's share,
counted from the slice's mean clock arrival. A slice input arrives no later
than its budget after that arrival, and a slice output is needed its budget
before the capturing edge. The slice keeps the rest, 1,141 ps less the
budget, for its pin buffer, wire and register. Each budget is derived from
the top's measured share in the plan, section 5.6. The budgets are listed
below.

=================== ==== ============================================ ====== ===========
Group               Dir  Ports                                        Budget Slice keeps
                                                                      (ps)   (ps)
=================== ==== ============================================ ====== ===========
descriptor          in   desc_valid, desc_replay, desc_qid,           755    386
                         desc_len, desc_tag
refill_response     in   refill_rsp_valid, refill_rsp_qid,            780    361
                         refill_rsp_pool, refill_rsp_addr
refill_grant        in   refill_req_grant                             685    456
register_bus        in   reg_valid, reg_write, reg_slice, reg_index,  705    436
                         reg_wdata
settings            in   slice_id, cfg_*                              790    351
reset               in   rst_n                                        540    601
record              out  rec_valid, rec_data                          885    256
credit              out  credit_return                                705    436
replay              out  replay_request                               730    411
pause               out  pause_queue                                  685    456
refill_request      out  refill_req_valid, refill_req_queue,          725    416
                         refill_req_pool
refill_full         out  refill_rsp_full                              600    541
register_answer     out  reg_ack, reg_rdata                           760    381
=================== ==== ============================================ ====== ===========

An input may change 20 ps before the slice's mean clock arrival (minimum
input delay -20 ps), because the top's registers run ahead of the slices'
at FF (section 4.2). Outputs have a minimum delay of 0. The scan ports are
timed in shift mode only, at 60% of its period (6,000 ps). In function mode
scan_in and scan_out carry no paths, and scan_en and test_mode are held
constant. The budgets go to the hand-off as slice_port_budgets.csv
(section 10.1).

Flat timing checks both shares of every group on every slice instance. The
margins are the budget less the top's worst share over the eight
instances, and what the slice keeps less its own worst share. They are
listed below for flat timing at SS on top-route-34 (rxs) and
rxs512-top-route-23 (rxs512). A negative margin is a failed target.

=================== ============ ============ ============ ============
Group               Top (ps)     Slice (ps)   Top (ps)     Slice (ps)
                    rxs          rxs          rxs512       rxs512
=================== ============ ============ ============ ============
descriptor          68.8         72.2         72.3         71.8
refill_response     44.0         66.2         50.6         73.6
refill_grant        103.1        209.0        75.0         228.7
register_bus        102.8        150.6        88.3         82.8
settings            102.8        70.0         84.3         75.2
reset               58.5         261.6        79.3         306.4
record              33.3         8.3          54.1         19.6
credit              129.0        198.1        128.0        183.0
replay              182.3        141.8        95.1         143.5
pause               49.0         160.1        76.3         103.6
refill_request      67.7         159.8        46.7         124.5
refill_full         130.2        212.8        120.5        253.6
register_answer     137.5        134.0        115.6        115.6
=================== ============ ============ ============ ============

Every group of every instance stays inside its budget in both products.
The thinnest margin is the record group's 8.3 ps on the slice's side of
u_slice3 in rxs (247.7 ps of 256). In rxs the top buffers each slice
output whose net reaches more than 20 um from its pin at the pin, so that
the slice's driver sees about the 5 fF that the slice's constraints put on
each output. Why u_slice3's record share stays the highest was not traced
to its pins. The top's layout closes against a slice view whose
pins are timed to the budgets less 20 ps, and less 60 ps on the core
reset, and the slice's layout keeps 15 ps of setup margin of its own.

In the slice's own sign-off, timed from its mean clock arrival
(section 4.2), the worst setup slack at its pins is +26.0 ps (desc_qid[8]
into the input register, SS), the worst output slack +84.2 ps
(rec_data[1], SS), and the worst hold slack +14.1 ps (desc_valid into
the input register, FF), all on slice-route-6.

The slice's sign-off configuration gives every pin group its own budget,
as listed at the start of this section, in place of one port delay for
every pin. The slice's constraint check passes in both modes in
release-8.

7. Behaviour at the ports
=========================

7.1 Descriptors and pause
-------------------------

The classifier presents at most one descriptor per clk cycle and obeys
desc_ready, which never depends on desc_valid in the same cycle. A
descriptor accepted at rising edge 0 has its record presented after edge 6
when the record queue is empty and no replay is pending. The bench measured
6 cycles and 850.3 Mpps on the workload (sign-off bench of release-10).

pause_queue[q] is a registered level, high while queue ``q`` must not be
presented. A descriptor of queue ``q`` can still be accepted at the two
rising edges of clk after the edge at which pause_queue[q] rises, and at
none later. A classifier that registers the pause bits and drives
desc_valid from a register meets this, and the block relies on it. Each
slice allows for six descriptors of a queue after it decides to pause it
(the pause loop), and pauses its low park-policy queues while six or fewer
of its eight retry entries are free. Each further cycle of reaction lets
one more descriptor of the queue through, and a park-policy packet that
finds no free entry leaves with status retry full.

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

The tag is the refill epoch, an 8-bit count held in the core domain. A
core reset alone advances it by one and a control reset alone leaves it
unchanged. It is cleared to 0 while rst_n and axi_rst_n are both asserted,
so it is 0 after power-up. It can be read in EPOCH (0x0020). A response
whose tag is not the current epoch is discarded and counted in
STALE_RESPONSES (0x0024), so a response held over up to 255 core resets
alone is never taken for a newer request. A response to a request made
before an overlap of rst_n and axi_rst_n must not be presented after that
overlap; a reset asserted before the second rising edge of the other
reset's clock after that reset is released counts as overlapping it, and
leaves the epoch at 0 or 1.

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
port buffer that drives the port alone. The alarm's synchronizer and catch
flop are fed from a buffer beside the last repeater. Every segment is routed on M7 with a
non-default rule of 0.16 um width and 0.16 um spacing. The specification
bounds the path from the sensor pin to the port at 250 ps. The bound has no
clock and no uncertainty.

Flat timing on top-route-34 measured the path at 218.8 ps at SS and 179.8
ps at FF, with the port load of section 6.1. The sign-off timing of the
same top agrees, with 31.2 ps of the bound left at SS. On
rxs512-top-route-23 the path takes 221.9 ps at SS and 182.4 ps at FF. A
larger load on droop_alarm adds to these figures. The chip's own delay
from the port to its clock stretching is outside this bound.

Inside the block every alarm pulse that reaches droop_alarm sets
ALARM.seen, however short, because a flop with an asynchronous set on
axi_clk catches the alarm's rising edge before it is synchronized.
ALARM.live is the alarm synchronized in two stages to axi_clk.

The sign-off routing checks of release-10 and release-9 found no violation
on any net, the alarm's included. They hold a net to the LEF's spacing
rather than to its non-default rule.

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

Power was measured by the sign-off command at TT on the
bench's workload run (7,794.5 ns of traffic, every clock at its
function-mode period). The activity comes from a simulation without cell
delays, so glitch power is left out. Each SRAM counts 4 mW above its
Liberty power, as the specification sets, and the sensor counts its
specified power on VDDA (section 8.2). The power per level is listed below
with its run.

=================== ======== ================================ ===============
Level               Power    Parts                            Run
=================== ======== ================================ ===============
rxs_slice           43.6 mW  SRAMs 38.5, clock tree 1.4,      release-10
                             registers 2.3, logic 1.4
rxs_top             386.0 mW eight slices 348.8, sensor 1.5,  release-10
                             the top's own cells 35.6
rxs512_slice        44.2 mW  SRAMs 38.5, clock tree 1.8,      release-9
                             registers 2.5, logic 1.4
rxs512_top          389.4 mW eight slices 353.6, sensor 1.5,  release-9
                             the top's own cells 34.3
two engines         771.9 mW twice rxs_top                    release-10
=================== ======== ================================ ===============

The static IR drop is checked per rail with ideal supplies at the feed
points, on the power above. The slice is fed over its M6 pin shapes. The
top is fed at the bumps of section 8.1, with each slice drawing the power
of its own sign-off at its M6 pins. The 3% limit of the specification is
shared as 1.0% in the slice and 2.0% in the top. The results are listed
below.

============ ====== ====== ======== ========== ================================
Level        Rail   Limit  Drop     Drop (mV)  Worst place (um)
============ ====== ====== ======== ========== ================================
rxs_slice    VDD    1.0%   0.30%    2.09       SRAM 3, (100.447, 117.216)
rxs_slice    VSS    1.0%   0.30%    2.12       SRAM 3, (100.447, 116.832)
rxs_top      VDD    2.0%   1.77%    12.4       fabric's first stage,
                                               (149.121, 272.43)
rxs_top      VSS    2.0%   1.60%    11.2       u_slice7, (272.952, 894.333)
rxs_top      VDDA   2.0%   0.65%    4.55       sensor, (168.976, 536.848)
rxs_top      VSSA   2.0%   0.69%    4.83       sensor, (168.976, 528.784)
rxs512_slice VDD    1.0%   0.29%    2.05       SRAM 1, (102.175, 166.464)
rxs512_slice VSS    1.0%   0.52%    3.63       clock root, (79.704, 190.08)
rxs512_top   VDD    2.0%   1.65%    11.5       bottom strip, (139.428, 218.43)
rxs512_top   VSS    2.0%   1.71%    11.9       spine, (210.465, 774.36)
rxs512_top   VDDA   2.0%   0.61%    4.26       sensor, (170.704, 543.328)
rxs512_top   VSSA   2.0%   0.69%    4.83       sensor, (170.704, 535.264)
============ ====== ====== ======== ========== ================================

Every rail of both products stays inside its share. In rxs the cells at
the input ports keep four free sites on each side, because the fabric_in
buffers, packed two rows deep under their pins, had loaded the first VDD
rail between two straps with 2.37% of drop (release-8).

Power and drop rest on the SRAMs' typical-only Liberty and on the sensor's
specified power, so both are estimates.

10. Hand-off views
==================

10.1 Views
----------

The hand-off views were not written and checked again on the current
layouts, so the figures of this section are those of slice-route-4 and
top-route-15. ``make handoff`` builds every level from the repository and
writes the views of each into ``build/handoff/<level>/``, and ``make signoff`` writes the
same views after the layouts. The views of the slice are listed below.
Those marked as estimates rest on the SRAMs' Liberty, which is typical only
and stands in at every corner. The constraints derate its delays by 0.90
early and 1.10 late, but not its setup and hold checks. The checks at the
SRAM pins and the paths through the SRAMs therefore use typical figures at
every corner, and their slacks are estimates as well.

====================== ================================================ ======== ========
File                   Contents                                         Written  Estimate
                                                                        by
====================== ================================================ ======== ========
rxs_slice.gds          routed slice with its pins on drawn metal, the   layout,  no
                       SRAMs as empty cells                             KLayout
rxs_slice.lef          abstract with the signal pins on the east edge,  layout   no
                       VDD and VSS on the M6 straps, M1 to M6 closed
rxs_slice.v            routed netlist without taps, fill and decaps     layout   no
rxs_slice.spef         parasitics extracted from the final DEF with     OpenROAD no
                       the kit's rules and the platform's cut
                       resistances, for SS, TT and FF alike
rxs_slice_ss.lib,      timing model of each corner, from the layout     layout   yes
_tt.lib, _ff.lib       mode of the constraints without port drivers,
                       so it holds the arcs of both modes
rxs_slice_func_ss.sdc, one file for each mode and corner (six in all),  OpenROAD no
_func_tt.sdc, ...,     rendered on the routed clock tree, each naming
_shift_ff.sdc          the register that stands for the mean clock
                       arrival at its corner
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
rxs_top.spef           parasitics of the top, extracted as the slice's, OpenROAD no
                       the slices' own in rxs_slice.spef
rxs_top_ss.lib,        timing model of each corner, written as the      layout   yes
_tt.lib, _ff.lib       slice's, on the slice model and the sensor
                       view of the same corner
rxs_top_func_ss.sdc,   one file for each mode and corner (six in all),  OpenROAD no
_func_tt.sdc, ...,     rendered on the routed clock trees, each naming
_shift_ff.sdc          the reference register of every clock
pin_order.csv          pins of the bottom and top edges with their      layout   no
                       layer and place, from the routed database
====================== ================================================ ======== ========

The kit's extraction rules hold one RC corner, so one SPEF of each level
serves SS, TT and FF. The layout tool's own parasitics give the cuts no
resistance, so they are not handed off. An SDC is written for each corner
because the register that stands for the mean arrival of a clock can
differ from corner to corner, and each file names the one that sign-off
picks at its corner.

Two properties of the timer matter when these files are read. OpenSTA,
which sign-off runs, takes a reference register's late arrival for setup
and its early arrival for hold, on inputs and outputs alike. A timer that
captures outputs at the early arrival reads the slice's outputs more
pessimistic, by 20.1 ps of worst setup at FF on slice-route-4. With the
kit's sequential Liberty, OpenSTA passes no clock edge through an ICG
whose SE is held at 1, so in shift mode every register behind a clock
gate is left untimed. The hand-off's own timing therefore reads a copy of
that Liberty in which the clock gates' falling CLK to GCLK arc carries no
``when`` condition (``scripts/icg_liberty.py``), as sign-off does.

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

10.2 Checks
-----------

``make handoff-check`` reads the views back and compares them with the
sign-off run of the same layout. It runs the checks below on each level.

* The manifest lists every expected view with its checksum.
* The netlist's ports equal the pins of the routed database and of
  pin_order.csv, and every pin stands on its level's pin edges.
* The GDS fits the abstract's outline and holds the expected instances.
  In the top the merged slice and sensor cells equal their own GDS.
* The SPEF equals sign-off's extraction line for line at every corner.
* Sign-off ran on the handed-off GDS, DEF and constraints.
* The netlist, SPEF and SDC timed alone in OpenSTA give the worst setup
  and hold slack of sign-off within 2 ps, in each mode and corner.
* Each timing model has an arc for every port that flat timing times, and
  is optimistic against flat timing by at most 10 ps, the hold margin that
  both layouts keep.

The views in ``build/handoff`` are written by ``make handoff``. On
slice-route-4 and top-route-15 it wrote every view of the three levels
with its manifest (15 files of the slice, 14 of the top and 7 of the
sensor). ``make handoff-check`` on these views passed all 153 of its
checks in release-3. Every worst setup and hold slack of the views equals
sign-off's to 0.1 ps, in both modes at SS, TT and FF on both levels.

``make handoff-check-fault`` plants 17 faults in a copy of the slice and
sensor views, one for each kind of check, and fails unless every check
fails on its fault. It is not part of ``make signoff``. Run on the views of
slice-route-4 and top-route-15 in a separate build, it found all 17
faults.

10.3 Tool versions
------------------

The views were written by the tool versions below. The tool that runs each
step is listed in the tools notes, sections 1 and 2.

============================ ============================== =====================
Tool                         Version                        Writes or checks
============================ ============================== =====================
synthesis                    0.19.0 (source 058d8684d804)   netlists before layout
layout tool                  0.25.0 (source a6fef608b6be)   DEF, abstracts,
                                                            netlists, timing
                                                            models
OpenROAD                     26Q2                           SDC and SPEF of the
                                                            hand-off, SPEF of
                                                            flat timing
OpenSTA                      3.1.0                          hand-off timing
                                                            against sign-off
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

The points below were not measured, or were measured and leave little
margin.

* Flat clock skew of clk at SS is 58.4 ps of its 58.8 ps limit on
  top-route-34 (section 4.2), and the record group keeps 8.3 ps on the
  slice's side of u_slice3 (section 6.2).
* The thinnest passing margins of rxs in the sign-off timing of
  top-route-34 are +9.6 ps of setup at SS on the fabric's middle hop
  (first_stage[54] to fabric_out[54]) and +8.1 ps of hold at FF on
  refill_rsp_addr[201] (section 6.1). In rxs512 the top's sign-off hold is +3.4 ps at FF on
  refill_req_ready, and flat hold at SS +3.4 ps.
* The hand-off SDCs were timed in OpenSTA and in the layout tool only.
  A timer that reads a reference register otherwise, or the kit's clock
  gates with their shift-mode condition, gives other figures (section
  10.1).
* Only static IR drop was analysed. Dynamic drop and electromigration were
  not checked.
* The SRAM timing and power are estimates (section 10.1). The setup and
  hold slacks at the SRAM pins and on the paths through the SRAMs are
  estimates too, because they use the typical-only Liberty at every corner
  and the constraints do not derate its checks. The sensor's power is the
  specification's figure and its views are the project's, so neither was
  measured on the macro.
* The DRC deck ran on the windows that the sign-off command draws,
  58 of 288 in the slice and 701 of 3,502 in the top in release-8, and 58
  of 288 and 735 of 3,675 in release-9, with no violation in any. The kit has no LVS deck and
  no antenna rules. LVS traced the metal to the cells' pins and extracted
  no device, and inside the top the slices and the sensor were traced to
  their pins only.
* Two engines were never analysed together, and no chip-level timing, drop
  or coupling over the engine was run.
