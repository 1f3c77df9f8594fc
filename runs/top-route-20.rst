===================================================================
Runs top-route-20 to -27: slice reset, alarm branch, router and ECO
===================================================================

1. Runs
=======

Both products' tops were laid out again on the slices of record
slice-route-6, on eight threads, to repair three of the misses left by
top-route-16 and rxs512-top-route-15: the core reset hop into the upper
pairs, the derivative's routing defect on the droop alarm's wide M7 wire,
and, through the new slices, the slice's clock skew and SRAM clock leads.
Each run started from the stage that its change touched. Sign-off's
timing was read with ``signoff run ... --only slack`` and the targets with
``make flat-timing``.

2. Changes and results
======================

The runs of release 1.0 (top-route-N) and of the derivative
(rxs512-top-route-N) are listed in their order.

======== ========== ============================================= ==================================================
rxs      rxs512     Change                                        Result
======== ========== ============================================= ==================================================
20       16         alarm catch fed from a buffer of its own;     rxs: 1 Rect Only on the alarm wire; rxs512: 0
                    a branch of BUFx12f for the slice resets,
                    one per pair, at the middle of the spine
21       17         the branch beside the sensor's halo           router rested at 54,000 and 60,000 violations
22       18         the branch 3 um inside the sensor's edge      rxs: 24 Rect Only on the alarm wire;
                                                                  rxs512: router rested
23       19         no branch                                     router rested in both
24       20         slice pins moved to the nearest nets of the   rxs: router rested (55,895); rxs512: routed,
                    repair tree; router effort high               sign-off hold -0.9 ps
25       --         no spacing for long late nets (rxs)           routed, sign-off setup -13.0 ps (fabric hop)
26       21         rounds of any gain and the drive ECO (rxs)    rxs: sign-off PASS, flat reset 552.8 ps;
                                                                  rxs512: as 20
27       22         hold ECO to 25 ps; reset pins timed 60 ps     rxs: sign-off PASS, flat 609 of 610;
                    inside their budget                           rxs512: sign-off setup -11.3 ps
--       23         refill address at twice the spacing, hold     routed, sign-off PASS, flat 610 of 610
                    ECO to 10 ps (rxs512)
======== ========== ============================================= ==================================================

3. Router
=========

From top-route-21 on, the router rested after its third start with 50,000
to 60,000 violations, nearly all at the sensor's corners and along the
spine (M7 shorts and V6 cut spacing), with the warning::

  [WARNING DRT-9976] 2 start(s) in a row left 55895 violations or more, and the router rests.
  [INFO DRT-9984] Why: 57101 nets met in far more places than rounds can part.

In release 1.0 the cause was found in the global route's database:
setup repair had given 2,206 long late nets free neighbour tracks
(``LATE_NDR``), against none on top-route-16, once the slices had their
new clock trees. The derivative's first top had failed in the same way
with 3,427 (rxs512-top-route-1), and its setting without that spacing
(RXS_WIDE_LATE_NETS = 0) is now release 1.0's too. The derivative, which
had no such nets, rested too in runs 17 to 19; the router's higher effort
(a hook of the router, see tools/README.rst) routed it in run 20, and
every later top of both products routed with no violation left.

Without the spacing the release 1.0 top missed sign-off's setup by
13.0 ps on the fabric's middle hop, as the derivative had, and took the
derivative's rounds of any gain in the routed repair and its drive
strength ECO, which are now common settings.

4. Slice reset and alarm
========================

The branch of its own for the slice resets (runs 20 to 22) crossed the
sensor's height a second time, and each place tried for it left
violations there or on the alarm's wire. Its routing failures came
mostly from the wide late nets above, which were found later, but the
branch was not tried again. Instead each slice's rst_n pin is moved,
after placement, to the net of the reset's repair tree, of its own
polarity, that reaches it first among the six nearest, on placement
parasitics (flow/rxs_top/slice_reset.tcl). In top-route-26 this left the
far pair 552.8 and 556.3 ps, on a chain of eleven inverters up the spine
that the top's layout had read 38 ps faster. The slice view that the
top's layout closes against now times the reset pins 60 ps inside their
budget instead of 20 ps.

======================= ============ ============ =============== ===============
Reset hop, top's share  top-route-16 top-route-27 rxs512-route-15 rxs512-route-22
(ps, budget 540)
======================= ============ ============ =============== ===============
u_slice4                538.3        446.1        490.3           453.0
u_slice5                543.9        454.7        488.9           462.1
u_slice6                462.4        470.9        558.2           477.3
u_slice7                484.5        470.8        558.6           481.7
======================= ============ ============ =============== ===============

The alarm's synchronizer and the catch flop of ALARM.seen now take the
alarm from a buffer beside the last repeater. In rxs512-top-route-15
their branch off the wide wire in the bottom strip had bent that wire on
M7. No later derivative top had a
violation on the alarm wire.

5. Refill response of the derivative
====================================

The derivative's refill response registers stand 226 um below their
ports and are clocked about 90 ps after the ports' reference. On
rxs512-top-route-20 and -21 the routed repair left them +10.9 ps of hold
at FF on its own extraction, and sign-off failed one of them by 0.9 ps in
the shift mode::

  fail hold/shift/FF: -0.000941 ns (at least 0), refill_rsp_addr[72] to u_refill.slice_rsp_addr[72]$_DFF_P_/D

Hold buffers to 25 ps on the routed top (rxs512-top-route-22) then cost
them setup: sign-off failed 28 of the inputs by up to 11.3 ps at SS. Both
sides moved further at sign-off than on the flow's extraction, which
points to the switching neighbours that sign-off counts on the 256
parallel address wires. In rxs512-top-route-23 the address wires run at
twice the spacing from the ports to the registers (1,415 nets), and hold
buffers go only to ends under the routed repair's own 10 ps. The ECO then
resized six cells, and sign-off's timing passed::

  PASS  slack        42 of 42 items passed, 256 s
  figures: period_ns=1.176 setup_slack_ns=0.004748 hold_slack_ns=0.003441

Flat timing passed 610 of 610 targets, and the layout, netlist and clock
targets all passed (12, 5 and 72).

6. Release 1.0's last run
=========================

top-route-27 routed with no violation. Sign-off's timing passed (setup
+4.8 ps, hold +9.6 ps)::

  PASS  slack        42 of 42 items passed, 340 s
  figures: period_ns=1.176 setup_slack_ns=0.004789 hold_slack_ns=0.009645

Flat timing passed 609 of 610 targets, and the layout, netlist and clock
targets all passed (12, 5 and 72). The miss::

  TARGET flat.ss.func.slice4.record.slice 256.1 <=256 FAIL

u_slice4's record outputs drive up to 120 um of the top's wire (median
53 um, read from the routed top's database) to the record merge's first
gates, well over the 5 fF that the slice's constraints put on its outputs.
u_slice4's share was 244.3 ps on top-route-16. The flat
measurement reads the timer's report to about 1 ps. It is not repaired.
