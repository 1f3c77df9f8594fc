=====================================================================
Runs top-route-28 to -34: drop at the bottom edge, record hop's share
=====================================================================

1. Runs
=======

Release 1.0's top was laid out again on the slices of record
slice-route-6, on eight threads, to repair the two misses that release-8
left: the static drop on VDD at the bottom edge (2.37% of the top's 2.0%)
and the slice's share of the record hop of u_slice4 (256.1 of 256 ps).
Each run started from the stage that its change touched. Sign-off's
timing was read with ``signoff run signoff/rxs_top.toml --only slack``,
the targets with ``make flat-timing``. The derivative's top was not laid
out anew (section 6).

2. Causes
=========

Drop. In release-8's sign-off the worst VDD point, 16.6 mV, lies on the
first VDD rail (y = 0.81 um) at x = 202 um; the next rail up read about
10 mV less. The cells of the two rows on that rail between the M5 straps
at x = 197 and 208 um drew 189 uW in the sign-off's power, nearly all of
it in the buffers of fabric_in[442] to [545], which stand packed two rows
deep under their pins and drive the spine's long wires. The M1 and M2
rails, 18 nm wide, feed them from straps 10.8 um apart.

Record hop. The slice's view that the top is closed against gives every
output a fixed clock-to-output time, whatever its load, while the slice is
closed with 5 fF on each output. The top's repair therefore let slice
outputs drive long wires: u_slice4's record pins reached up to 120 um.

3. Changes and results
======================

The flow's figures are its own report on the routed top (ps, SS); "IR"
is the development estimate of section 4, not sign-off's check.

==== ================================================ ==========================================================
Run  Change                                           Result
==== ================================================ ==========================================================
28   slice view's outputs limited to 5 fF (largest    repair_design met the limit with chains of up to five
     capacitance); input cells 4 sites apart          HB1xp67 buffers at the slice pins (2,096 violations at
                                                      placement, 736 left after routing); flow setup -24.7,
                                                      TNS -2,213; not kept
29   a BUFx4f at each slice output whose net reaches  2,258 outputs buffered; routed clean; flow setup +2.6;
     more than 20 um from its pin, instead of the     flat timing 608 of 610: record slice share at most
     limit                                            247.4 ps, refill_rsp_addr[212] and [229] setup -6.7 and
                                                      -0.5 ps; sign-off setup -2.4 ps (refill_rsp_addr[212]);
                                                      IR 1.85%
30   refill address at twice the spacing and hold     2,200 nets spaced; routed clean; flat timing 610 of 610;
     ECO to 10 ps, as the derivative has them         sign-off setup -4.4 ps, refill_rsp_valid into the
                                                      refill response's clock gate (flow -0.8 ps); IR 1.91%
31   setup sizing in the routed ECO, to 10 ps         no end under the margin in the ECO's timing; as 30
32   that sizing as a second round after the hold     the ECO read 5.8 ps on that end; nothing sized; as 30
     buffers' routing
33   its margin 20 ps                                 2 cells sized; as 30 on the clock gate (flow -0.8 ps)
34   the second round reads the constraints again on  3 cells sized; flow setup +5.5; sign-off timing PASS
     the routed tree                                  (setup +9.6, hold +8.1); flat timing 610 of 610
==== ================================================ ==========================================================

In run 28 the repair rebuffered the same slice pins in each later step,
since the routed stub to the nearest row beyond the 5 um halo already
came near the limit. The view was left as it was, and the slice
output buffers are placed by the flow itself (flow/rxs_top/place_repair.tcl,
RXS_SLICE_OUTPUT_REACH = 20). The stub to each buffer is kept from later
repairs, as the port nets are.

The input cells keep four free sites on each side when the placement is
legalized after its repair (RXS_INPUT_PADDING = 4): 964 cells. On the
placement of top-route-27, with release-8's instance powers, the first
rail between x = 198 and 209 um then carries 84 uW instead of 189 uW,
with the rest on the next three rails (two sites gave 118 uW, six 66 uW).

The derivative had met the refill inputs' narrow window with the address
at twice the spacing and hold buffers only to 10 ps (rxs512-top-route-23).
Release 1.0 had kept 25 ps and no spacing; with the new placement its
refill address missed setup, so both settings are now common.

The ECO's own timing read the port delays that the step's constraints
had taken from the tree before routing. Counted from the routed tree, as
the reports and sign-off count them, the refill response's valid bit into
its clock gate had 6.6 ps less (runs 31 to 33).

4. Drop estimate
================

Sign-off's drop check needs its own power run. To judge placements, the
flow's drop solver was run on each routed top at the typical corner, with
the activities of the ports that release-8's sign-off workload gave, the
slices' power left out and the sensor at 1.5 mW, fed at the VDD bumps
(a script outside the project, not a check of it). It read:

============== ========== ===========================================
Top            VDD drop   Where
============== ========== ===========================================
top-route-27   3.04%      (202.1, 0.81), where sign-off read 2.37%
top-route-29   1.85%      (202.2, 1.35)
top-route-30   1.91%      (202.2, 1.35)
============== ========== ===========================================

At the fabric's first stage (169.3, 272.4) it read 1.73% on top-route-27,
where sign-off read 1.73% too, and 1.56% on top-route-29. The flow's own
report, with default activities, read 1.68% on top-route-27 and 1.53% on
top-route-30.

5. Last run
===========

top-route-34 routed with no violation. Sign-off's timing passed::

  PASS  slack        42 of 42 items passed, 377 s
  figures: period_ns=1.176 setup_slack_ns=0.009602 hold_slack_ns=0.008101

The worst setup end is the fabric's middle hop (first_stage[54] to
fabric_out[54]) and the worst hold end refill_rsp_addr[201] at FF. Flat
timing passed 610 of 610 targets: setup +31.1 ps at SS, hold +10.0 ps at
FF; the slice's share of the record hop is at most 247.7 ps of 256
(u_slice3), the top's at most 851.7 of 885 (u_slice6), and the reset
hop's top side at most 481.5 of 540 (u_slice7). u_slice3's and
u_slice5's record shares (247.7 and 244.2 ps) stay the highest; their
pins were not traced. The flow's own drop report read VDD 1.53%. The sign-off drop
check ran in the release run (release-10).

6. The derivative
=================

The derivative's top settings leave the slice output buffers, the input
spacing and the setup round out (flow/rxs512_top/config.mk), since its
layout of release 1.1 is signed off. Its top was built again from
placement with the changed scripts, twice, the last time after the ECO
was split into rounds (its setup round, off there, reads the constraints
again only when it runs): the DEF and the netlist equal release-9's byte
for byte (SHA-256 130d1080... and 98edef8b...).
