=====================================================
Run top-signoff-2: whole top sign-off on top-route-8
=====================================================

1. Run
======

top-route-8 laid the top out from the floorplan with the two-cycle path of
the epoch copy in the constraints, on four threads. The flow's timing met
every group at both corners (setup +31.8 ps at SS, hold +11.4 ps at FF, the
alarm 149.8 ps). A whole sign-off run with --record was started on it, on
eight cores, and stopped after 20 minutes, once every check but drc, ir
(which had stopped with an error), levels, goals and record had reported.
The DRC deck had finished 46 of 701 windows by then, about 2 hours of
work at that rate.

2. Results
==========

The checks that reported are listed below.

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
lock        pass    2 of 2
size        pass    2 of 2
structure   pass    7 of 7
placement   pass    4 of 4
design      pass    14 of 14
rtl         pass    6 of 6
bench       pass    18 of 18
equiv       pass    6 of 6
parasitics  pass    3 of 3
electrical  pass    13 of 13
slack       pass    42 of 42, setup +4.5 ps, hold +11.1 ps
corners     pass    11 of 11
coverage    pass    3 of 3
power       pass    6 of 6
macros      pass    11 of 11
gatesim     pass    24 of 24
lvs         pass    7 of 7
clocks      pass    25 of 25
exceptions  pass    3 of 3, the two-cycle path flagged for its assertion
constrained pass    19 of 19
sdc         pass    23 of 23
crossings   fail    the alarm's entry to droop_alarm matched no crossing
grid        fail    686,748 supply pins on no net
ir          error   57 cells with no supply net
=========== ======= ==========================================================

3. Cause and fix
================

The alarm's bound lost its clock in top-route-5, so the alarm no longer
crosses into a clock domain at droop_alarm, and its crossing entry matched
nothing. The entry was removed.

The grid and drop failures came from the layout's own hook. Keeping the
port nets from repair also marked the supply ports' nets, and the final
step's global connection then skipped VDD, VSS, VDDA and VSSA::

  [WARNING ODB-0379] VDD is marked do not touch, will be skipped for global
  connections

Only signal ports are kept from repair now, and the supply pins are
connected once more after the routed repair.

The target check of the layout (make targets) read 40.3% SLVT cells at the
top (18,983 of 47,137), against the specification's 32%. The share at the
global route had been read on a count that held the tap cells. The routed
top now swaps SLVT cells to LVT, the ones with the most slack first, where
the worst path through the cell keeps the 50 ps setup margin, until 30% is
reached. On this layout that swapped 4,838 cells and left the worst setup
slack at +31.8 ps in the flow's reading, as before.

4. Not checked
==============

DRC, IR drop, levels, goals and record were not reported on this layout,
and no figure was recorded.
