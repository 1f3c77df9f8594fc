======================================================
Run release-6: release 1.0.1 (rxs), the repaired ports
======================================================

1. Run
======

A fresh clone of commit 36a38db, with an empty build folder, ran ``make
signoff`` on eight sign-off jobs. It built the layouts (slice-route-5 and
top-route-16) and the hand-off views, and the slice's sign-off then failed
only the record check, since runs/signoff.csv still
held release 1.0's figures::

  fail cell_area_um2: 5024.1, recorded as 4920.9 (within 98.4)
  fail wire_length_um: 5.8234e+05, recorded as 5.5406e+05 (within 1.11e+04)

The run was stopped in the top's sign-off. The figures of the new layouts
were recorded (commit 5a94fa5, written by the sign-off command with
``--record`` on the same layouts in another build), and the clone was
advanced to commit 2c32d93, which differs from 36a38db in the derivative's
route settings, the tools' route hook (the same commands for release
1.0), the sign-off record and run records. The steps of ``make signoff``
after the layouts then ran in the same build folder, in its order: the
sign-off command with ``--release`` on the slice (16 min) and the top (66
min), then each of the project's checks. The layouts were not built
again; their files equal those of the layouts' first build
(slice-route-5 and top-route-16) byte for byte.

2. Results
==========

Both levels give SIGNOFF PASS with the release bars, each level's
release fault caught::

  SIGNOFF PASS rxs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rxs_top: 31 passed; not applicable: frozen, antenna, rebuilt
  counter_stuck_bit   the command exited with 2 and printed 'COUNTER(7, 0) reads'
  short_core_reset    the command exited with 2 and printed 'u_core_reset.reset_width'

The sign-off figures: setup +12.0 ps and hold +4.0 ps in the slice, setup
+5.4 ps and hold +10.1 ps in the top, static IR drop 0.30 and 0.30% in the
slice and 1.77, 1.60, 0.65 and 0.69% in the top (VDD, VSS, VDDA, VSSA),
power 43.6 and 387.4 mW.

The project's checks::

  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 48 queues, 3 pools, 576 requests, 384 stale responses, 0 errors
  flat-timing: 609 passed, 1 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 61 passed, 11 failed,
  targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

The misses are those of record top-route-16, section 4, and stand in
signoff/pending: the reset hop's top side into u_slice5 (543.9 ps of 540),
the slice's clk skew (60.7 ps of 58.8, flat 65.3 ps) and the SRAM clock
lead (3.0 ps against at least 10). Release 1.0.1 is therefore not signed
off.

3. Final files
==============

The final files, read from this run's build folder. The GDS files carry
their write time in the library header, so their SHA-256 is not repeatable
and is not listed.

================================ ==================================================================
File (build/flow)                SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    ad30fe7feb27f5dc7f291f3d7a6dbeb800f06972a433085fc341d486c515162a
rxs_slice/final/rxs_slice.v      42276be957745476dce4afc6ac609e3eaa2bf660434fc1ba81f663b178f8dff9
rxs_top/final/rxs_top.def        58f4b58c192e4f6475355a97c0ac61d766770bb8e8d374cac0762541459bd038
rxs_top/final/rxs_top.v          755439f238223140a4783ed823fbf0773aaa22211c9448e121ef8a9af909c918
================================ ==================================================================

The layouts' build in the development tree gave the same slice and top
DEF. ``make handoff`` then ran in the same build and ended without error,
writing the views into build/handoff/.
