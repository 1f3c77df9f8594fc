============================================
Run top-signoff-5: the top signed off again
============================================

1. Run
======

The top of top-route-15 was signed off whole, with the slices of
slice-route-4 by their views and slice-signoff-3 as their level's run, in a
separate build of the same commit, on ten jobs, with --record. It took 51
minutes, about 26 of them in the DRC of 701 windows.

2. Results
==========

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS rxs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============== ==============
Figure                          top-signoff-4  top-signoff-5
=============================== ============== ==============
Setup WNS at SS (ps)            +4.5           +0.7
Hold WNS, worst corner (ps)     +11.1          +10.4
VDD drop (%)                    1.58           1.84
VSS drop (%)                    1.81           1.67
VDDA / VSSA drop (%)            0.65 / 0.69    0.65 / 0.69
Power with the slices (mW)      383.2          386.1
Cell area of the top (um2)      6,180          7,427
=============================== ============== ==============

The worst setup path is refill_rsp_valid into the response gate's enable,
whose input now passes a buffer at its pin. The top's cell area grew with
the 618 port buffers, the clock padding and the repair against the budget
view.

3. Not checked
==============

The record check was not compared in this run, which wrote the figures.
The hand-off check of the same layout failed six of 153 items on the
slice's timing view (signoff/pending).
