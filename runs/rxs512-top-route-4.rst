==============================================================
Run rxs512-top-route-4: the derivative on its own port budgets
==============================================================

1. Run
======

The derivative's slice budgets of the plan, section 9.4, were put into
its constraints (constraints/rxs512_slice_budgets.sdc, read after release
1.0's slice SDC), and both levels were laid out again from synthesis at
commit d0c7e53: the slice as rxs512-slice-route-2, the top after it. The
slice gave +32.1 ps of setup at SS and +10.4 ps of hold at FF in the
sign-off timing (``signoff run --only slack,electrical``), against +21.2 ps
and +1.7 ps on release 1.0's budgets.

2. Result
=========

The top routed with no router violation, but flat timing failed 9 of its
targets at SS in the function mode::

  TARGET flat.ss.func.setup.clk.wns -36.0 >=0 FAIL
  TARGET flat.ss.func.setup.fab_clk.wns -87.7 >=0 FAIL
  TARGET flat.ss.func.slice4.reset.top 647.9 <=530 FAIL
  TARGET flat.ss.func.slice5.reset.top 651.3 <=530 FAIL
  TARGET flat.ss.func.slice0.refill_response.top 779.6 <=775 FAIL
  TARGET flat.ss.func.slice7.record.top 888.7 <=885 FAIL

The flow's own report at SS had 42 failing clk endpoints (WNS -120.1 ps, at
u_slice5/rst_n) and 10 on fab_clk (-65.1 ps).

3. Diagnosis
============

The top's reset share to slices 4 and 5 was 651 ps, against 486 ps to the
farther slices 6 and 7 and 496 ps on rxs512-top-route-3. The core reset
synchronizer stood beside the lowest pair (y = 247 um), and repair built
the way from its bypass gate to the third pair as 26 small inverters
about 19 um apart (472 ps for 487 um), where the other branches came out
at about 0.55 ps/um. The placement's repair already ended at -126.6 ps on
u_slice5/rst_n, and after the tree the repair began at -300.7 ps and ended
at -176.7 ps. A miss that large makes repair give up the costlier fixes
on every path of the clock::

  [INFO RSZ-9962] The miss is over 8 % of the period, so it was not closed at higher prices or in the clock tree.
  [INFO LPN-0116] The worst path runs from u_core_reset.second_stage$_DFF_PN0_/CLK to u_slice5/rst_n, with slack -176.694.

The record queue, the fabric's middle hop and the refill response then
missed as well, although their budgets are release 1.0's or were met
with 30 ps to spare on rxs512-top-route-3.

4. Next
=======

Three placements of the reset (rxs512-top-route-5) did not serve. The
reset group's budget was then set from this layout's top share, 651.3 ps
plus 30 ps, rounded up to 685 ps, and then every group's budget from an
even split of its spare time (rxs512-top-route-6). Neither top routed,
and trials with swapped slice views showed that the top's result follows
the slice's layout rather than the budgets.
