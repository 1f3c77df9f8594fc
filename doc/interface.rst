==========================================
Khatanga-RXS interface and register manual
==========================================

1. Overview
===========

Khatanga-RXS takes one receive descriptor per clock from the classifier,
gives the packet one to three host buffers from the pools of its queue, and
sends one 256-bit fragment record per descriptor to the DMA write engine.
The block is built in two products from the same RTL, which differ only in
QUEUES_PER_SLICE: release 1.0 (384 queues) with 48 queues a slice, and the
512-queue derivative (rxs512) with 64. In both, eight slices serve the
queues. Slice ``s`` serves every queue whose number has ``s`` in its three
low bits, and knows the queue by its local index ``qid[8:3]``. In release
1.0, queue numbers 384 to 511 fit the 9-bit queue field but have no queue,
and their descriptors give status error. In rxs512 every queue number has a
queue. Each queue has a small, a medium and a large pool, and each slice
caches up to eight host addresses per queue and pool. Host addresses arrive
in groups of four from the DMA read engine on request.

The values that depend on the queue count are listed below. Every other
value in this manual holds for both products.

=============================== ================== ================== =======
Value                           Release 1.0        rxs512             Section
=============================== ================== ================== =======
QUEUES_PER_SLICE                48                 64                 7.1
queues                          384                512                3.1
queue numbers with a queue      0 to 383           0 to 511           3.1
local index ``qid[8:3]``        0 to 47            0 to 63            8
status error for the number     queue numbers 384  none (cannot       5.1
                                to 511             occur)
pause_queue of the block        384 bits           512 bits           3.3
pause_queue of a slice          48 bits            64 bits            8
SRAM words in use               48 of 64 in each   64 of 64 in each   5.2
                                of a slice's six   of a slice's six
CONFIG                          0x0000_0830        0x0000_0840        7.1
QUEUE(q) registers              0x1000 to 0x15FC   0x1000 to 0x17FC   7.1
QUEUE range of reg_index        0 to 47            0 to 63            8
=============================== ================== ================== =======

All transfers use valid/ready handshakes. A transfer takes place on a rising
clock edge at which both valid and ready are high. Outside a reset, every
valid stays high with its data stable until its transfer, except that the
classifier withdraws a descriptor of a paused queue (section 3.3). Every
output named in this document is driven from a register.

2. Clocks and resets
====================

The block has four clocks, each with its own active-low reset. Every reset
may be asserted asynchronously and is released inside the block through a
two-stage synchronizer of its own clock. A reset must be held low for at
least eight cycles of its clock, and every clock must run while any reset is
asserted. The assertion reset_width in each reset synchronizer checks the
first rule in simulation. It fails when a port is released after fewer than
eight rising edges of its clock at which it was sampled low, and it is
disabled in test mode.

The clocks are listed below.

========== ========= ============================================ ============
Clock      Frequency Relation                                     Reset
========== ========= ============================================ ============
clk        850 MHz   core clock                                   rst_n
axi_clk    425 MHz   clk divided by two, rising edges aligned     axi_rst_n
fab_clk    1.0 GHz   asynchronous                                 fab_rst_n
sns_clk    25 MHz    asynchronous, also clocks the supply sensor  sns_rst_n
========== ========= ============================================ ============

In scan shift mode (``test_mode`` high, ``scan_en`` high) every clock runs at
100 MHz and the reset synchronizers are bypassed.

3. Ports
========

3.1 Descriptors
---------------

Descriptors arrive on the clk domain. The block accepts at most one per
cycle.

=============== ===== ====== ===============================================
Port            Width Dir    Meaning
=============== ===== ====== ===============================================
desc_valid      1     in     a descriptor is presented
desc_ready      1     out    the block accepts a descriptor in this cycle
desc_qid        9     in     queue number, 0 to 383, or 0 to 511 in rxs512
desc_len        14    in     packet length in bytes
desc_tag        16    in     opaque tag, returned in the record
=============== ===== ====== ===============================================

desc_ready is a register. It is low while the core domain is in reset,
while the record queue has no credit left for one more packet (section
5.5), and for one cycle whenever a slice is given a replay slot (section
5.6). It never depends on desc_valid in the same cycle.

3.2 Records
-----------

=============== ===== ====== ===============================================
Port            Width Dir    Meaning
=============== ===== ====== ===============================================
rec_valid       1     out    a record is presented
rec_ready       1     in     the DMA write engine takes the record
rec_data        256   out    the record, section 4
=============== ===== ====== ===============================================

rec_valid stays high and rec_data stays stable until the record is taken.
rec_ready may stay low for any time. Because of the credit rule it never
stops a packet inside the block, it only stops new descriptors.

3.3 Pause
---------

pause_queue[q] (out; 384 bits in release 1.0, 512 bits in rxs512) is high
while queue ``q`` must not be presented (section 5.6). It is a level, one
bit per queue. A descriptor of queue ``q`` can still be accepted at the two
rising edges of clk after the edge at which pause_queue[q] rises, and at
none later. A classifier that registers the pause bits and drives
desc_valid from a register meets this. The slice allows for six
descriptors of a queue after it decides to pause it (the pause loop), which
covers this reaction.

3.4 Refill request and response
-------------------------------

A slice asks for four more addresses of one queue and pool with a refill
request. The DMA read engine answers each request with exactly one response
that carries the same queue, pool and tag, and four 64-bit host addresses.
Responses may come back in any order and after any delay.

================== ===== ====== ============================================
Port               Width Dir    Meaning
================== ===== ====== ============================================
refill_req_valid   1     out    a request is presented
refill_req_ready   1     in     the DMA read engine takes the request
refill_req_qid     9     out    queue number
refill_req_pool    2     out    0 small, 1 medium, 2 large
refill_req_tag     8     out    refill epoch (section 5.9)
refill_rsp_valid   1     in     a response is presented
refill_rsp_ready   1     out    the block accepts a response
refill_rsp_qid     9     in     queue number of the request
refill_rsp_pool    2     in     pool of the request
refill_rsp_tag     8     in     tag of the request
refill_rsp_addr    256   in     four host addresses, address i in bits
                                64i+63 to 64i
================== ===== ====== ============================================

refill_rsp_ready is one registered bit for the whole block. It falls when
any slice's refill write buffer has three or fewer free entries, and rises
again when every slice has more. Responses that the block already accepted
are never lost.

3.5 Control (AXI4-Lite)
-----------------------

The control port is an AXI4-Lite slave on axi_clk with a 16-bit byte
address and 32-bit data. It carries the usual channels (``s_axi_aw*``,
``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``) with the signals
awvalid, awready, awaddr, wvalid, wready, wdata, wstrb, bvalid, bready,
bresp, arvalid, arready, araddr, rvalid, rready, rdata and rresp. There are
no protection signals. Address bits 1 and 0 are ignored.

The slave handles one access at a time. A write needs both its address and
its data, which may arrive in either order. A read and a write presented in
the same cycle are served read first. Write strobes apply byte by byte to
the writable fields. Responses are OKAY, or SLVERR for an unmapped address
and for an access cut short by a core reset (section 6.1).

3.6 Fabric pass-through
-----------------------

fabric_in (576 bits, in) is registered twice on fab_clk and leaves as
fabric_out (576 bits, out). The latency is exactly two fab_clk cycles. The
block does not read the bus. While fab_rst_n is low both stages hold zero.

3.7 Supply sensor
-----------------

The supply sensor macro is clocked by sns_clk. Its 10-bit code is captured
on every sns_clk rising edge and can be read in the SENSOR register.
droop_alarm (out) is the sensor's asynchronous alarm, buffered and not
registered, and reaches the port within 250 ps of the sensor's pin. Every
alarm pulse that reaches droop_alarm sets the sticky bit ALARM.seen,
however short, because a flop with an asynchronous set on axi_clk catches
the alarm's rising edge before it is synchronized. ALARM.live is the alarm
synchronized in two stages to axi_clk.

Let edge 1 be the first rising edge of axi_clk after the alarm falls, and B
the rising edge after which s_axi_bvalid of a write of 1 to ALARM.seen is
high. For a pulse that holds no rising edge of axi_clk, the bit stays set
when B is edge 5 or earlier and is cleared when B is edge 6 or later, and a
pulse that holds one rising edge, or two or more, brings both limits one or
two edges earlier.

3.8 Test
--------

========== ===== ==== ========================================================
Port       Width Dir  Meaning
========== ===== ==== ========================================================
scan_en    1     in   shift enable of every chain, also the clock gates' test
                      enable
test_mode  1     in   bypasses the reset synchronizers
scan_in    12    in   chain inputs
scan_out   12    out  chain outputs
========== ===== ==== ========================================================

Chains 0 to 7 run through slices 0 to 7, chain 8 through the top's clk
registers, chain 9 through axi_clk, chain 10 through fab_clk and chain 11
through sns_clk. In the functional mode scan_en and test_mode are low and
scan_out is undefined.

4. Record
=========

Every accepted descriptor gives exactly one record, whatever its outcome.
The bit map of rec_data is given below.

========== ========= ===========================================================
Bits       Field     Meaning
========== ========= ===========================================================
8:0        qid       queue number of the descriptor
22:9       len       desc_len
38:23      tag       desc_tag
40:39      status    0 ok, 1 dropped, 2 retry full, 3 error
42:41      count     number of buffers, 0 to 3
56:43      first     length of the first fragment in bytes
120:57     addr0     host address of buffer 0
122:121    pool0     pool of buffer 0
186:123    addr1     host address of buffer 1
188:187    pool1     pool of buffer 1
252:189    addr2     host address of buffer 2
254:253    pool2     pool of buffer 2
255        reserved  zero
========== ========= ===========================================================

Buffer fields at and above ``count`` are zero. With status ok, count is 1 to
3. Every other status has count 0 and first 0. For one buffer, first equals
len. For two or three buffers, buffers 0 to count-2 are large buffers that
are filled completely, first equals the large buffer size, and the last
buffer holds the tail of len - (count-1) x LARGE_SIZE bytes.

5. Operation
============

5.1 Buffer choice
-----------------

Let S, M and L be the buffer sizes of the SIZE registers. A packet of
length ``len`` is served as follows.

* len is 1 to S: one buffer from the small pool, else the medium, else the
  large pool.
* len is S+1 to M: one buffer from the medium pool, else the large pool.
* len is M+1 to L: one buffer from the large pool.
* len is L+1 to 3L: k = ceil(len/L) - 1 leading large buffers, and one tail
  buffer for the remaining t = len - kL bytes. The tail takes the smallest
  pool whose size holds t and that has a buffer, counting the k leading
  buffers against the large pool.

"Else" means that the pool has no cached address. A multi-buffer packet is
served only if the large pool holds k, or k+1 when the tail also falls back
to it. Addresses leave each pool in the order in which they arrived.

A packet that cannot be served gets no buffers, and its queue's policy
decides: drop (status dropped) or park (section 5.6). A packet with len 0,
len above 3L, or a local queue index at or above QUEUES_PER_SLICE gets
status error. The last case is a queue number of 384 to 511 in release
1.0. It cannot occur in rxs512, where the local index takes all 64 values.
A packet of a disabled queue gets status dropped. Status error takes
precedence over dropped, also for a disabled queue. A replayed or flushed
packet is checked again, so it can leave with status error.

Sizes must be non-zero with S < M < L. With other values every descriptor
still gives one record, but its buffers are not specified.

5.2 Address cache and refill
----------------------------

Each queue and pool has a ring of eight address slots with a head (the next
address to hand out) and a count (0 to 8). Addresses are appended in groups
of four to a half of the ring, so the free half is always whole when the
count is four or less. A slice keeps the rings of each pool in two SRAMs
of 64 words, one for each half of the ring, and each queue's half ring is
one word of four addresses at the queue's local index. The six SRAMs of a
slice (three pools, two halves) therefore use 48 of their 64 words in
release 1.0 and all 64 in rxs512.

A queue and pool requests a refill when it is enabled, has no refill
outstanding, has a count of four or less, and either its count is below the
pool's watermark or a packet has found too few addresses in it since its
last request. The second condition keeps a large pool that holds fewer
addresses than a three-buffer packet needs, but not fewer than its
watermark, from stalling its queue. Requests of one slice leave in the
order in which they are made. Across slices the order is free.

A packet marks a pool short only where it found too few addresses in it.
A packet that is served, after a fallback or not, marks no pool short. A
multi-buffer packet that is not served marks the large pool. It marks the
small pool only where its tail fits the small size and the small pool is
empty, and the medium pool only where its tail fits the medium size, the
medium pool is empty and the tail would not have gone to the small pool.

A response is accepted into the slice when its tag equals the current epoch
and its queue and pool has a refill outstanding. Its four addresses then
become available to packets from the next cycle on, even while they still
wait in the write buffer for their SRAM. Any other response is discarded and
counted (section 5.9).

5.3 Pipeline and latency
------------------------

A descriptor accepted at rising edge 0 has its record presented on rec_data
after rising edge 6, when the record queue is empty and no replay is
pending. The latency is the same for every slice and every outcome except
park. A queue can take a packet in every cycle, and back-to-back packets of
one queue see each other's updates. The block sustains one packet per cycle
of up to three buffers.

5.4 Ordering
------------

Records of one queue leave in the order in which the descriptors were
accepted, with three exceptions: a record with status retry full or error
can leave before records of its queue's parked packets, and after a policy
change from park to drop new packets can overtake the queue's parked
packets. Records of packets that never parked leave in acceptance order,
whatever else is parked. The order of a replayed record against other
queues is free.

5.5 Credits
-----------

The record queue holds 16 records besides the one on rec_data. desc_ready
is high only when the records already queued and the packets in flight
leave room for one more, so with rec_ready low the block takes 17
descriptors besides those that park. A packet that parks returns its
credit, and a replay takes one. desc_ready is registered and can rise one
cycle later than the credit count alone allows.

5.6 Park, pause and replay
--------------------------

Each slice has a retry buffer of eight entries. A park-policy packet that
cannot be served, or whose queue already has parked packets, is parked. It
takes a free entry and gives no record yet. If no entry is free it is
dropped with status retry full.

pause_queue[q] is high while queue ``q`` has a parked packet. While a slice
has six or fewer free entries (the pause loop), it also pauses every
park-policy queue of its own that is low: a queue is low when one of its
pools holds fewer addresses than its watermark, has a refill outstanding, or
has been found short by a packet since its last request. A queue whose
pools are full keeps running.

A parked packet becomes ready to replay in three cases: a response is
accepted for its queue, a response for its queue was accepted in or after
the cycle of the buffer choice that parked it (or that failed at its
replay), or the packet parked before it in the same queue is served. Only
the oldest entry of each queue can replay. A replayed packet passes the
buffer choice again. If it still cannot be served it returns to its place
and waits until it is ready again. A replay that fails after its queue
changed to drop policy leaves with status dropped.

A slice with a ready entry asks the top for a replay slot. The top grants
one slot per cycle at most, round robin over the slices, and ahead of the
classifier. A granted slot keeps desc_ready low for that cycle. A slice
has one request outstanding at a time. While the record queue has credits,
the oldest ready entry of a slice enters the slice's pipeline within 20
cycles of the response that made it ready, and each further ready entry of
the slice within 20 cycles of the one before.

5.7 Queue enable and policy
---------------------------

Every queue is enabled with drop policy after a core reset. Clearing a
queue's enable flushes it: its cached addresses are discarded, its parked
packets leave as records with status dropped, and a response that arrives
for an outstanding refill is discarded and counted. The parked packets
become ready when the disable takes effect (section 5.8) and leave within
the bound of section 5.6. Descriptors of a disabled queue give records with
status dropped. While a disabled queue still has parked packets, its new
descriptors park behind them (or get status retry full when no entry is
free), and leave with status dropped in their turn, so the queue's records
keep their order. QUEUE.idle is set once the queue is disabled and has no
parked packet and no refill outstanding. Software must wait for QUEUE.idle
before it reclaims the queue's host buffers or enables it again.

5.8 Requests that meet
----------------------

The outcome of requests that meet on one resource is given below.

==================================== ========================================
Requests in the same cycle           Outcome
==================================== ========================================
packet and response, same queue and  the packet sees the count before the
pool                                 response. A response accepted at the
                                     port at rising edge R serves the
                                     descriptors accepted from edge R+1
                                     on, and no earlier one
packet read and refill write, same   the packet reads, the write waits in
SRAM                                 the write buffer, which also answers
                                     reads of the word
two packets of one queue,            the second sees the first's update
back to back
replay and new descriptor, same      the replay goes first, the descriptor
slice                                waits (desc_ready low)
replay and new descriptor, same      a new descriptor parks behind the
queue                                queue's parked packets
two slices asking for a replay       round robin
two slices with a refill request     round robin, one per cycle
AXI read and write, same cycle       read first
write of SMALL_SIZE, MEDIUM_SIZE,    let B be the rising edge of clk after
LARGE_SIZE or WATERMARK and a packet which s_axi_bvalid of the write is
                                     high. A descriptor accepted before
                                     edge B+4 is served wholly with the old
                                     or wholly with the new value of each
                                     size (its error check, buffer choice
                                     and record). Every later one is
                                     served with the new values
queue disable and a packet of that   the packet sees the old or the new
queue in flight                      setting, and gives one record either way
core reset and an AXI access in the  SLVERR
bridge
==================================== ========================================

5.9 Refill epoch
----------------

The refill epoch is an 8-bit count held in the core domain. While rst_n
and axi_rst_n are both asserted it is cleared to 0, so after power-up it is
0 whichever reset is released first. A core reset alone advances it by
one, and a control reset alone leaves it unchanged. Two core resets fewer
than three clk cycles apart may advance it once.

EPOCH reads the epoch, and every refill request carries it in
refill_req_tag. A response whose tag is not the current epoch is discarded
and counted in STALE_RESPONSES. A response held over up to 255 core resets
alone can therefore never be taken for a newer request. A response to a
request made before an overlap of rst_n and axi_rst_n must not be
presented after that overlap. A reset asserted before the second rising
edge of the other reset's clock after that reset is released counts as
overlapping it, and leaves the epoch at 0 or 1.

5.10 Model-checked properties
-----------------------------

The rules of this section were checked in two Murphi models, a message model
of the classifier, one slice and the DMA read engine, and a cycle model of
the slice pipeline. Both use two queues of one slice, a small pool that
falls back to a large pool, and a retry buffer of two entries. The ring of
each queue and pool is scaled to four slots filled two at a time, so a pool
above half its ring can always serve the largest packet, as at full size.
The watermarks are 1 (small) and 2 (large), and the pause loop is one
descriptor. A packet needs either one buffer (small, else large) or three
large buffers. The 8-bit epoch is a count of at most two core resets. The
number of queues of a slice does not enter the models, so their results
hold for both products.

The models check the properties below.

=============================== =============================================
Property                        How it is checked
=============================== =============================================
no address given twice or lost  the addresses of each queue and pool carry
                                labels in supply order, and every served
                                packet must take the next label (a core reset
                                or a disable restarts the count)
records carry the supplied      the labels are read through the ring, the
addresses                       SRAM words and the write buffer
per-queue order                 a new packet may leave before a parked packet
                                of its queue only with status retry full or
                                drop policy, and a replay only as the oldest
one record per descriptor       every descriptor gives a record or a retry
                                entry, and every entry leaves
freedom from deadlock           no state without a transition (messages)
replay of parked packets        from every state, a state with no parked
                                packet is reachable (messages), and a
                                parked packet whose addresses are cached is
                                granted a replay slot within 3 cycles
                                (pipeline)
refill ring and write buffer    a response never finds a ring without a free
                                half, never overwrites a cached address, and
                                never overflows the write buffer
=============================== =============================================

The models found four faults in the rules as first written. Each is kept as
a switch of its model and becomes a bench test.

#. Without the second refill condition of 5.2 the slice deadlocks. Both
   queues hold two large addresses (the watermark) and a full small pool.
   Each takes a three-buffer packet, which parks. No pool is below its
   watermark, so no request is made and no response will wake the entries.
   The condition as written in 5.2 is needed and sufficient in the model.

#. A packet that parks behind its queue's parked packets can wait forever.
   A one-buffer packet of queue 0 parks with all pools empty. Both responses
   arrive, the first entry becomes ready, and a second packet of queue 0
   from the pause loop parks behind it. The first entry replays and is
   served. The pools now hold more than their watermarks, so no response
   follows and the second entry is never ready. The rule must be: when a
   replayed packet is served, the next parked packet of its queue becomes
   ready.

#. A response that arrives while a packet is between its buffer choice and
   its retry buffer write is lost as a wake-up. A three-buffer packet of
   queue 0 finds the large pool empty in the cycle in which a response is
   accepted, so it sees the count before the response (5.8). The short
   condition brings a second response in the next cycle, and the count
   reaches four before the packet is written to the retry buffer as not
   ready. No request follows and the entry waits forever with its
   addresses cached. The same holds for a replay that fails while a
   response arrives. The rule must be: a packet that parks, or returns after
   a replay, is ready when a response for its queue was accepted in or
   after the cycle of its buffer choice.

#. A packet of a disabled queue that still has parked packets leaves before
   them. Queue 0 has park policy and one parked packet. The queue is
   disabled, and before the parked packet is flushed a descriptor of queue 0
   from the pause loop gets status dropped at once. Its record precedes the
   older parked packet's record, which 5.4 does not allow. The rule must be:
   a packet of a disabled queue with parked packets parks behind them (or
   gets retry full), and every one of them leaves with status dropped.

The slice-wide pause of 5.6 leaves a weakness that is not a fault. A
park-policy queue with a large pool at its watermark is not low, so it keeps
running, and its three-buffer packets can park and meet a full retry buffer
outside the pause loop. Such packets get status retry full. Counting a pool
that was found short as low would pause them.

The models leave out the medium pool, two-buffer packets, the error status,
more than one slice (replay and refill round robin), the setting changes of
5.8 and the control reset. The message model treats each slice step as
atomic and allows one record in the record queue. The pipeline model has no
core reset, no record credits (rec_ready stays high) and no pause loop (any
queue can be presented in any cycle). Its write buffer has three entries and
a full flag at one free entry, so the full-size skid of three responses is
not checked.

6. Resets of one domain
=======================

6.1 Core reset (rst_n)
----------------------

The slices, the record queue, the pause register, the refill ports and the
core registers return to their reset values. Cached addresses, parked
packets and packets in flight are abandoned, so software reclaims the
queues' host buffers. The epoch advances by one. While the core domain is in
reset desc_ready, rec_valid, refill_req_valid and refill_rsp_ready are low
and pause_queue is zero. s_axi_awready, s_axi_wready and s_axi_arready are
held low for every address, so a new access waits until the reset ends. An
access already in the register bridge is answered with SLVERR. The
outputs take these values by the fifth rising edge of clk after rst_n
falls. A transfer of a descriptor, record, refill request or response at a
rising edge after rst_n falls is abandoned with the packets in flight.

6.2 Control reset (axi_rst_n)
-----------------------------

The AXI4-Lite slave, the sensor code register and ALARM return to their
reset values, and an access in progress is abandoned. A write cut by a
control reset may or may not take effect. The master must be reset with
it. The core domain keeps running. While axi_rst_n is in effect every AXI
ready and valid output is low.

6.3 Fabric reset (fab_rst_n)
----------------------------

Both fabric stages hold zero, so fabric_out is zero during the reset and for
two fab_clk cycles after it.

6.4 Sensor reset (sns_rst_n)
----------------------------

The capture register clears, and SENSOR.valid stays low from the reset until
the first capture after it, so a reset value is never read as a
measurement. droop_alarm still follows the sensor.

7. Registers
============

7.1 Address map
---------------

Registers are 32 bits wide. Unlisted addresses read zero and answer SLVERR.

============== ================== ====== ========================================
Address        Name               Access Contents
============== ================== ====== ========================================
0x0000         ID                 RO     0x5258_0100
0x0004         CONFIG             RO     [7:0] QUEUES_PER_SLICE, [11:8] slices
0x0010         SMALL_SIZE         RW     [13:0] small buffer size, reset 256
0x0014         MEDIUM_SIZE        RW     [13:0] medium buffer size, reset 2048
0x0018         LARGE_SIZE         RW     [13:0] large buffer size, reset 4096
0x001C         WATERMARK          RW     [1:0] small, [9:8] medium, [17:16]
                                         large; each is the watermark minus
                                         one (1 to 4), reset 1 (watermark 2)
0x0020         EPOCH              RO     [7:0] refill epoch
0x0024         STALE_RESPONSES    RO     [31:0] responses discarded for their
                                         epoch, wraps
0x0030         SENSOR             RO     [9:0] code, [16] valid
0x0034         ALARM              RW1C   [0] seen (write 1 to clear), [1] live
                                         level (RO)
0x1000+4q      QUEUE(q)           RW     [0] enable, [1] policy (0 drop, 1
                                         park), [8] idle (RO), [9] paused (RO)
0x2000+32s+4i  COUNTER(s, i)      RO     slice s event counter i, wraps
============== ================== ====== ========================================

QUEUE(q) exists for queues whose local index q[8:3] is below
QUEUES_PER_SLICE. In release 1.0 these are queues 0 to 383 at 0x1000 to
0x15FC, and the addresses 0x1600 to 0x17FC are unlisted. In rxs512 every
queue from 0 to 511 has its register, at 0x1000 to 0x17FC.

CONFIG reads 0x0000_0830 in release 1.0 (48 queues a slice, eight slices)
and 0x0000_0840 in rxs512 (64 queues a slice). ID reads 0x5258_0100 in
both products, so software tells them apart by CONFIG.

7.2 Slice counters
------------------

Each slice has eight 32-bit event counters, cleared by a core reset.

== =============== ==========================================================
i  Name            Counts
== =============== ==========================================================
0  OK              records with status ok
1  DROPPED         records with status dropped
2  RETRY_FULL      records with status retry full
3  ERROR           records with status error
4  PARKED          packets parked, each counted once
5  REPLAYED        replays that were served
6  DISCARDED       responses for a queue and pool with nothing outstanding
7  REQUESTS        refill requests made
== =============== ==========================================================

7.3 Register timing
-------------------

The core registers are SMALL_SIZE, MEDIUM_SIZE, LARGE_SIZE, WATERMARK,
STALE_RESPONSES, QUEUE and COUNTER. An access of a core register crosses
the register bridge into the clk domain and back. Since axi_clk is clk
divided by two with aligned edges, the bridge is synchronous and its
latency is fixed. A write takes effect before its write response is sent.

ID, CONFIG, EPOCH, SENSOR and ALARM are answered in the axi_clk domain. A
core reset clears STALE_RESPONSES with the other core registers, and never
cuts an access to these five.

8. Slice interface
==================

The slice is hardened once and placed eight times. Its module is rxs_slice
in both products, and its ports are the same in both, except that
pause_queue has one bit for each local queue and reg_index addresses one
QUEUE for each local queue. Its number comes from the pins slice_id, tied at
the top. Every slice output is registered inside the slice, and every slice
input is registered by the slice before use, except clk, rst_n and the
scan ports. The settings cfg_* may change while descriptors flow. The slice
serves each packet with one value of each size, as section 5.8 gives.

==================== ===== ==== ===============================================
Port                 Width Dir  Meaning
==================== ===== ==== ===============================================
slice_id             3     in   this slice's number
cfg_small_size etc.  14    in   SMALL_SIZE, MEDIUM_SIZE, LARGE_SIZE
cfg_watermark        6     in   WATERMARK fields, two bits a pool
desc_valid           1     in   descriptor broadcast, for the slice in qid[2:0]
desc_replay          1     in   replay slot for the slice in desc_qid[2:0]
desc_qid, len, tag   9..16 in   descriptor fields
rec_valid, rec_data  257   out  record; rec_data is zero when rec_valid is low
credit_return        1     out  a packet parked, its credit returns
replay_request       1     out  the slice has an entry ready to replay
pause_queue          48/64 out  pause bits of the local queues (release 1.0/
                                rxs512)
refill_req_valid     1     out  refill request of this slice
refill_req_grant     1     in   the top takes the request
refill_req_queue     6     out  local queue index
refill_req_pool      2     out  pool
refill_rsp_valid     1     in   response broadcast, epoch already checked
refill_rsp_qid       9     in   queue number, slice in bits 2:0
refill_rsp_pool      2     in   pool
refill_rsp_addr      256   in   addresses
refill_rsp_full      1     out  three or fewer free write buffer entries
reg_valid, reg_write 2     in   register access
reg_slice            3     in   addressed slice
reg_index            7     in   QUEUE(local index) at 0 to 47, or 0 to 63 in
                                rxs512; counters at 64 to 71
reg_wdata            2     in   enable and policy
reg_ack, reg_rdata   33    out  read data; zero when reg_ack is low
==================== ===== ==== ===============================================

The record queue merges the slices' records with an OR, because at most one
slice has rec_valid high in a cycle.
