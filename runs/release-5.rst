=====================================================================
Run release-5: release 1.1 (rxs512) from a clean clone, release bars
=====================================================================

1. Run
======

A fresh clone of commit 3d9f5cd, with an empty build folder, ran ``make
signoff-rxs512`` and then ``make handoff-rxs512``, on eight sign-off jobs
and release 1.0's thread counts. ``make signoff-rxs512`` now runs ``signoff
run --release`` on each level, which plants the two release faults of its
configurations (the counter carry test's stuck bit in the slice's, the
short core reset in the top's) and requires that nothing is open. Beside
it, release 1.0's layouts of both levels were rebuilt in the same clone
(``make synth place-slice route-slice views-slice sensor-gds place-top
route-top``). Only one top sign-off ran at a time.

The derivative is laid out on release 1.0's slice budgets. Its own
budgets (the plan, section 9.4) were laid out in rxs512-top-route-4 to -7
and did not close, so this commit lists only release 1.0's slice SDC in
the derivative's design file, and the layouts are those of
rxs512-slice-route-1 and rxs512-top-route-3.

The layouts took 9 min and the hand-off views 16 min. The slice's
sign-off took 16 min and the top's 66 min, and the project's checks
followed. Release 1.0's layouts, beside them, took 9 min.

2. Results
==========

Both derivative levels give SIGNOFF PASS with the release bars, and every
project check passes with the derivative's queue count::

  SIGNOFF PASS rxs512_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rxs512_top: 31 passed; not applicable: frozen, antenna, rebuilt
  queues: 512 in build/rxs512/checks/rxs_slice/placed.v (pause_queue[63:0] of rxs_slice)
  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 64 queues, 3 pools, 768 requests, 512 stale responses, 0 errors
  budget table: rxs512, from .../rxs512/targets/slice_port_budgets.csv
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed, targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

make handoff-check-fault, run on a second build of the same commit's
views with this run's sign-off reports, planted its 17 faults in copies of
the slice's and the sensor's views and saw each caught (the line ``fault
found`` 17 times). The faults check of each level planted its release
fault and saw it caught::

  counter_stuck_bit   the command exited with 2 and printed 'COUNTER(7, 0) reads'
  short_core_reset    the command exited with 2 and printed 'u_core_reset.reset_width'

The goals check held the outline to the locked goals (slice 28,497 um2 of
at most 28,600, top 355,298 um2 of at most 356,000), and the record checks
passed against runs/signoff.csv. Every figure of both reports equals
rxs512-signoff-1's, the first pass's sign-off of the same layouts: setup
+21.2 ps and hold +1.7 ps in the slice, setup +22.7 ps and hold +11.9 ps in
the top, static IR drop 0.29 and 0.42% in the slice and 1.43, 1.74, 0.61
and 0.69% in the top, power 44.0 and 389.4 mW.

The final files of the derivative, read from this run's build folder:

================================ ==================================================================
File (build/rxs512/flow)         SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    f8814b6981c5c179332eb7e2aa322ba171096c965a9710c47c13ebb6889eb430
rxs_slice/final/rxs_slice.v      1b91a9c43f6394cc560cf76a88de76b4c6f008c277e0edc00b713c50293d4e2b
rxs_slice/final/rxs_slice.gds    c4cc4ffaf851b739b148c2ab16a6bbdaf84c5829db79ca805849c78432a517d0
rxs_top/final/rxs_top.def        4b727614f3d34665c8f59e20b4abf210458f4070a3f4e4b4884ed7753a7f9804
rxs_top/final/rxs_top.v          01e4526a5fecf591f6665107a5863c33b43468464f16f6c7f703e5e209739c4e
rxs_top/final/rxs_top.gds        265384c46ba8e410f92f7d5ab1f270df95e8ab0bc029dc970cff8bd3a5c3a997
================================ ==================================================================

A second build of the same commit's derivative, in another folder, gave
the same final DEF of both levels. make handoff-rxs512 then ran in the
clone (23 min) and wrote the views into build/rxs512/handoff/, each
manifest naming product rxs512 and the clean commit 3d9f5cd. It wrote the
final files again from the same databases, and their SHA-256 did not
change. The checkout stayed clean.

3. Release 1.0 unchanged
========================

Release 1.0's final DEF and netlists, rebuilt in this clone, equal
release-3's byte for byte::

  ea8bad8863b1865bedab4b372a870df2027359fa1ce2e9180a654a30b2b98252  build/flow/rxs_slice/final/rxs_slice.def
  7284b599baaf0c9a457257123e0e739bafd5ecd2ed397ac7cb9404a706bcb44f  build/flow/rxs_slice/final/rxs_slice.v
  3394565b3ce962658820f092cbda4ca3218b49d2b3fb7074f5ab8451f77fe9db  build/flow/rxs_top/final/rxs_top.def
  01375bc7b2a49de93aa40637c01fde75272dc78fc2ca6c34a9e1432a3e260c70  build/flow/rxs_top/final/rxs_top.v

The SDC that release 1.0's slice and top stages read (the flow's
1_2_yosys.sdc and the slice's synthesis copy) is byte-identical to
commit 80a1f10's constraints/rxs_slice.sdc and constraints/rxs_top.sdc.
Since 80a1f10, release 1.0's constraints and locked limits are unchanged.
Its other inputs changed as listed below, none of them in what its
layouts read, as the hashes show.

================================= ==================================================
File                              Change since 80a1f10
================================= ==================================================
designs/rxs_slice.json,           the bench define RXS_PRODUCT_QUEUES=384, which every
designs/rxs_top.json              bench and check compares with the queue count
signoff/rxs_slice.toml,           a [[fault]] entry each with release = true (the
signoff/rxs_top.toml              counter stuck bit, the short core reset)
flow/rxs_top/config.mk            RXS_WIDE_LATE_NETS ?= 1, release 1.0's setting
flow/rxs_top/pdn.tcl,             straps placed from the spine's edge and bands at
flow/rxs_top/place.tcl            fixed distances, which give release 1.0's places
flow/rxs_top/report_grt.tcl       report lines only
rtl/rxs_top_pause.sv              banner comment
================================= ==================================================

4. Margins and their causes
===========================

The slice's thinnest margin is hold at FF, +1.7 ps at sign-off
(desc_qid[2] to u_input.in_valid). The project's timing of the same path
on the hand-off SPEF reads +2.0 ps::

  160.4  input external delay (-20 ps from the reference register's 180.4 ps)
  231.5  data arrival, 71 ps later through the port buffer and four gates
  215.6  clock at u_input.in_valid, 35.2 ps after the reference
  229.5  required, with 8 ps of uncertainty and 5.9 ps of hold time

The clock sets it: the capturing register hangs on a branch of the tree
that arrives 35 ps after the slice's mean, while an input may change 20 ps
before that mean, and the short path carries no hold buffer. The budgets
change only maximum delays. On the slice laid out on the derived budgets
(rxs512-slice-route-2) the same path had +19.0 ps, with its capturing
clock 31 ps after the mean and a hold buffer in the path, and that
slice's worst hold was +10.1 ps (refill_rsp_addr[240]).

The top's clk skew is 41.2 ps at SS (release 1.0: 28.0 ps). Its farthest
flops are the bottom strip's free-running branch, 35 ps before the mean,
which the tree's padding left 38.6 ps short of its level (record
rxs512-top-route-8, with the trials of a change to the padding).

5. Not run
==========

The derivative's own port budgets are not in this release (plan, section
9.4). Only static IR drop was analysed.

