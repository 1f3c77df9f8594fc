===================================================
Run top-route-7: port buffers and the slew margin
===================================================

1. Run
======

The top was laid out again from the global placement, on four threads,
with the repair settings of the layout tool given before the global
placement and with 25% of each slew limit kept in hand. Slack, electrical,
clocks, routing and placement were run at sign-off, and flat timing on the
final netlists.

2. Results
==========

Every port now has its buffer, and no pin exceeds the slew limit at
sign-off. One path missed.

================================== ============ ============
Figure                             top-route-6  top-route-7
================================== ============ ============
Setup WNS at SS, sign-off (ps)     +20.8        -8.7
Setup ends missed, sign-off        0            2
Hold WNS, sign-off (ps)            +9.4         +2.0
Slew pins over 320 ps, sign-off    12           0
Ports without a buffer             8            0
Hold WNS at SS, flat (ps)          met          -8.1
================================== ============ ============

The two ends that missed are bits 7 and 4 of ``u_refill.epoch``, the
core's copy of the epoch, which stands with the refill ports 800 um from
the control side's epoch in the bottom strip::

  fail setup/func/SS: -0.008701 ns (at least 0), u_axi.epoch[7]$_DFFE_PP_/QN
  to u_refill.epoch[7]$_DFFE_PP_/D; 2 of 16927 endpoints miss

The copy is loaded only while the core domain is in reset, and the control
side changes its epoch only early in a core reset, which lasts at least ten
clk cycles. The path was given two cycles in the constraints, with the
assertion ``epoch_settled`` in the refill unit as its proof. The bench
passes with the assertion, and fails on it in the core_reset and axi_reset
runs when the epoch is made to change in every cycle of a core reset.

3. Not checked
==============

The whole sign-off run was not made on this layout. Flat hold at SS missed
by 8.1 ps on this layout and was not traced, since the next layout
replaced it.
