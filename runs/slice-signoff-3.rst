=============================================
Run slice-signoff-3: the slice on its budgets
=============================================

1. Run
======

The slice of slice-route-4 was signed off whole with the configuration
that gives each pin group its own port budget, in a separate build of the
same commit, on five jobs. Its figures had been recorded by a run with
--record on the same layout in release-1.

2. Results
==========

::

  PASS  sdc          20 of 20 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS rxs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ================ ================
Figure                          slice-signoff-2  slice-signoff-3
=============================== ================ ================
Setup WNS at SS (ps)            +34.4            +35.1
Hold WNS, worst corner (ps)     +10.9            +8.0 (FF)
Clock skew, flops, SS (ps)      92.5             16.5
Port register skew, SS (ps)     --               9.6
Cells after synthesis           28,286           26,837
Utilization                     52.9%            53.0%
Power on the workload (mW)      43.4             43.4
Static drop VDD / VSS           --               0.30% / 0.30%
=============================== ================ ================

The worst setup path is desc_replay into the input register, and the worst
hold is at FF. The flop skew is the project's own figure (every flop from
the mean, make targets), the port register skew sign-off's.

3. Other checks
===============

The placed slice's netlist was proved equal to the RTL by the landing
checks of the same flow, from an empty build (equivalence exit 0).
