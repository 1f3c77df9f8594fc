================================================
Run top-route-6: balance to the slices' mean
================================================

1. Run
======

The layout of top-route-5 was made again from its detailed placement, on
four threads, with two changes: the top's clk registers were balanced to
the middle of the slice view's min_clock_tree_path and max_clock_tree_path
arcs (329 ps at SS) instead of the latter (402 ps), and the nets of the
signal ports were kept from every repair after the placement. Slack and
electrical were run at sign-off, and flat timing (make flat-timing) on the
final netlists and parasitics.

2. Results
==========

Flat timing now meets setup and hold at SS and FF. The rest of the
figures are below.

================================== ============ ============
Figure                             top-route-5  top-route-6
================================== ============ ============
Setup WNS at SS, flow (ps)         +40.2        +42.7
Setup WNS at SS, sign-off (ps)     +27.3        +20.8
Hold WNS, sign-off (ps)            +4.7         +9.4
Alarm at SS, flow (ps)             173.0        155.0
Setup WNS at SS, flat (ps)         -14.9        met
Hold WNS at SS, flat (ps)          -58.2        met
Hold WNS at FF, flat (ps)          -11.9        met
Top's share over 706 ps, flat      11 of 16     12 of 16
Slew pins over 320 ps, sign-off    0            12
Ports without a buffer             5            8
================================== ============ ============

Two faults remain at sign-off. The eight refill_rsp_tag inputs meet the
epoch compare with no buffer between. The placement step had buffered
them, but its timing-driven placement removed those buffers before the
setting that keeps port buffers was given, which only the resize step did.
Twelve pins read 320 to 331 ps of slew at SS, all on fabric_in wires from
the port buffers (BUFx2) to the first fabric stage, 272 um up the spine,
where the flow kept them under 272 ps.

The settings that keep port buffers now go in before the global placement,
and repairs keep 25% of each slew limit in hand (top-route-7).

The top's share of the spine hops, measured flat from a slice's mean clock
arrival to the data at the slice's first or last cell, exceeds the 706 ps
of the slices' port budgets on 12 of the 16 pins' groups, by up to 252 ps
(slice 1 inputs). The slices register their inputs at the pins and use far
less than their 40% there, so every flat path meets.

3. Not checked
==============

The whole sign-off run, DRC, LVS and IR drop were not run on this layout.
