============================================================
Run rxs512-slice-route-1: first layout of the 64-queue slice
============================================================

1. Run
======

The slice of the 512-queue derivative (rxs512, 64 queues a slice) was
synthesized from release 1.0's RTL with RXS_QUEUES_PER_SLICE = 64, floorplanned
on the outline below and laid out to GDS by the same scripts as release
1.0's slice, on four threads (eight for the router). Commits b1c03af and
d865492.

2. First synthesis and outline
==============================

The first synthesis of both levels is compared with release 1.0's below.

=================== ============== ==============
Figure              release 1.0    rxs512
=================== ============== ==============
Slice cells         26,843         29,943
Slice registers     5,217          5,781
Slice area (um2)    12,896.6       13,308.3
Top cells           15,577         16,168
Top registers       6,969          7,097
=================== ============== ==============

The floorplan counts the flops at the size of their scan twins::

  [INFO FLW-0912] slice: cells 4625 um2 with scan, SRAMs 9337 um2, core 120.096 x 240.300 um (50.8% planned), band 45.0 um

(4,625 x 1.15 + 9,337) / 0.53 = 27,652 um2, a 2:1 core of 117.6 x 235.2 um,
which rounded up to the 0.432 um width step and the 0.54 um height step
gives 117.936 x 235.980 um (52.7% planned) and a 119.664 x 238.140 um die
(28,497 um2), against release 1.0's 117.936 x 234.900 um. The outline is set
in flow/rxs512_slice/config.mk.

3. Results
==========

The figures below are the flow's own reports on the routed slice.

=============================== ============== ==============
Figure                          slice-route-4  rxs512
=============================== ============== ==============
Die (um)                        117.9 x 234.9  119.7 x 238.1
Utilization at placement        52%            52%
Setup WNS at SS, flow (ps)      +34.3          +12.5
Setup WNS at SS, function (ps)  --             +16.4
Hold WNS, flow (ps)             +8.6           +3.0
Router DRC                      0              0
=============================== ============== ==============

The worst setup path ends at the slice input's empty-slot flag
(u_input.in_empty_slot), inside the slice. The placed-slice checks
(equivalence, x-check and scan shift) passed at 64 queues, with
``queues: 512 in ... (pause_queue[63:0] of rxs_slice)`` on the netlist.
