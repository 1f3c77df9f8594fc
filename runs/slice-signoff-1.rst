=========================================
Run slice-signoff-1: rxs_slice signed off
=========================================

1. Run
======

The whole sign-off run of rxs_slice was made on the layout of the frozen RTL
(commit 8e12352), rebuilt by ``make synth-slice place-slice route-slice
views-slice`` from the committed scripts, with the bench of commit 5d3e371.
It took 16 minutes on eight cores and wrote its figures to
runs/signoff.csv.

2. Results
==========

The run ended with SIGNOFF PASS, 27 checks passing and six not applicable
(no antenna rules in the kit, nothing frozen or rebuilt, no hardened block,
goal or fault at this level). Its main figures are listed below.

======================== ===============
Figure                   Value
======================== ===============
Setup slack, worst mode  +34.4 ps
Hold slack, worst corner +10.9 ps
Cells after synthesis    28,286
Cell area                4,883 um2
Core area                27,046 um2
Power on the workload    43.4 mW
Throughput (bench)       850.3 Mpps
Latency (bench)          6 cycles
======================== ===============

3. Before
=========

The first whole run on the earlier layout (before the last RTL changes)
failed bench, gate simulation, mutants and power because the slice's bench
lacked the sensor's model, structure on the unread test_mode port, and
coverage at 85.9% of branches with only the workload run. The sensor model
and an allowed unread input went into the slice's configuration, and the
slice now runs all twelve bench runs. The slice-level mutant draw then
caught 22 of 30 until the bench gained the tests of commits 857cc4b to
5d3e371.

4. Not checked
==============

The kit has no antenna rules and no LVS deck; the LVS check traced the GDS's
metal to the cells' pins and extracted no device. The SRAM timing rests on a
typical-only view with a 10% derate, so paths through the SRAMs are
estimates.
