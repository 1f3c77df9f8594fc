==============================================================
Run top-route-14: sign-off misses of the closed top, first fix
==============================================================

1. Run
======

The release-1 run of make signoff (runs/release-1.rst) laid out the top of
top-route-13 again, byte for byte, and its sign-off failed four checks of
the top::

  fail slew/func/SS: 29 pins over; worst rebuffer3241/A 0.3844 ns (at most 0.32)
  fail hold/shift/FF: -0.001699 ns, scan_in[8] to u_record_queue.g_entry[6].entry[27]$_DFF_P_/SI
  fail drop/VSS: 2.1987 % (at most 2), 15.4 mV at _21434_ (130.248, 202.5)
  fail rules/Metal_Spacing/M7: 1 ... alarm_repeater2_out at 175.408 55.760 um

This run laid out the top with a fix for each of the first three, on eight
threads, and its sign-off was read in a separate build on the same slice.

2. Causes and fixes
===================

The slew misses were fabric_in[454] to [470], whose first cells stood
160 um up the spine, reached by the ports' own drivers. A port whose first
or last cell stands far from its pin now takes a BUFx6f at the pin before
the port nets are kept from repair.

The shift-mode miss is a scan input. The scan inputs are now repaired for
15 ps more hold. A first form raised the margin of every shift path, and
put a delay cell on the fabric chain's jump between the two stages.

The VSS drop sat at the left edge of the spine's rows, where the M5 VSS
strap fell in the 5 um row halo beside the slices and no rail reached it,
so those cells drew their ground 7 to 9 um along the M1 and M2 rails. One
more VSS strap now stands over the first sites of those rows.

3. Results
==========

================================ ============= =============
Sign-off of the top              top-route-13  top-route-14
================================ ============= =============
Slew, pins over 320 ps at SS     29            1
Hold, shift at FF (ps)           -1.7          met
VSS drop (%)                     2.20          below 2.0
VDD drop (%)                     below 2.0     2.50
Setup, func at SS (ps)           met           -10.4
================================ ============= =============

The buffer went to every port whose cells stood over 20 um away, 1,860 of
them, and the new VDD drop sat on one of them at the bottom edge. The setup
miss was the fabric chain's jump between the stages, 494 um, timed at
1 GHz into a scan input in function mode. Function mode now leaves the
fabric registers' scan inputs out, since scan_en is held low there. A
layout with the buffer threshold unchanged did not route (93,814
violations at the router's seventh iteration) and was stopped.
