=====================================================
Run slice-route-4: port budgets by pin group
=====================================================

1. Run
======

The slice was synthesized and laid out again six times on its budgets by
pin group (the plan, section 5.6), on four threads (eight for the router),
and timed alone on OpenROAD's extraction.

2. Steps
========

With the first budgets, set from the layout tool's parasitics (record
860 ps, refill response 860 ps), the slice had 281 ps for its refill
response inputs and needed 20 ps of hold ahead of them, and closed neither:
setup -1.4 ps and hold -5.6 ps on refill_rsp_addr. The placer had put half
of the response register beside the SRAMs that it writes, up to 160 um
from its pins::

  refill_rsp_addr[0] pin    y 203.5 um
  u_refill.response_data[0] (109.3, 44.3) um

The budgets were set again from the sign-off extraction (refill response
780 ps), the response register and then the descriptor input register were
bound to regions beside their pins, and the hold margin rose to 20 ps,
because the refill inputs lost 13 ps of hold from the tree to the routed
slice.

Synthesis on the new constraints shrank the netlist, and the floorplan,
which sized the outline from each netlist, gave a 117.504 x 233.82 um die.
The top then failed its detailed route at the lowest pair's pins (377
violations that no longer fell, on M5 and M6 at the slice's edge). The
outline is now held at its RTL-freeze size and each netlist is checked
against it.

3. Results
==========

The final run's shares, alone at SS on OpenROAD's extraction, are below.

=================== ======== ===========
Group               Share    Slice keeps
=================== ======== ===========
descriptor          305.7    386
refill_response     259.5    361
record              201.4    256
register_answer     216.9    381
pause               274.9    456
=================== ======== ===========

=============================== ============== ==============
Figure                          slice-route-3  slice-route-4
=============================== ============== ==============
Die (um)                        117.9 x 234.9  117.9 x 234.9
Setup WNS at SS, flow (ps)      +38.1          +34.3
Hold WNS, flow (ps)             +10.1          +8.6
Skew at SS (ps)                 17.7           16.5
SRAM lead at SS (ps)            28.5 to 47.3   15.0 to 58.3
Hold inside, FF (ps)            --             7.2
=============================== ============== ==============
