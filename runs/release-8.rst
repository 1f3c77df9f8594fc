==================================================================
Run release-8: release 1.0.2 (rxs), the layouts of slice-route-6
==================================================================

1. Run
======

A fresh clone of commit 208ef50, with an empty build folder, ran the
steps of ``make signoff`` in its order on eight sign-off jobs and the
pinned thread counts: synthesis, the layouts of both levels (slice-route-6
and top-route-27, 16 min) and the hand-off views (21 min). Its sign-off
then waited for the sign-off record of these layouts, which the
development build wrote meanwhile with ``--record`` on the same layouts
(commit a8d72b7), and the clone was advanced to that commit, which changes
only runs/, signoff/pending and the new scripts/gds_hash.py. The sign-off
command with ``--release`` then ran on the slice (23 min).

The top's first sign-off ran beside the derivative's slice sign-off and
checks and a CI run, and the machine ran out of memory: the kernel killed
the sign-off command's own process 8 minutes in, after 12 checks had
passed. The project's checks that need no sign-off report then ran. A
second try ran beside the derivative's top sign-off, which was killed in
the same way, and was stopped. The top's sign-off then ran alone, after
the derivative's (64 min, from 09:03 to 10:07), and the checks that read its report
(the targets and the hand-off check) followed it. One top sign-off must
run at a time on this machine, as the notes of the flow say: each reached
13 to 16 GB in its own process, beside its tools.

2. Results
==========

The slice gives SIGNOFF PASS with the release bars and the top SIGNOFF
FAIL, on the static IR drop of VDD alone; each level's release fault was
caught::

  SIGNOFF PASS rxs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rxs_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
  fail drop/VDD: 2.3676 % (at most 2), 16.6 mV at port_buffer_6039152 (202.5, 0.81)
  counter_stuck_bit   the command exited with 2 and printed 'COUNTER(7, 0) reads'
  short_core_reset    the command exited with 2 and printed 'u_core_reset.reset_width'

Release-6 read 1.77% at the same spot of the bottom edge. The new layout
holds 13% more cells within 10 um of that edge between x = 170 and 240 um
(1,513 against 1,340, read from both routed tops), the routed top's hold
buffers among them. The drop was not repaired.

The sign-off figures: setup +26.0 ps and hold +14.1 ps in the slice, setup
+4.8 ps and hold +9.6 ps in the top, static IR drop 0.30 and 0.30% in the
slice and 2.37, 1.60, 0.65 and 0.69% in the top (VDD, VSS, VDDA, VSSA),
power 43.6 and 385.8 mW. The top's mutant survivor (bit 7 of a counter's
upper half) is killed by the counter carry test.

The project's checks::

  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  refill state: 48 queues, 3 pools, 576 requests, 384 stale responses, 0 errors
  flat-timing: 609 passed, 1 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed,
  targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

The miss of flat timing is the slice's share of the record hop of
u_slice4, 256.1 of 256 ps (record top-route-20, section 6). Release 1.0.2
is therefore not signed off, and signoff/pending lists both misses.

3. Final files
==============

The final files, read from this run's build folder. They equal those of
the development build (slice-route-6 and top-route-27). The GDS files are
hashed by scripts/gds_hash.py, which sets the write times of the library
and of each structure to zero, so that two builds of the same layout hash
alike; both builds gave the same GDS hashes.

================================ ==================================================================
File (build/flow)                SHA-256
================================ ==================================================================
rxs_slice/final/rxs_slice.def    051790655072762e81e66b4fb642f0ed6e0f34670d357a3b99fc22d5ec5c7df9
rxs_slice/final/rxs_slice.v      f7d4f7bcd820d329edcf98ad9807041aec30a905f85851578bda6e214a44e4b2
rxs_slice/final/rxs_slice.gds    a0f9ffcaea763c3434d284f4f1df0d4e82e4d1b202f9125a14a413114a26cfab
rxs_top/final/rxs_top.def        992682f11b287b6fcff92a7c103bcca073c08459c7eb8cc20d074aea6eacea49
rxs_top/final/rxs_top.v          c42cc3fee1f05521a98e82b5fddda18be9d3b0948c7f8869643dfd0b648d5bbf
rxs_top/final/rxs_top.gds        88fb2800fb64f10c637bfd85b03aabb4aaee86151ec0d4f372d08157bd679590
================================ ==================================================================

``make handoff`` was not run in this clone; the hand-off views that the
sign-off steps read were built by ``make handoff-views``.
