=======================================================================
Run rxs512-top-route-6: reset budget raised, then an even split of time
=======================================================================

1. Run
======

Two budget tables were laid out, each with the slice laid out again first
(rxs512-slice-route-3 and -4) and the top after it:

- the plan's derived budgets (section 9.4) with the reset group at 685 ps,
  rxs512-top-route-4's share plus 30 ps;
- every group's spare time, 1,141 ps less the top's share on
  rxs512-top-route-3 and the slice's side on rxs512-slice-route-1, split
  evenly between the two sides, the record group kept at 885 ps
  (rxs512-top-route-7, in this record).

2. Results
==========

================================ ====================== =======================
Figure                           reset at 685 ps        even split
================================ ====================== =======================
Slice setup / hold, flow (ps)    +19.9 / +14.8          +18.8 / +17.4
Slice mean flop arrival, SS (ps) --                     371.9 (first pass 339.1)
Top setup after the tree (ps)    -78.4 (u_slice6/rst_n) -115.3 (u_slice0/
                                                        refill_rsp_addr[191])
Top setup at global route (ps)   -84.5, the alarm only  -79.7, 122 endpoints
Overflowed gcells, global route  4                      4
Router                           stopped at 73,690      stopped at 77,057
================================ ====================== =======================

With the reset at 685 ps, the global route missed only on the droop
alarm, whose repeaters are fixed and whose estimate runs 30 to 80 ps
behind the route. The router then stopped after two starts::

  [WARNING DRT-9910] 73690 violations are left after 2 rounds; this layout does not close.
  Violations left: 22285 Short on M7, 16719 Cut Spacing on V6, 4272 Short on M5, ...
    231 at ( 180.34 527.73 ) - ( 181.48 530.99 ): more nets than tracks
    171 at ( 179.89 547.76 ) - ( 181.44 550.96 ): more nets than tracks

The places are the lower and upper edges of the sensor's keep-out, where
the nets that cross the sensor on M7 drop to the layers below. The global
route had 745 to 747 nets on M7 in the sensor cut on the layouts that did
not route, against 691 on rxs512-top-route-3 and 715 on rxs512-top-route-4,
which did. A second route of the same layout with the router's seed at 1
stopped at 73,323 violations, so the stop is the layout's, not the seed's.

With the even split, the top's own paths missed as well. The register
answer path from u_bridge.answer_valid to u_bridge.bridge_reply_data[3]
took 1,151 ps of data after the global route, through 45 inverters, and
missed by 148.9 ps. The same endpoint had +99.8 ps in the first trial of
section 3 below.

3. Slice views against budgets
==============================

Two trials took the top of one layout with the slice views of another,
laid out to the global route (the first also routed). The top's netlist
and the slice's abstract are the same in all of them.

=============================== ============================== ==========================
Slice views                     Budget view of the top         Result
=============================== ============================== ==========================
rxs512-slice-route-1            even split                     global route -28.8 ps, the
(release 1.0's budgets)                                        alarm only; routed with 0
                                                               violations
rxs512-slice-route-4            release 1.0's budgets          global route -113.3 ps,
(even split)                                                   59 endpoints
=============================== ============================== ==========================

In these trials the slice's layout decided the top's result, not the
budget table. The slices laid out on new budgets whose trees were read
(rxs512-slice-route-2 and -4) arrive 33 to 36 ps later than
rxs512-slice-route-1's (mean flop arrival at SS 375.1 and 371.9 ps against
339.1 ps; on -4 a latency of 398 to 410 ps against 367 to 380 ps and a
slew at a register of 65.9 ps against 54.8 ps). Their synthesized netlists
have 29,934 and 29,753 cells against 29,943. On those slices the top's
repair left long spine paths (the reset to a far pair, the register
answers to the bridge) as chains of small inverters about 20 um apart,
near twice as slow as on rxs512-top-route-3, and the sensor cut held 745
to 747 nets on M7 against 691.

4. Outcome
==========

Release 1.1 keeps release 1.0's slice budgets for the derivative, whose
first-pass layouts route and close (rxs512-slice-route-1 and
rxs512-top-route-3, rebuilt in release-5). Its own budgets remain open:
they need a top whose long spine paths do not follow the slice's tree
depth, which neither the budget table nor a fixed reset trunk
(rxs512-top-route-5) gave.
