=====================================================
Run release-1: make signoff from a clean clone, stopped
=====================================================

1. Run
======

make signoff was run in a fresh clone of commit 561a725 with an empty build
folder and ten sign-off jobs. It rebuilt the synthesis, the slice and the
top, whose final netlists and DEF were byte for byte those of slice-route-4
and top-route-13 (SHA-256), wrote the hand-off views and ran the slice's
sign-off. The top's sign-off was stopped in its DRC when its failures were
known, which also ended the run before the project's own checks.

2. Results
==========

The slice failed one check of 29, the port budgets of the constraints
against its sign-off configuration, which still held every port to the
old 706 ps::

  FAIL  sdc  16 of 20 items passed
  fail input_delay/func: refill_req_grant: [-0.02, 0.685] ns ... (max at least 0.706)

The configuration now gives each pin group its own budget (the plan,
section 5.6), and the slice's constraint check passed with it on the same
layout. Its record check passed only against figures that a run with
--record had written into the clone meanwhile.

The top failed slew on 29 pins at SS, hold in shift mode at FF by 1.7 ps,
the VSS drop (2.20% against 2.0%) and one M7 spacing of the alarm net;
top-route-14 gives the causes. The record of the top written in that run
lacked the slices' power, because the slice's own run had not ended.

3. Not checked
==============

Flat timing, the target checks, the scan shifts, the unknown-value check,
the counter carry test and the hand-off check did not run.
