=============================================
Run top-route-13: flat timing closed
=============================================

1. Run
======

The top of top-route-12 was laid out again with 30 ps of extra hold on its
clk outputs, on eight threads, on the slices of slice-route-4. Flat timing,
the clock targets and the pin groups were read on OpenROAD's extraction of
both levels. make signoff from a clean clone of the same flow rebuilt this
top and slice byte for byte (final netlists and DEF, SHA-256).

2. Results
==========

Every flat target passed in both modes at SS and FF, 596 of them::

  TARGET flat.ss.func.setup.clk.wns 9.3 >=0 PASS
  TARGET flat.ff.func.hold.clk.wns 2.2 >=0 PASS
  TARGET flat.ss.func.skew.clk 40.6 <=58.8 PASS
  TARGET flat.ss.func.alarm 204.1 <=250 PASS

The margins of the pin groups, the budget less the worst share over the
eight instances, are below.

=================== ========== ============
Group               Top (ps)   Slice (ps)
=================== ========== ============
descriptor          97.8       63.1
refill_response     78.6       90.6
refill_grant        77.9       223.3
register_bus        108.7      165.5
settings            137.8      103.5
reset               49.5       329.9
record              66.4       13.9
credit              151.6      130.9
replay              112.3      166.5
pause               41.6       136.8
refill_request      96.5       122.9
refill_full         88.4       240.6
register_answer     75.7       135.6
=================== ========== ============

=============================== ============= ==============
Figure, flat                    top-route-9   top-route-13
=============================== ============= ==============
Setup WNS at SS (ps)            +44.1         +9.3
Hold WNS at SS (ps)             -1.5          +14.2
Hold WNS at FF (ps)             --            +2.2
Skew at SS / FF (ps)            93.7 / --     40.6 / 50.7
Pin groups over budget          13 of 16      0 of 104
Insertion, top / slice (ps, SS) 799.4 / 312.5 828.2 / 347.6
Alarm at SS (ps)                149.8         204.1
=============================== ============= ==============

The top-route-9 column was read on the layout tool's parasitics, the other
on OpenROAD's extraction. Setup and the alarm read worse on the second
because it counts the cuts' resistance, as sign-off does. Hold at FF keeps
2.2 ps on pause_queue outputs, and the record group keeps 13.9 ps on the
slice's side in flat timing, the two thinnest margins.
