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
     - top-signoff-1 (IR drop passed on all four rails)
   * - E4
     - A one-bit epoch matches an old response again after two core resets.
     - high
     - The epoch is eight bits, held in the core domain and cleared only
       while both resets are asserted, so 255 core resets pass before a
       value repeats.
     - bench run core_reset
   * - E5
     - Disabling a queue leaves its cached addresses and parked packets
       undefined, so a re-enabled queue writes to freed host memory.
     - medium
     - Disable is a flush. Cached addresses are discarded, parked packets
       leave as dropped, a late response is discarded, and QUEUE.idle tells
       software when it may reclaim the buffers.
     - bench run park

3. Review of the spine register bands
=====================================

The change of the plan that placed the top's spine registers in bands and
moved the fabric stages (section 5.5 of the plan) was reviewed against the
requirements and the plan alone, with repaired wire taken at 1.1 ps/um.
The findings are below with the measured outcome on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The pause band of slices 4 to 7 at 257 um is 720 um from pair 3, so
       the top's side takes about 850 ps against the slice's 706 ps port
       budget.
     - high
     - The band moved to 339 um, where the top's share of the far pair's
       pause hop is within the pause group's 685 ps budget and the pause
       ports keep room (section 4, G-findings).
     - top-route-11, make flat-timing
   * - F2
     - The record merge, the refill request arbiter, the ready register, the
       replay requests and the core reset synchronizer also cross the die
       within a cycle from the strips.
     - high
     - The ready register stands in the refill response band, which the
       plan now lists. The other paths meet at sign-off and flat, with the
       repairs' wire faster than the review's figure.
     - top-route-7, make flat-timing
   * - F3
     - Four responses, not three, can still arrive after a slice computes
       its full flag, and the fourth overflows the write buffer.
     - high
     - None needed. The flag is registered from the level after the
       current write, so the response written in the same cycle is already
       counted, and three arrive after it. The plan now says so.
     - bench run refill (back-to-back responses)
   * - F4
     - The register bus band at 512 um would lie in the sensor's halo with
       the sensor at mid-die.
     - medium
     - None needed. The sensor sits in the channel between pairs 1 and 2,
       from 522.8 to 542.8 um, and its halo starts at 517.8 um, above the
       band. The plan now gives the sensor's place.
     - floorplan checks of the top (halo free of cells)
   * - F5
     - At 0.9 to 1.1 ps/um the droop alarm takes 454 to 554 ps.
     - high
     - The alarm runs on a 0.16 um M7 wire at 0.16 um spacing with three
       repeaters and took 217 ps at SS at sign-off.
     - top-route-5
   * - F6
     - Sections 4 and 7 of the plan still placed the descriptor register
       and the pause register in the bottom strip, and the reference of the
       I/O delays was not stated.
     - low
     - Both sections were corrected, and the plan states that port delays
       count from the mean clock arrival at the registers.
     - this review

4. Review of the port budgets and clock balance
===============================================

The change of the plan that shares each slice hop by pin group, moves the
far pause band and the record merge's last gate, balances the top to the
slices' mean insertion and gives the SRAMs clock taps of their own
(sections 5.5, 5.6 and 6 of the plan) was reviewed against the
requirements and the plan alone. The findings are below with the outcome
on the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The top closes against each budget less 20 ps, 9.6 to 14.6 ps above
       the shares that set the budgets, while a share moved by up to 20 ps
       from one route to the next.
     - medium
     - None needed. The shares moved while the top was closed against the
       slices' own views and left free hops alone. Closed against the
       budget view, the top's worst share stays 41.6 to 151.6 ps inside its
       budget, and flat timing checks every group on every instance.
     - top-route-13, make flat-timing
   * - G2
     - The descriptor budget, 725.4 ps plus 30 ps, rounds up to 760 ps,
       not 755 ps.
     - low
     - Kept at 755 ps, and the plan says so. The top's descriptor share is
       97.8 ps inside it and the slice's 63.1 ps inside its 386 ps
       (top-route-13).
     - make flat-timing
   * - G3
     - The clocks are balanced at SS only. Where slice taps are padded the
       top's registers can run behind the slices at FF, and slice outputs
       have no hold budget.
     - medium
     - None needed. The taps were never padded in the routed top, whose
       registers run 24 ps ahead of the slices at FF. Hold across every
       slice pin is checked flat at SS and FF in both modes.
     - make flat-timing (hold at FF)
   * - G4
     - Padding the taps of one pair alone would take time from that pair's
       hops.
     - medium
     - All four taps are padded to one target together, never one alone.
       The plan now says so.
     - this review
   * - G5
     - At FF a 40 ps SRAM lead shrinks to about 20 ps against the SRAM's
       50 ps input hold, and a late leaf can leave no tap inside the
       window.
     - medium
     - SRAM input hold is repaired and checked at FF with the slice's own
       paths, alone and flat. The leads landed from 15.0 to 58.3 ps at SS.
       The SRAM's 50 ps comes from its typical-only view and is an
       estimate, which the plan now says.
     - slice sign-off (hold at FF), make flat-timing (SRAM lead)
   * - G6
     - The plan gives no window for the port registers around the mean
       arrival, from which the budgets count.
     - medium
     - Sign-off's clock check holds every port register within 5% of the
       period of the mean arrival, at each level. The own check holds every
       flop within that bound, flat too.
     - sign-off (clocks), make targets-clocks
   * - G7
     - The far pair's scan ports cannot meet 60% of the functional period.
     - low
     - None needed. In function mode scan_in and scan_out carry no paths
       and scan_en and test_mode are held constant. The plan now says so.
     - sign-off (sdc, exceptions)
   * - G8
     - The droop alarm's wire delay is not derived in the plan.
     - low
     - The alarm's 250 ps is a maximum delay checked flat at SS and FF.
       Its wire rule was chosen from a trial of eight rules.
     - top-route-5, make flat-timing (alarm)

5. Review of the 512-queue derivative's plan
============================================

The plan of the 512-queue derivative rxs512 (64 queues a slice, one define
on release 1.0's RTL) was reviewed against the requirements, and the
findings below come from that review. The last column gives the run or
check that covers each finding and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A renamed slice cannot pass the levels check. The plan named the
       derivative's slice cell rxs512_slice, but rxs_top instantiates
       rxs_slice eight times, all sources import rxs_pkg, and the flow
       finds the slice by its literal name. The levels check matches the
       macro name with the block run's top module.
     - high
     - The module and cell names stay rxs_slice and rxs_top in both
       products. The sign-off names and the design files are rxs512_slice
       and rxs512_top, and the build folder (build/rxs512) and the
       hand-off folders are named by the product.
     - rxs512-signoff-1: SIGNOFF PASS of rxs512_slice and rxs512_top, the
       top's levels check passing on the rxs512_slice run
   * - H2
     - The own checks would test the 48-queue design under the
       derivative's name. The x-check, the counter carry test and the
       simulation took release 1.0's design files or rxs_pkg.sv directly,
       with no define. The placed slice's x-check bound a 48-bit pause
       wire to the 64-bit port and drove only queues index % 48.
     - high
     - Every tool and own check takes its files and defines from the
       product's design file. Every bench and check prints the elaborated
       queue count and fails unless it is the product's.
     - Each own check on rxs512 printed ``queues: 512`` and passed
       (rxs512-top-route-3: bench, x-checks, counter carry, equivalence,
       scan shift, flat timing), and make queue-count-fault saw the bench,
       the x-checks, the counter carry test and the netlist count each
       fail on the other product's count
   * - H3
     - The thinnest top path grows with the die. refill_rsp_valid to the
       response gate's enable has +0.7 ps at SS in release 1.0. Its band
       stood at 0.78 of the die height, so a die about 20 um taller
       lengthens the wire from the port to the band by 4 to 7 um, which is
       4 to 8 ps.
     - high
     - A band that serves an edge interface keeps a fixed distance from
       that edge, the place that release 1.0's die gave it: the refill
       response band 226.08 um below the top edge, the descriptor band
       411.05 um and the far pause band 339.11 um above the bottom edge.
       The longer die falls on the hops to the slices.
     - rxs512-signoff-1: the response gate has +29.1 ps at SS (release
       1.0: +0.7 ps), its data 2.4 ps later and its clock 30.7 ps later
   * - H4
     - A re-derived record budget leaves the slice's side negative.
       Release 1.0's record group kept 5.3 ps on the slice's side and
       44.1 ps on the top's side, and the far pair's hop grows by about
       15 um (14 to 17 ps).
     - high
     - A group whose slice side kept under 15 ps keeps its budget, and
       the top absorbs the longer hop from its margin.
     - Flat timing of rxs512-top-route-3: every group on every instance
       inside its budget, the record group 10.2 ps on the slice's side and
       79.2 ps on the top's (plan, section 9.4)
   * - H5
     - The pause turn into the bottom-left strip grows by a third. All 512
       pause bits turn west into the bottom-left strip, where release
       1.0's first global routes had overflow.
     - medium
     - The first global route measures the pause turn and the sensor cut.
       No overflow is the bar, and a wider bottom strip is the fallback.
     - rxs512-top-route-1 to 3: the pause turn overflowed no gcell in any
       global route, and the sensor cut 3, 1 and 4 gcells, which the
       detailed route of rxs512-top-route-3 cleared

6. Review of the derivative's first full pass
=============================================

The derivative's first full pass (README, the plan's section 9, the
record rxs512-signoff-1, its design files, sign-off configurations and
layout pictures) was reviewed without a flow run. The findings and their
outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's section 9.4 derives the derivative's slice budgets, but
       the slice was laid out and signed off on release 1.0's, so the
       hand-off budgets and the signed-off slice would disagree once the
       derived ones were handed off.
     - high
     - The product's design file lists its constraints, and a budget SDC
       read after release 1.0's was tried. The derived budgets, a raised
       reset budget and an even split of each group's spare time were
       each laid out. No top on them closed, and trials with swapped
       slice views tied the top's result to the slice's layout. Release
       1.1 keeps release 1.0's budgets for the derivative, so the hand-off
       budgets and the signed-off slice agree. The budget table names its
       product, and flat timing refuses another product's table. The
       derivative's own budgets stay open (signoff/pending).
     - rxs512-top-route-4 to -7; make PRODUCT=rxs512 flat-timing-fault
       (budget table of rxs refused); release-5
   * - S2
     - The derivative's sign-off ran stage by stage in its layouts' build,
       without the release bars and without a clean clone.
     - high
     - Release 1.1 from a clean clone with make signoff-rxs512, which now
       runs the sign-off command with --release, and the SHA-256 of the
       final files recorded.
     - release-5
   * - S3
     - A comment in the top's pause unit names 512 queues, which is wrong
       for release 1.0.
     - low
     - The banner names the queue parameter. Release 1.0's rebuilt final
       DEF and netlists equal release-3's.
     - release-5
   * - S4
     - The two products' sign-off configurations repeat most of their
       lines, so a change to one can miss the other.
     - medium
     - make config-drift, in CI, fails on any difference but the
       product's own lines, and holds the slice budgets of each
       configuration to its product's constraints. It was seen failing on
       a planted driver change and a planted budget (make
       config-drift-fault), and once on a stale budget table.
     - make config-drift and config-drift-fault
   * - S5
     - The derivative slice's hold is +1.7 ps at FF (desc_qid[2] to
       in_valid), and the top's clk skew rose from 28.0 to 41.2 ps,
       without a stated cause.
     - medium
     - The slice's hold is set by the clock. An input may change 20 ps
       before the slice's mean arrival, in_valid's register is clocked
       35 ps after it, and the 71 ps path has no hold buffer. The budgets
       change only maximum delays. On a slice laid out on the derived
       budgets the path had +19.0 ps, from its new tree and repair. The
       top's skew is set by the bottom strip's free-running branch, 35 ps
       before the mean, which the tree script's padding left 38.6 ps short
       of its level. Padding ahead of the free buffers was tried and not
       kept, because other branches moved as far.
     - release-5; rxs512-top-route-8 (41.2 ps against 32.8 and 37.2 ps
       in the trials)
