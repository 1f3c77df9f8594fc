==================================================================
Run release-10: release 1.0.3 (rxs), the layouts of top-route-34
==================================================================

1. Run
======

A fresh clone of commit 49598a7, with an empty build folder, ran the steps
of ``make signoff`` on the pinned thread counts: synthesis, the slice's
layout (slice-route-6 again), its views, the sign-off command with
``--release`` on the slice (24 min, beside the top's layout) and the
project's checks that need no top sign-off report, then the top's layout
(top-route-34, 15 min), the hand-off views (20 min), the top's scan shift
and flat timing. Its top sign-off waited for the sign-off record of
top-route-34, which the development build wrote meanwhile with
``--record`` (commit 28a16c2), and the clone was advanced to that commit,
which changes runs/signoff.csv only, on eight sign-off jobs.

That first top sign-off failed one item of the ir check, which passed on
every rail::

  fail pending/drop/VDD: nothing fails under the pending row rxs_top:ir:drop/VDD: remove the row

It was stopped after 29 minutes, signoff/pending lost its two rows of
release 1.0 (commit 7a1f027), the clone was advanced to that commit, and
the top's sign-off ran again alone, followed by the target checks and the
hand-off check.

2. Results
==========

Both levels give SIGNOFF PASS with the release bars, and every project
check passes::

  SIGNOFF PASS rxs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rxs_top: 31 passed; not applicable: frozen, antenna, rebuilt
  drop/VDD 1.774 % (at most 2), 12.4 mV at u_fabric.first_stage[162]$_SDFF_PP0_ (149.121, 272.43)
  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 48 queues, 3 pools, 576 requests, 384 stale responses, 0 errors
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed,
  targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

The sign-off figures: setup +9.6 ps and hold +8.1 ps in the top (the
slice's as in release-8, on the same layout), static IR drop 1.77, 1.60,
0.65 and 0.69% in the top (VDD, VSS, VDDA, VSSA), power 386.0 mW for the
top with its slices. The top's sign-off took 68 minutes, its drc check
most of it. Release 1.0.3 is signed off.

3. Final files
==============

The final files, read from this run's build folder. They equal those of
the development build (slice-route-6 and top-route-34); the slice's equal
release-8's. The GDS files are hashed by scripts/gds_hash.py.

================================ ==================================================================
File (build/flow)                SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    051790655072762e81e66b4fb642f0ed6e0f34670d357a3b99fc22d5ec5c7df9
rxs_slice/final/rxs_slice.v      f7d4f7bcd820d329edcf98ad9807041aec30a905f85851578bda6e214a44e4b2
rxs_slice/final/rxs_slice.gds    a0f9ffcaea763c3434d284f4f1df0d4e82e4d1b202f9125a14a413114a26cfab
rxs_top/final/rxs_top.def        5b1e3715d3ea6060b9502264cf0b5ece63bbd4a500072fcb2cbc226886e83e8f
rxs_top/final/rxs_top.v          dbe88c2af8264c7e53df027950f138bc2bba8b23e223b53d270e4982d6806173
rxs_top/final/rxs_top.gds        e29667f4b02a9a627cb6cda29685c24937dea1eee9258b8bd36638e27c7da8db
================================ ==================================================================

``make handoff`` was not run in this clone; the hand-off views that the
sign-off steps read were built by ``make handoff-views``.
