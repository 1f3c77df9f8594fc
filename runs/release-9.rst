=====================================================================
Run release-9: release 1.1.2 (rxs512), the layouts of slice-route-6
=====================================================================

1. Run
======

A fresh clone of commit 208ef50, with an empty build folder, ran the
steps of ``make signoff-rxs512`` on eight sign-off jobs and the pinned
thread counts: synthesis, the layouts of both levels
(rxs512-slice-route-6 and rxs512-top-route-23, 17 min) and the hand-off
views (23 min). Its sign-off waited for the sign-off record of these
layouts, written meanwhile in the development build with ``--record``
(commit def6075), and the clone was advanced to that commit, which
changes only runs/, signoff/pending and the new scripts/gds_hash.py. The
sign-off command with ``--release`` then ran on the slice (22 min), and
the project's checks followed while the other product's top sign-off ran.
The hand-off check among them failed on every item that compares the
hand-off timing with the top's sign-off, which had not run yet.

The top's first sign-off ran beside release 1.0.2's, and the machine ran
out of memory 8 minutes in: the kernel killed the sign-off command's own
process (16 GB). The top's sign-off then ran alone (62 min, from 08:01 to 09:03), and the
targets and the hand-off check ran again after it.

2. Results
==========

Both levels give SIGNOFF PASS with the release bars, each level's
release fault caught::

  SIGNOFF PASS rxs512_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rxs512_top: 31 passed; not applicable: frozen, antenna, rebuilt
  counter_stuck_bit   the command exited with 2 and printed 'COUNTER(7, 0) reads'
  short_core_reset    the command exited with 2 and printed 'u_core_reset.reset_width'

The top's routing and DRC checks, which failed release-7 on the droop
alarm's wide wire, pass (0 violations, the deck on 735 of 3,675 windows).
The sign-off figures: setup +29.2 ps and hold +10.9 ps in the slice, setup
+4.7 ps and hold +3.4 ps in the top, static IR drop 0.29 and 0.52% in the
slice and 1.65, 1.71, 0.61 and 0.69% in the top (VDD, VSS, VDDA, VSSA),
power 44.2 and 389.4 mW. The slice's mutant survivors (16 and 108, the
refill bookkeeping) and the top's (109, bit 7 of a counter's upper half)
are those of release 1.1, killed by the refill state and counter carry
tests.

The project's checks, each with the line ``queues: 512``::

  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 64 queues, 3 pools, 768 requests, 512 stale responses, 0 errors
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed,
  targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

Every sign-off level passes and every project check passes, so release
1.1.2 is signed off. It keeps release 1.0's slice port budgets: the
derivative's own budgets of the plan (section 9.4) stay open in
signoff/pending.

3. Final files
==============

The final files, read from this run's build folder. They equal those of
the development build (rxs512-slice-route-6 and rxs512-top-route-23),
the GDS files hashed by scripts/gds_hash.py without their write times.

================================ ==================================================================
File (build/rxs512/flow)         SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    b5eb40d1b8df3d85469290e70e1c4ebd20ed657191fad468cea75caa3224c1b8
rxs_slice/final/rxs_slice.v      d3358f42bf8f2306e4056908319ce86aaf3149d0d549390375a2cf57511d559d
rxs_slice/final/rxs_slice.gds    ed9abcb4d5fc2d391ef01f3a8e4f23d9aa92e50136a811f28205d539f9629a16
rxs_top/final/rxs_top.def        130d1080fa1fdafa81e5e4a09549a215855bf48a2255f32520b8bafb892c5d8c
rxs_top/final/rxs_top.v          98edef8b0cbc1fc79351d1dc434ecef2e0088e30bfaaee8feb26092ca29bafb9
rxs_top/final/rxs_top.gds        4411713ed2812a01e2089b3661147e135f02f90b50894a81a836bb125256f90f
================================ ==================================================================

``make handoff-rxs512`` was not run in this clone; the hand-off views
that the sign-off steps read were built by ``make handoff-views``.
