==========================================================
Runs top-signoff-3 and top-signoff-4: the top signed off
==========================================================

1. Runs
=======

top-signoff-3 was the whole sign-off run of rxs_top on top-route-9, with
--record, on eight cores, beside the slice's whole run on four. It took
68 minutes, most of them in the DRC deck. top-signoff-4 repeated it
without --record on twelve cores, after the two faults below were cleared.

2. Results
==========

top-signoff-3 passed 28 checks and failed two, neither on the design::

  FAIL  levels  rxs_slice: build/signoff/slice-full-2/report.json says
        FAIL, but changed since: rtl/rxs_top_refill.sv
  FAIL  record  nothing fails under the pending row rxs_top:record: remove
        the row
  figures: bench_mpps=850.3 bench_latency=6 synth_cells=15568
  die_area_um2=3.4732e+05 core_area_um2=3.3454e+05 cell_area_um2=6180.4
  wire_length_um=2.4171e+06 power_mw=383.21 period_ns=1.176
  setup_slack_ns=0.004533 hold_slack_ns=0.011067

The levels check had read an old, failed run of the slice that still lay
in the build folder, not the slice's passing run on the current RTL. The
old slice runs were moved out of the build folder, after which levels
passed alone. The pending row of the record had been read at the start of
the run. The run wrote the top's 16 figures to runs/signoff.csv.

The DRC deck ran on 701 of the die's 3,502 windows, drawn by the command,
and passed. Its 416,658 markers lie in 16 rules that stock blocks break
too, such as the via-to-metal width rules V5.M6.AUX.2 and V7.M8.AUX.2 at
the wide grid straps, which the command does not judge.

top-signoff-4 gave the verdict below.

::

  PASS  drc      3 of 3 items passed, 2735 s
  PASS  levels   1 of 1 items passed, 0 s
  PASS  goals    2 of 2 items passed, 0 s
  PASS  record   18 of 18 items passed, 0 s
  SIGNOFF PASS rxs_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

Its figures equal those of top-signoff-3. It took 47 minutes on twelve
cores.

3. Clean rebuild
================

make signoff was then run in a fresh clone of commit dcc7ea4, with an
empty build folder and twelve sign-off jobs. It rebuilt synthesis, both
layouts, the views and the hand-off in 13 minutes, with final netlists and
DEF files identical to the working build's, and took 71 minutes in all::

  SIGNOFF PASS rxs_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults
  SIGNOFF PASS rxs_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults
  flat-timing: 215 passed, 17 failed
  targets-clocks: 34 passed, 2 failed

The placed slice's equivalence, both scan shifts and the unknown-value
check passed. flat-timing and targets failed as listed in the pending
items, so the run ended with an error.

4. Not checked
==============

The DRC deck ran on a fifth of the die's windows, as the command draws
them. Flat timing and the target checks are the project's own (make
flat-timing, make targets) and stand in the pending list.
