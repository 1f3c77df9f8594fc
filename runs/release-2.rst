======================================================================
Run release-2: make signoff from a clean clone, stopped after sign-off
======================================================================

1. Run
======

make signoff was run in a fresh clone of commit 832783c with an empty
build folder and ten sign-off jobs. It rebuilt synthesis, the slice and
the top in nine minutes. The final netlists and DEF of both levels equal
those of slice-route-4 and top-route-15 byte for byte (SHA-256). It then
wrote the hand-off views and ran the sign-off command on both levels.

2. Results
==========

Both levels passed. Every figure of both reports equals that of
slice-signoff-3 and top-signoff-5 except the bench's simulation time.
The top's record check, which was not applicable in top-signoff-5, passed
against runs/signoff.csv::

  SIGNOFF PASS rxs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed
  SIGNOFF PASS rxs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Not checked
==============

The run was stopped once the top's sign-off had ended, because the fix
of the hand-off check (section 2 of release-3) was committed meanwhile and
a clean run of that commit was started. Flat timing, the target checks,
the scan shifts, the unknown-value check, the counter carry test and the
hand-off check did not run in release-2.
