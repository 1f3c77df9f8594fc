=====================================================================
Run rxs512-signoff-1: sign-off and project checks of the derivative
=====================================================================

1. Run
======

The derivative's slice (rxs512-slice-route-1) and top (rxs512-top-route-3)
were judged by the sign-off command, one level after the other, in the
build of those layouts, and the project's own checks ran on the same files
with ``PRODUCT=rxs512``. The first slice run failed only its record check,
because runs/signoff.csv had no row for rxs512_slice yet, so both levels
were run again with ``--record``, and their figures are now the rows of the
derivative in runs/signoff.csv. A first top run was stopped when the
layout was routed again (rxs512-top-route-3), and a second one ran out of
memory beside release-4's top (see that record).

2. Sign-off
===========

Both levels give SIGNOFF PASS, and the top's levels check passes on the
slice's run::

  SIGNOFF PASS rxs512_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS rxs512_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  levels       rxs_slice build/signoff/rxs512_slice/report.json says PASS

The runs were made without --release, so the two release faults were not
planted, and the record checks wrote the figures that later runs are held
to. The main figures are compared with release 1.0's (release-4) below.

=============================== ================== ==================
Figure                          release 1.0        rxs512
=============================== ================== ==================
Slice setup, SS (ps)            +35.1              +21.2
Slice hold, FF (ps)             +8.0               +1.7
Top setup, SS (ps)              +0.7               +22.7
Top hold, FF (ps)               +10.4              +11.9
Slice IR drop VDD / VSS         0.30% / 0.30%      0.29% / 0.42%
Top IR drop VDD / VSS           1.84% / 1.67%      1.43% / 1.74%
Top IR drop VDDA / VSSA         0.65% / 0.69%      0.61% / 0.69%
Slice power (mW)                43.4               44.0
Top power with slices (mW)      386.1              389.4
Slice cells after synthesis     26,837             29,937
Top cells after synthesis       15,568             16,159
Slice die (um2)                 27,703             28,497
Top die (um2)                   347,321            355,298
Throughput (Mpps)               850.3              850.3
Latency (cycles)                6                  6
=============================== ================== ==================

The slice's worst setup runs from desc_qid[1] to the input's empty-slot
flag, and its worst hold, +1.7 ps at FF, from desc_qid[2] to in_valid. The
top's worst setup is the middle hop of the fabric bus (first_stage[111] to
fabric_out[111]).

The refill response gate, release 1.0's thinnest top path, now has 29.1 ps.
Its band stands 226.08 um below the top edge in both products, so the data
arrives 2.4 ps later than in release 1.0 and the gate's clock, at the band,
30.7 ps later::

  release 1.0   required 1.7409 ns   arrival 1.7401 ns   slack 0.0007 ns
  rxs512        required 1.7716 ns   arrival 1.7425 ns   slack 0.0291 ns

Mutants: the slice's run caught 29 of 30 drawn mutants and 19 of 20 in
control logic, the top's 30 of 30 and 19 of 20. The slice's survivors (16,
the small pool's outstanding flag of queue 59 read as set, and 108, a
response taken for a pool with nothing outstanding) are killed by the
refill state test, and the top's (109, bit 7 of a counter's upper half
stuck at 0) by the counter carry test.

3. Project checks
=================

Every check passed, and each printed the derivative's queue count::

  queues: 512 in build/rxs512/synth/rxs_top/synth.v (pause_queue[511:0] of rxs_top)
  Verdict: EQUIVALENT (exit 0)          placed slice against the RTL
  chain 0 ... 11: 0 wrong               scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 64 queues, 3 pools, 768 requests, 512 stale responses, 0 errors
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed, targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed
  fault found: every queue-count check failed on 384 queues as it should

The hand-off views of the derivative were written into build/rxs512/handoff
(make PRODUCT=rxs512 handoff-views), each manifest naming the product, and
the hand-off check compared them with these sign-off runs.

4. Not checked
==============

The derivative was not run with the release bars, and no make signoff of
it ran from a clean clone: these checks ran stage by stage in the build of
its layouts. The slice port budgets derived again from these layouts (the
plan, section 9.4) are not yet in the derivative's constraints.
