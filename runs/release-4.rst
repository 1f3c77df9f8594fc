========================================================================
Run release-4: release 1.0 from a clean clone, with the release bars
========================================================================

1. Run
======

make signoff was run in a fresh clone of commit 7aa89e5 with an empty build
folder, eight sign-off jobs and eight layout threads. This commit builds both
products, and make signoff builds release 1.0 with ``signoff run
--release`` for each level, which plants the two release faults of its
configurations (the counter carry test's stuck bit in the slice's, the
short core reset in the top's) and requires that nothing is open.

The layouts took 12 min and the hand-off views 24 min. The slice's sign-off
then gave SIGNOFF PASS. The top's sign-off ran alongside the derivative's
top sign-off of another build, and the two ran out of memory together: the
kernel stopped both after 6 min::

  /bin/bash: line 5: 12865 Killed                  signoff run signoff/rxs_top.toml --release -j 8

make signoff went on with the project's checks, and its target check of the
bench and its hand-off check failed for want of the top's report. The top's
sign-off was run again alone in the same clone and build, on the same
files (82 min), and the two checks after it (15 min). Only one top
sign-off runs at a time from here on.

2. Results
==========

Both levels give SIGNOFF PASS with the release bars, and every project
check passes::

  SIGNOFF PASS rxs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rxs_top: 31 passed; not applicable: frozen, antenna, rebuilt
  Verdict: EQUIVALENT (exit 0)         placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed, targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

The faults check of each level planted its fault and saw it caught, and
the record checks passed against runs/signoff.csv (16 and 18 items). Every
figure of both sign-off reports equals release-3's, apart from the bench's
simulation time.

The final DEF and netlists of both levels equal release 1.0's byte for
byte:

================================ ==================================================================
File (final folders)             SHA-256
================================ ==================================================================
rxs_slice.def                    ea8bad8863b1865bedab4b372a870df2027359fa1ce2e9180a654a30b2b98252
rxs_slice.v                      7284b599baaf0c9a457257123e0e739bafd5ecd2ed397ac7cb9404a706bcb44f
rxs_top.def                      3394565b3ce962658820f092cbda4ca3218b49d2b3fb7074f5ab8451f77fe9db
rxs_top.v                        01375bc7b2a49de93aa40637c01fde75272dc78fc2ca6c34a9e1432a3e260c70
================================ ==================================================================

The table below compares the run with release-3.

========================== ========================== ==========================
Check                      release-3 (80a1f10)        release-4 (7aa89e5)
========================== ========================== ==========================
Slice sign-off             PASS, 29 checks            PASS, 30 checks (faults)
Top sign-off               PASS, 30 checks            PASS, 31 checks (faults)
Sign-off with --release    no                         yes
Flat timing                610 passed                 610 passed
Targets                    93 passed                  93 passed
Hand-off check             153 of 153                 153 of 153
Pictures in doc/images     rewritten by the build     left as committed
========================== ========================== ==========================

The clone was then moved on to commit 53be5ae, whose later changes place
the top's vertical straps from the spine (the same places for release 1.0),
add the queue-count lines to the target and hand-off checks and add the
refill state test. make laid out the top again from its power grid, and the
four files above came out byte for byte the same. The refill state test,
flat timing (610 passed) and the target checks (93 passed) passed there
too, each with ``queues: 384``. The sign-off runs and the hand-off check
were not run again at that commit: release 1.0's sign-off configurations,
design files, RTL, benches, constraints and views are unchanged since
7aa89e5, and the layouts are the same files.

3. Not checked
==============

The hand-off fault check (make handoff-check-fault) is not part of make
signoff and was not run. Dynamic IR drop and electromigration are not
analysed.
