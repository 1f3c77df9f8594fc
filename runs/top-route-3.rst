==========================================================
Run top-route-3: setup repair past the flow's own reading
==========================================================

1. Run
======

Two runs followed top-route-2 from the global route and from the tree, on
the same placement and four threads. The first tested whether the cuts'
resistance explained the gap between the flow's slack and sign-off's. The
second aimed setup repair past the target by that gap. Each took about 15
minutes to the final reports.

2. Cause and fix
================

Sign-off read 84.3 ps of negative slack at SS where the flow read 40.0,
and 298 ps on the alarm where the flow read 255. The technology LEF gives
the cuts no resistance, and sign-off sets it before its extraction. Set to
the platform's values in the database, it changed no figure of the flow's:
the repair after routing ended at exactly the same slack, and the drop
analysis too. The flow's extractor and drop analysis take the cuts from
elsewhere, so the setting was dropped.

Setup repair now aims 50 ps past the target in every step, the measured
gap. The repair stops short of it on the long spine paths, but the ends
that sign-off finds short fell from 596 to 161.

================================ ============ ============
Figure                           top-route-2  top-route-3
================================ ============ ============
Setup WNS at SS, flow (ps)       -40.0        -37.4
Setup TNS at SS, flow (ps)       -701         -450
Setup WNS at SS, sign-off (ps)   -84.3        -97.5
Setup ends missed, sign-off      596          161
Setup TNS at SS, sign-off (ns)   -13.9        -3.8
Alarm at SS, sign-off (ps)       297.9        287.6
Hold at FF, flow (ps)            +10.4        +6.8
Slew pins over 320 ps, sign-off  7            11
================================ ============ ============

The worst end at sign-off is now the register read data of the slices,
merged across the spine into ``u_bridge.answer_data`` (-97.5 ps from
``u_slice1/reg_rdata[26]``). Its data leaves the slice 509 ps after the
slice's clk pin and then passes the OR merge of the eight slices' read data
on its way down the spine.

3. Results
==========

The sign-off subset on the final DEF gave the results below.

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
placement   pass    4 of 4
routing     pass    6 of 6, no marker, open or short
grid        pass    11 of 11
clocks      pass    25 of 25
electrical  fail    11 pins over the 320 ps slew limit at SS (worst 350 ps),
                    around the second fabric stage
slack       fail    setup -97.5 ps at SS (161 ends), alarm -72.6 ps at SS,
                    -39.1 at TT, -19.4 at FF; hold +6.6 ps
=========== ======= ==========================================================

The router left no DRC marker. The static drop of the top's own cells at TT
is 1.35% on VDD, 1.88% on VSS, 0.29% on VDDA and 0.27% on VSSA.

4. Not checked
==============

The open points of top-route-2 stand, and the slew at the second fabric
stage is over its limit by sign-off's wires.
