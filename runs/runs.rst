====
Runs
====

1. Layout runs
==============

Every layout run that decided something is listed below, with its record in
this folder. Slack is in ps at SS with the SDC's derates and uncertainty,
overflow counts gcell edges of a global route, and area is the core in um2.

================ ================= ====== ====== ====== ======== ====== =======
Run              Stage reached     WNS    TNS    Hold   Overflow DRC    Area
================ ================= ====== ====== ====== ======== ====== =======
slice-place-1    detailed place    +22.9  0      +18.9  158      --     27,831
slice-place-2    detailed place    +8.9   0      +16.6  77       --     27,831
slice-place-3    detailed place    +38.8  0      +21.2  763      --     27,831
slice-route-1    global route      -29.8  -44.8  +10.0  --       --     27,046
slice-route-2    routed, GDS       +18.6  0      +8.1   21       0      27,046
top-place-1      detailed place    +148.5 0      --     37       --     334,539
top-route-1      routed, GDS       -525.5 -68300 +10.6  23       0      334,539
top-route-2      routed, GDS       -84.3  -13900 +10.0  23       0      334,539
top-route-3      routed, GDS       -97.5  -3776  +6.6   29       0      334,539
top-route-4      routed, GDS       -92.1  -8994  +8.3   11       0      334,539
top-route-5      routed, GDS       +27.3  0      +4.7   12       0      334,539
top-route-6      routed, GDS       +20.8  0      +9.4   13       0      334,539
top-route-7      routed, GDS       -8.7   -17    +2.0   8        0      334,539
top-route-8      routed, GDS       +4.5   0      +11.1  7        0      334,539
top-route-9      routed, GDS       +4.5   0      +11.1  7        0      334,539
slice-route-3    routed, GDS       +38.1  0      +10.1  --       0      27,046
top-route-10     routed, GDS       +35.6  0      -4.1   --       0      334,539
top-route-11     routed, GDS       +26.6  0      +4.0   --       0      334,539
slice-route-4    routed, GDS       +34.3  0      +8.6   --       0      27,046
top-route-12     routed, GDS       +21.3  0      -0.6   --       0      334,539
top-route-13     routed, GDS       +9.3   0      +2.2   9        0      334,539
top-route-14     routed, GDS       -10.1  -10.1  +12.0  --       0      334,539
top-route-15     routed, GDS       +1.8   0      +10.4  --       0      334,539
slice-route-5    routed, GDS       +5.3   0      +3.9   --       0      27,046
top-route-16     routed, GDS       -25.1  -44.1  +10.6  7        0      334,539
top-route-17     detailed route    --     --     --     10       75,640 334,539
top-route-18     detailed route    --     --     --     17       68,273 334,539
top-route-19     global route      --     --     --     46       --     334,539
slice-route-6    routed, GDS       +21.9  0      +14.2  --       0      27,046
top-route-20     detailed route    --     --     --     --       1      334,539
top-route-21     detailed route    --     --     --     --       --     334,539
top-route-22     detailed route    --     --     --     --       24     334,539
top-route-23     detailed route    --     --     --     --       54,648 334,539
top-route-24     detailed route    --     --     --     --       55,895 334,539
top-route-25     routed, GDS       -14.8  -197.4 +12.4  --       0      334,539
top-route-26     routed, GDS       -14.7  -193.6 --     --       0      334,539
top-route-27     routed, GDS       +6.4   0      +27.6  15       0      334,539
top-route-28     routed, GDS       -24.7  -2213  --     --       0      334,539
top-route-29     routed, GDS       +2.6   0      +27.6  --       0      334,539
top-route-30     routed, GDS       -0.8   -0.8   +10.1  --       0      334,539
top-route-31     routed, GDS       -0.8   -0.8   +10.1  --       0      334,539
top-route-32     routed, GDS       -0.8   -0.8   +10.1  --       0      334,539
top-route-33     routed, GDS       -0.8   -0.8   +10.1  --       0      334,539
top-route-34     routed, GDS       +5.5   0      +10.1  --       0      334,539
================ ================= ====== ====== ====== ======== ====== =======

WNS is the function mode's. At placement, hold is read with ideal clocks
before the tree is built. Overflow at placement comes from a trial global
route, whose final figure depends on when it stops rerouting. From
slice-route-1 on, timing is read on the built tree at both corners. The
figures of slice-route-1 are those after the tree's repair, in the flow
mode, where that run stopped. Those of slice-route-2 are sign-off's, with
hold at the worst of SS, TT and FF, and its overflow counts the edges over
the derated capacity at the end of the flow's global route. The top's
routed runs give sign-off's figures in the same way, with the slices timed
by their views. From slice-route-3 on, the slice's figures are the flow's
report, and the top's are flat timing of both levels on OpenROAD's
extraction, with hold at the worse of SS and FF (make flat-timing).
top-route-12 lists its third layout. From slice-route-5 on, the slice's
figures are the flow's report, and so are top-route-16's, which sign-off's
timing passed (record top-route-16). top-route-17 to -19 stopped in the
detailed route or the global route, and give that step's last count.
slice-route-6 and top-route-20 to -27 give the flow's report as well
(records slice-route-6 and top-route-20). top-route-21 to -24 stopped when
the router rested at 50,000 to 60,000 violations, and the last count of
top-route-21 was not kept. top-route-20 and -22 left that many violations
on the droop alarm's wire. Sign-off's timing passed top-route-26 and -27.
top-route-28 to -34 give the flow's report too (record top-route-28), with
hold at FF; top-route-28 kept no hold figure. Sign-off's timing failed
top-route-29 and -30 by 2.4 and 4.4 ps and passed top-route-34 (setup
+9.6 ps, hold +8.1 ps).

2. RTL freeze
=============

The RTL is frozen at commit 8e12352. The first full pass through both
levels asked for the last changes: the refill response registered at the
slice's pins (the routed slice's worst path, slice-route-2), the wake-up and
flush rules that the protocol models found, resets on four outputs that the
unknown-value check saw unknown, and one process per queue for the refill
candidates (a second writer that the four-state simulator reported). From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Coverage is part of the landing checks from
this commit on.

3. Clean-clone runs
===================

Each run below is make signoff in a fresh clone with an empty build
folder, and has its record in this folder.

========== ======= ============================= ================== ==========
Run        Commit  Sign-off                      Project checks     Wall time
========== ======= ============================= ================== ==========
release-1  561a725 slice FAIL (1), top FAIL (4)  not run            stopped
release-2  832783c slice PASS, top PASS          not run            stopped
release-3  80a1f10 slice PASS, top PASS          all passed         2 h 11 min
release-4  7aa89e5 slice PASS, top PASS, release all passed         see record
release-5  3d9f5cd rxs512_slice PASS, rxs512_top all passed         2 h 11 min
                   PASS, release
release-6  2c32d93 slice PASS, top PASS, release flat timing and    see record
                                                 targets missed
release-7  2c32d93 rxs512_slice PASS,            flat timing and    see record
                   rxs512_top FAIL (2), release  targets missed
release-8  a8d72b7 slice PASS, top FAIL (1),     flat timing missed see record
                   release
release-9  def6075 rxs512_slice PASS,            all passed         see record
                   rxs512_top PASS, release
release-10 7a1f027 slice PASS, top PASS, release all passed         see record
========== ======= ============================= ================== ==========

Release-2, release-3 and release-4 rebuilt the layouts of slice-route-4
and top-route-15 byte for byte. Release-4 ran the sign-off with the release
bars, and its top's sign-off ran a second time in the same build after an
out-of-memory stop (89 min for make signoff, 82 min for the top's sign-off
again). Release-5 is make signoff-rxs512, release 1.1, which rebuilt the
layouts of rxs512-slice-route-1 and rxs512-top-route-3, and in the same
clone release 1.0's layouts byte for byte.
Release-6 (release 1.0.1) built its layouts from a clean clone of 36a38db
and ran the sign-off after the clone was advanced to 2c32d93, which added
the sign-off record of the new layouts (record release-6). Release-7
(release 1.1.1) is a clean clone of 2c32d93. Both rebuilt the layouts of
the development build byte for byte. Release-8 (release 1.0.2) and release-9
(release 1.1.2) built their layouts from clean clones of 208ef50 and ran
the sign-off after each clone was advanced to the commit with its sign-off
record (a8d72b7 and def6075); both rebuilt the development build's layouts
byte for byte, and each top's sign-off ran alone after two runs side by
side ran out of memory. Release-10 (release 1.0.3) built its layouts from
a clean clone of 49598a7 and rebuilt top-route-34 byte for byte; its top's
sign-off ran twice, the second time after signoff/pending lost the two
rows that the new layout meets (record release-10).

4. Derivative runs
==================

The layout runs of the 512-queue derivative (rxs512) are listed below, with
the same columns as section 1. Slice figures are the flow's report, the
top's are flat timing of both levels on OpenROAD's extraction, and overflow
counts the overflowed gcells of the top's global route.

===================== ================= ====== ====== ====== ======== ====== =======
Run                   Stage reached     WNS    TNS    Hold   Overflow DRC    Area
===================== ================= ====== ====== ====== ======== ====== =======
rxs512-slice-route-1  routed, GDS       +12.5  0      +3.0   --       0      27,831
rxs512-top-route-1    detailed route    --     --     --     8        61,026 342,355
rxs512-top-route-2    routed, GDS       -20.6  -481.1 +7.0   5        150    342,355
rxs512-top-route-3    routed, GDS       +30.2  0      +13.1  8        0      342,355
rxs512-slice-route-2  routed, GDS       +30.7  0      +7.7   --       0      27,831
rxs512-top-route-4    routed, GDS       -36.0  -117.0 +16.5  6        0      342,355
rxs512-top-route-5    detailed route    -107.1 --     --     5        72,437 342,355
rxs512-slice-route-3  routed, GDS       +19.9  0      +14.8  --       0      27,831
rxs512-top-route-6    detailed route    -84.5  -84.5  --     4        73,690 342,355
rxs512-slice-route-4  routed, GDS       +18.8  0      +17.4  --       0      27,831
rxs512-top-route-7    detailed route    -79.7  -2,349 --     4        77,057 342,355
rxs512-slice-route-5  routed, GDS       +29.4  0      +0.9   --       0      27,831
rxs512-top-route-9    routed, GDS       -23.9  -259.8 +10.2  7        0      342,355
rxs512-top-route-10   detailed route    --     --     --     --       58,313 342,355
rxs512-top-route-11   detailed route    --     --     --     --       81,141 342,355
rxs512-top-route-12   routed, GDS       -13.3  -85.1  +10.2  7        0      342,355
rxs512-top-route-13   routed, GDS       -13.3  -85.1  +10.2  7        0      342,355
rxs512-top-route-14   routed, GDS       -60.1  -306.0 +10.2  7        0      342,355
rxs512-top-route-15   routed, GDS       -13.1  -75.3  +10.2  7        0      342,355
rxs512-slice-route-6  routed, GDS       +29.6  0      +6.5   --       0      27,831
rxs512-top-route-16   detailed route    --     --     --     --       0      342,355
rxs512-top-route-17   detailed route    --     --     --     --       --     342,355
rxs512-top-route-18   detailed route    --     --     --     --       --     342,355
rxs512-top-route-19   detailed route    --     --     --     --       --     342,355
rxs512-top-route-20   routed, GDS       +27.0  0      -7.1   --       0      342,355
rxs512-top-route-21   routed, GDS       +27.0  0      -7.1   --       0      342,355
rxs512-top-route-22   routed, GDS       --     --     --     --       0      342,355
rxs512-top-route-23   routed, GDS       +21.1  0      +12.2  1,419    0      342,355
===================== ================= ====== ====== ====== ======== ====== =======

rxs512-top-route-1 stopped in the detailed route, and rxs512-top-route-2
gives the flow's own timing of its layout, which flat timing did not read.
rxs512-slice-route-2 to -4 and rxs512-top-route-4 to -7 were laid out on
the derivative's re-derived port budgets (records rxs512-top-route-4, -5
and -6): their slice figures are the flow's function mode, and the tops
that stopped in the detailed route give their global route's setup. None
of these tops closed, and release 1.1 rebuilt the first pass's layouts.
The sign-off runs of rxs512-slice-route-1 and rxs512-top-route-3, and the
project's checks on them, are in the record rxs512-signoff-1: both levels
gave SIGNOFF PASS (top setup +22.7 ps at SS, hold +11.9 ps at FF).
rxs512-slice-route-5 and rxs512-top-route-9 to -15 are the derivative on
the repaired RTL (record rxs512-top-route-9), with the flow's own timing;
sign-off's timing passed rxs512-top-route-15 alone. rxs512-slice-route-6
and rxs512-top-route-16 to -23 (records slice-route-6 and top-route-20)
give the flow's report: -17 to -19 stopped when the router rested, -16
was not timed, and -22's report was not kept (sign-off's setup -11.3 ps).
The hold of -20 and -21 is the flow's final report at FF, where sign-off
read -0.9 ps. Overflow of -23 counts the gcell edges over the derated
capacity after the refill address took twice the spacing; every one had
free tracks, and the router left no violation. Sign-off's timing passed
rxs512-top-route-23.
