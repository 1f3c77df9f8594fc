=========================================================
Run release-7: release 1.1.1 (rxs512), the repaired ports
=========================================================

1. Run
======

A fresh clone of commit 2c32d93, with an empty build folder, ran the
steps of ``make signoff-rxs512`` in its order, on eight sign-off jobs and
the pinned thread counts: synthesis, the layouts of both levels
(rxs512-slice-route-5 and rxs512-top-route-15, 14 min), the hand-off views
(17 min), the sign-off command with ``--release`` on the slice (21 min) and
on the top (67 min), and the project's checks. ``make handoff-rxs512``
followed and had not ended when this record was written. The top's sign-off waited 30 minutes for release-6's top
sign-off to end, so that one top sign-off ran at a time.

The route stage of the top ran the derivative's two steps after routing
(record rxs512-top-route-9)::

  route ECO: 187 cells to drive 4 on paths under 30 ps, slew over 100 ps
  route ECO: 193 cells moved or changed, 301 nets routed again

2. Results
==========

The slice gives SIGNOFF PASS with the release bars, and the top SIGNOFF
FAIL, on two checks that report one spot of the droop alarm's wide M7
wire::

  SIGNOFF PASS rxs512_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rxs512_top (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt
  fail rules/Rect_Only/M7: 3 in .../rxs512_top/routing/violations.txt: alarm_repeater2_out at 176.896 68.368 um, ...
  fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (176.90, 68.38) in rxs_top, (176.93, 68.38) in rxs_top

The router left this one violation after its last round in every
derivative top on the repaired RTL (record rxs512-top-route-9). Each
level's release fault was caught (counter_stuck_bit, short_core_reset).
The sign-off figures: setup +32.5 ps and hold +7.7 ps in the slice, setup
+12.7 ps and hold +3.6 ps in the top, static IR drop 0.29 and 0.32% in the
slice and 1.63, 1.78, 0.61 and 0.69% in the top (VDD, VSS, VDDA, VSSA),
power 44.2 and 392.0 mW. The slice's mutant survivors (16 and 108, the
refill bookkeeping) and the top's (109, bit 7 of a counter's upper half)
are those of release 1.1, killed by the refill state and counter carry
tests.

The project's checks, each with the line ``queues: 512``::

  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 64 queues, 3 pools, 768 requests, 512 stale responses, 0 errors
  flat-timing: 608 passed, 2 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 63 passed, 9 failed,
  targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

The misses are those of record rxs512-top-route-9, section 5: the reset
hop's top side into u_slice6 and u_slice7 (558.2 and 558.6 ps of 540) and
the SRAM clock lead (117.0 ps against at most 70). Release 1.1.1 is
therefore not signed off, and signoff/pending lists each miss.

3. Final files
==============

The final files, read from this run's build folder. They equal those of
the layouts' build in the development tree (rxs512-slice-route-5 and
rxs512-top-route-15). The GDS files carry their write time in the library
header, so their SHA-256 is not repeatable and is not listed.

================================ ==================================================================
File (build/rxs512/flow)         SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    a49f9d06e7735abf5e841bba40b0d90c0810cf2664551b760b6680da89ddee78
rxs_slice/final/rxs_slice.v      88e7983133462d3dd8f28fa7140317fa7f723c41d31a6217f473fc5bc91f83d0
rxs_top/final/rxs_top.def        34bf55051e1ba5da13f8c37b8ddd3d00164501943835449c6a475dd7ce0a9c99
rxs_top/final/rxs_top.v          d720cc18291404da5d71d9f516b7673666f94deeedf52d2201c3236fa3fa5545
================================ ==================================================================
