===========================================
Run slice-route-1: congestion in the band
===========================================

1. Cause
========

The trial global route of slice-place-3 overflowed 763 gcell edges by 799
tracks, almost all of them vertical (661 of 698 reported places) on M3 and
M5, in a strip of the band between y 80 and 100 um. The route's own summary
of the strip:

::

   M3              663707        252619           38.06%             0 /  3 / 498
   M5              703628        265542           37.74%             0 /  2 / 264

M3 and M5 are the only vertical layers below M6, and M3 is closed over the
SRAMs, so every vertical wire of the band runs in 42.8 um of M3 and in M5.
The strip lay just below the row of pool 1. A count of the nets that cross
y = 90 um gave 2,100, against 1,283 at y = 118 um:

============================== ======== ========
Nets crossing                  y = 90   y = 118
============================== ======== ========
SRAM read words (rd_out)       542      455
SRAM write word (wd_in)        312      312
Other logic                    1,241    497
============================== ======== ========

The read pins of an SRAM lie in its bottom quarter. The write buffer, the
bypass and the slot select had settled low in the band (the 1,536 write
buffer registers between y 35 and 111 um, median 59), pulled down by the
record pins below the inner column and the upright pool 2, whose read pins
faced down. The read words of pools 0 and 1 therefore ran down the band
through the strip. Cell density there was only 34 to 46%, so the strip
was crowded by wires passing through it, not by its own cells.

2. Changes judged at global route
=================================

Each change below was placed from the saved floorplan of slice-place-3 and
routed globally with 50 rounds of rerouting. Overflow is in tracks over
the stock derating of 25% on every layer. The router also estimates how full
the fullest gcell is against what detailed routing fills with ease, and
what share of the die is above that, and these two figures proved the
better guide, since the overflow moves with the derating alone.

======================================== ========= ======== ======== =========
Change                                   Overflow  Fullest  Die over Wire
                                         (tracks)  (%)      100 (%)  (um)
======================================== ========= ======== ======== =========
none (slice-place-3)                     799       112      5.3      607,343
M3 and M5 derated by 15% only            4         118      7.3      602,467
placement density 0.50                   740       111      4.4      639,456
screen of 30% over the strip             79        108      4.3      621,922
write buffer registers fenced in pool 1  59,027    148      35.2     950,290
pool 2 upside down                       348       112      5.7      597,613
pool 2 upside down and the screen        122       109      3.3      624,131
the same, M5 derated by 15%              6         111      4.5      623,812
======================================== ========= ======== ======== =========

Lowering the derating only hid the overflow, and the fullest gcell grew
fuller. A lower density spread the cells into the empty corners and made
the wire longer. With the write buffer registers fenced into the row of
pool 1, the wire grew by half and the route failed everywhere, and the
cause was not followed up. The screen and the turned pool 2 each helped,
and together they halved the share of the die above full.

3. Fix
======

The fixes below were put into the flow together.

* Pool 2 stands upside down (R180 and MX), so its read pins face those of
  pool 1 and the read words of all pools meet in the middle of the band.
  The SRAM grid takes the two new orientations.
* A screen of 30% cell density covers the band over the read pins of
  pools 1 and 2 and the 8 um below them during global placement. It is
  derived from the pin shapes and removed before legalization, which
  otherwise rejects the taps under it.
* The global route derates M5 by 15% and the other layers by 25%. M5
  carries no cell pins, and its straps are blocked already.
* Repair and reports run at the slow and fast corners, the clock tree is
  built as described in slice-route-2, and the port delays are read again
  on the built tree.

4. Run
======

The run used a new netlist of the same RTL (28,055 cells and 5,252
registers, in place of 30,102 and 5,828), so the core shrank to 116.208 x
232.740 um. Placement and the clock tree passed. The global route stopped
before routing, because the router found no access point for 1,042 pins
of pool 1's two SRAMs. Their y of 93.78 um put the M4 pins 12 nm off the
M4 tracks (pitch 48 nm), whereas pools 0 and 2 happened to sit on them.
Every SRAM is now moved down by the remainder of its first read pin's
height over the M4 track pitch, at most 46 nm.

After the tree, the worst setup slack was -29.8 ps (TNS -44.8 ps) at the
enable of the refill data clock gate, described in slice-route-2.

5. Not checked
==============

Nothing was routed in detail and no sign-off check was run.
