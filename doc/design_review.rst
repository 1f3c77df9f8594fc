==================================
Khatanga-RXS design review results
==================================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Every finding below was fixed in the
specification before the RTL was written. The last column names the bench
run (``+test=NAME`` of the top-level testbench), the model or the flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two queues of one slice park back to back, and the five or six
       descriptors still in flight after each pause overflow the eight retry
       entries. Nine queues with one packet each do the same.
     - high
     - The pause loop of six descriptors is stated. A slice pauses its low
       park-policy queues while six or fewer entries are free, and a packet
       that still finds no entry leaves with status retry full and is
       counted.
     - bench run park, message model
   * - D2
     - Parked packets replay only in idle cycles, so under continuous
       traffic they wait for ever, and sixteen parked packets that hold
       record credits stop every queue.
     - high
     - A parked packet returns its credit and takes one again at replay. A
       slice with a ready entry asks for a slot, which the top grants ahead
       of the classifier. The wait is bounded at 20 cycles.
     - bench run park, message model
   * - D3
     - A three-buffer packet takes a second cycle, and its record meets the
       next packet's record in the merge.
     - high
     - Every packet takes one cycle. It reads at most one word of each SRAM,
       because three consecutive slots of a pool lie in two words of two
       SRAMs.
     - bench run three_buffer
   * - D4
     - A refill_rsp_ready decoded per slice needs 650 + 650 + 35 ps against
       1,176 ps, and a registered ready learns of a full buffer too late.
     - high
     - refill_rsp_ready is one registered bit. It falls when any write
       buffer has three or fewer free entries of its six.
     - bench run refill, flat timing
   * - D5
     - The record as first listed held 257 bits, and the DMA write engine
       could not split a packet from it.
     - medium
     - desc_tag is 16 bits and the record holds the first fragment's length,
       255 bits in all.
     - record checker of every run
   * - D6
     - A refill response held over a core reset is taken for a newer
       request, so addresses are given twice or lost.
     - high
     - Requests carry an epoch that changes at each core reset. A response
       of another epoch, or for a pool with nothing outstanding, is
       discarded and counted.
     - bench run core_reset, message model
   * - D7
     - AXI accesses during another domain's reset hang, or read a reset
       value as a measurement.
     - high
     - The core reset holds AWREADY, WREADY and ARREADY low for every
       address, an access inside the bridge gets SLVERR, and the sensor code
       has a valid bit that a sensor reset clears.
     - bench runs core_reset and sensor_reset
   * - D8
     - A 66 um spine cannot route the 1,530 wires that pass the sensor.
     - high
     - The spine is about 90 um wide. The fabric bus runs on M7 and the rest
       on M5 and M3 beside the sensor.
     - congestion map of the top's first global route

2. Cases from the second review
===============================

A second reading of the plan and the requirements gave the cases below.
Each one held for the plan and was fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A large pool at or above its watermark holds fewer addresses than a
       three-buffer packet needs. The packet parks, no refill is requested
       and the queue hangs.
     - high
     - A pool also requests a refill when a packet has found too few
       addresses in it since its last request.
     - bench run refill, message model
   * - E2
     - One park-policy queue without host buffers fills the retry buffer,
       and the slice-wide pause then stops every park-policy queue of the
       slice.
     - medium
     - The slice-wide pause covers only park-policy queues that are low (a
       pool below its watermark or a refill outstanding). Queues with full
       pools keep running.
     - bench run park
   * - E3
     - The top's IR-drop check carries no load for the eight slices, whose
       SRAMs are hidden in their abstract.
     - high
     - The top's power and IR checks take each slice's own measured power,
       SRAMs included, at its supply pins.
     - top sign-off run (not run yet)
   * - E4
     - A one-bit epoch matches an old response again after two core resets.
     - high
     - The epoch is eight bits and kept in the axi_clk domain outside the
       core reset, so 255 core resets pass before a value repeats.
     - bench run core_reset
   * - E5
     - Disabling a queue leaves its cached addresses and parked packets
       undefined, so a re-enabled queue writes to freed host memory.
     - medium
     - Disable is a flush. Cached addresses are discarded, parked packets
       leave as dropped, a late response is discarded, and QUEUE.idle tells
       software when it may reclaim the buffers.
     - bench run park
