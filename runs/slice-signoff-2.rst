==============================================
Run slice-signoff-2: the slice on the new RTL
==============================================

1. Run
======

The refill unit of the top gained the assertion epoch_settled, which the
slice's bench and gate simulations run too, so the slice's whole sign-off
was run again on its unchanged layout, on four cores, in 27 minutes.

2. Results
==========

The slice passed every check, and its figures equal those recorded in
runs/signoff.csv::

  figures: bench_mpps=850.3 bench_latency=6 synth_cells=28286
  die_area_um2=27703 core_area_um2=27046 cell_area_um2=4883
  wire_length_um=5.01e+05 power_mw=43.438 period_ns=1.176
  setup_slack_ns=0.034429 hold_slack_ns=0.010851
  SIGNOFF PASS rxs_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

A clean run of make signoff on commit a9b025d had failed this run's
gatesim on the first form of the assertion (runs/top-route-9.rst).
