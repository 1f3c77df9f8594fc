=======================================================
Run top-route-9: threshold swap and supply connections
=======================================================

1. Run
======

The layout of top-route-8 was made again from its detailed placement, on
four threads, with only signal port nets kept from repair and with the
routed repair followed by the threshold swap and a global connection of
the supplies. It took 22 minutes to the final reports. The whole sign-off
run of the top (top-signoff-3) and a whole run of the slice on the current
RTL followed, with flat timing and the target checks.

2. Results
==========

The swap took 4,838 SLVT cells to LVT and left none that it tried::

  [INFO FLW-0960] threshold swap: 4838 SLVT cells to LVT, 0 kept, SLVT 14141
  of 47137 logic cells (30.0%)

The figures below are sign-off's, except where the flow is named.

================================== ============ ============
Figure                             top-route-8  top-route-9
================================== ============ ============
Setup WNS at SS, flow (ps)         +31.8        +31.8
Setup WNS at SS, sign-off (ps)     +4.5         +4.5
Hold WNS, sign-off (ps)            +11.1        +11.1
Alarm at SS, sign-off (ps)         --           211.6
Alarm at FF, sign-off (ps)         --           172.8
SLVT share of the top's cells      40.3%        30.0%
Supply pins on no net              686,748      0
================================== ============ ============

The worst setup ends at sign-off are port inputs: fabric_in[383] into the
first fabric stage (+4.5 ps) and refill_rsp_addr into the response band
(+6.5 ps). Flat timing met setup at both corners and hold at FF, and
missed hold at SS by 1.5 ps on two refill_rsp_addr inputs, whose port
budget counts flat from the mean arrival of all registers, the slices'
40,000 included. The top's share of the slice hops stays over the slices'
706 ps on 13 of 16 pin groups (worst 882.1 ps).

3. Reproduction from a clean checkout
=====================================

make signoff was run in a fresh clone of commit a9b025d (the flow of
top-route-8), with an empty build folder and four sign-off jobs. It
rebuilt the synthesis, both layouts and the views in 10 minutes, and the
final netlists of the slice and the top, and the top's synthesized
netlist, were byte for byte those of the working build (SHA-256). Its
slice sign-off failed gatesim on the first form of the epoch_settled
assertion, which fired during power-up from random and all-ones starts.
The assertion was rewritten to check the end of each core reset, and the
slice's gate simulation passed with it. The clone's top sign-off was
stopped, since its commit still had the faults that top-signoff-2 found.

4. Not checked
==============

The flat hold miss of 1.5 ps was not repaired. The clean reproduction was
not repeated on the final commit. Mutant 107 of the sign-off draw
survives: bit 7 of the upper half of a slice counter stuck at 0. It shows
only after 2^23 events of one counter, which no bench run reaches. The
counter carry test recorded in top-function-1 catches the same change
outside the sign-off command.
