=====================
First synthesis run
=====================

1. Run
======

Both levels were synthesized from the RTL of commit ``f841356`` (slice RTL
``3eb76d7``) with the constraints and scripts of the same commit, by
``make synth-slice synth-top equivalence-slice``. Synthesis ran at the SS
corner (0.63 V, 100 C) with the RVT and LVT libraries. The slice holds its
six SRAMs as macros, and the top holds the eight slices as black boxes and
the supply sensor as a macro. Registers keep the names and polarity of the
RTL, and no flop without a scan twin was used.

2. Cell counts
==============

The counts below are taken from each level's cell report. Registers are
flip-flops only, and the sequential count adds the clock gates. Area is in
um2.

=============== ======== ========= ========== ====== ========= ===========
Level           Cells    Registers Sequential Macros Cell area Macro area
=============== ======== ========= ========== ====== ========= ===========
rxs_slice       30,102   5,828     5,915      6      4,223.9   9,104.5
rxs_top (own)   15,951   7,097     7,114      1      2,884.5   400.0
=============== ======== ========= ========== ====== ========= ===========

The slice is 11% above the planned 27,000 cells and the top's own logic is
14% above the planned 14,000. Both stay well below the limits of 54,000 and
28,000. No SLVT cell was used at either level (0% against the cap of 32%).
The slice has 1,060 LVT cells (3.5%) and the top has 55.

3. Queues per slice
===================

QUEUES_PER_SLICE may be 48 to 64. The slice was synthesized a second time
with 48 queues from the same commit, and the two runs compare as follows.

================= ========= ========= =========
QUEUES_PER_SLICE  Cells     Registers Cell area
================= ========= ========= =========
64 (planned)      30,102    5,828     4,223.9
48                28,055    5,252     3,862.5
================= ========= ========= =========

48 comes nearest to the planned 27,000 (1,055 cells above), against 3,102
above for 64. Each queue costs about 128 cells and about 21,900 cells do
not scale with the number of queues, so 27,000 would need about 40 queues,
which is below the accepted range. The change is for the RTL to make in
``rxs_pkg.sv``.

4. Timing at SS
===============

Synthesis estimates both levels to meet their clocks after layout, the
slice by 1 ps at 1,176 ps and the top by 6 ps. The paths below are the
worst of the synthesis timing report, which uses ideal clocks and fan-out
wire loads before any buffering or repair, so they show where layout will
have to work hardest.

The five worst clk paths of the slice are listed below.

==== ========= ====================================== ==============================================
No.  Slack ps  Start                                  End
==== ========= ====================================== ==============================================
1    -120.3    ``desc_replay`` (port)                 ``u_input.in_valid``
2    -41.0     ``u_input.in_len[1]``                  ``u_queue_state.g_queue[55].count_register[1]``
3    -39.2     ``u_queue_state.enable_flags[8]``      ``u_refill.refill_req_pool[0]``
4    -37.0     ``u_input.in_len[1]``                  ``u_retry.entry_ready[0]``
5    -35.8     ``u_queue_state.enable_flags[8]``      ``u_refill.refill_req_queue[3]``
==== ========= ====================================== ==============================================

``desc_replay`` arrives 706 ps into the cycle (the slice's port budget)
and still drives 63 loads before the input register, so it should be
registered alone or decoded into fewer loads. The paths from
``u_input.in_len`` and ``enable_flags`` run through the queue state and
refill arbiter in one cycle.

The five worst clk paths of the top are listed below.

==== ========= ============================================ ============================================
No.  Slack ps  Start                                        End
==== ========= ============================================ ============================================
1    -32.3     ``u_dispatch.returned[0]``                   ``u_dispatch.used[5]``
2    65.9      ``u_refill.g_request_queue[0].fill[0]``      ``u_refill.refill_req_pool[1]``
3    66.6      ``u_refill.g_request_queue[0].fill[0]``      ``u_refill.refill_req_qid[5]``
4    79.0      ``u_dispatch.returned[0]``                   ``u_dispatch.u_replay_arbiter.after_last[4]``
5    80.3      ``u_refill.g_request_queue[0].fill[0]``      ``u_refill.skid_qid[5]``
==== ========= ============================================ ============================================

The summary lines of the slice's report read:

.. code-block:: text

   cells 30102
   registers 5828
   area 13328.365
   worst slack -120.2911
   total negative slack -12556.9235

5. Equivalence
==============

The slice netlist was proved equal to its RTL, with the six SRAMs compared
at their pins. The same check was run once on a copy of the netlist in
which one AND2 gate had been replaced by an OR2, and it reported the
designs as not equivalent (exit 1), naming the chip enable of
``u_cache.g_sram[0]`` as the first output that differs.

6. Open points
==============

* The top netlist was not checked for equivalence, and neither level has
  scan chains yet. Once chains are stitched, the slice check must hold
  ``scan_en`` at 0 and leave ``scan_out`` out of both designs.
* The constraints were read by the timer on both netlists in func, shift
  and layout mode without warnings. The only unconstrained endpoints are
  the top registers fed by the slices' black boxes (4,136). In shift mode
  the timer passes no clock edge through a clock gate whose test enable is
  held at 1, so the 1,536 data registers of the slice's write buffer,
  which sit behind such gates, are untimed there. Sign-off times them.
* The early sign-off check of the constraints was not run, because the
  sign-off configurations of both levels do not exist yet.
* The counts move by a few percent with small RTL changes. The slice went
  from 30,591 to 30,102 cells between ``ee5e8bf`` and ``3eb76d7``.
