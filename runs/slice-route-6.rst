=========================================================
Run slice-route-6: SRAM clock buffers chosen for skew
=========================================================

1. Run
======

Both products' slices were laid out again from their placed databases
(slice-route-5 and rxs512-slice-route-5) with a new choice of the SRAM
clock buffers in the clock tree step (flow/rxs_slice/cts_post.tcl), on
four threads and eight for the router: slice-route-6 (release 1.0) and
rxs512-slice-route-6. Placement and the tree builder's own tree are those
of the earlier runs. The clock figures are flat timing's at SS on
OpenROAD's extraction (make flat-timing, slice sessions).

2. Cause
========

The tree step hangs each SRAM's clock pin on a BUFx12f of its own beside
a tree driver. In slice-route-5 it took the nearest leaf and chose among
that leaf's net and the two nets ahead of it by the SRAM's lead alone. Two
of those buffers landed on clknet_5_4_0_clk, a net driven by a BUFx3 above
the leaves, and their inputs slowed every register below it: the large
pool's source selects, write buffer and result registers came up to
60 ps after the mean, and SRAM 4's lead fell to 3.0 ps. In
rxs512-slice-route-5 the nearest leaf of SRAM 5 was itself early, and
its lead came out at 117.0 ps.

3. Fix
======

Each feed of the four nearest leaf drivers (the leaf net and up to three
nets ahead of it) is tried with a BUFx12f, a BUFx6f and a BUFx4f, on
placement parasitics. The choice kept has a lead within 25 to 55 ps and
the least spread of the flop arrivals around their mean. The tree step's
log gives each choice::

  u_cache.g_sram\[4\].u_sram.u_ram clock from sram_clock_buffer_4 (BUFx12f_ASAP7_75t_R)
    beside clkbuf_leaf_99_clk, 43.0 um from it, fed from clknet_5_4_0_clk: lead 27.4 ps, flops within 21.5 ps
  SRAM clocks lead the mean flop arrival (423.0 ps) by 37.3, 56.0, 29.5, 27.8, 28.9, 46.4 ps,
    flops within 20.0 ps of it

4. Results
==========

Both slices routed with no violation. The table compares the routed
slices.

============================= ============== ============== ==================== ====================
Figure                        slice-route-5  slice-route-6  rxs512-slice-route-5 rxs512-slice-route-6
============================= ============== ============== ==================== ====================
Setup WNS at SS, flow (ps)    +5.3           +21.9          +29.4                +29.6
Hold WNS at FF, flow (ps)     +3.9           +14.2          +0.9                 +6.5
clk insertion at SS (ps)      378.8          381.6          357.0                352.8
clk skew at SS (ps)           60.7           25.0           16.0                 14.3
SRAM lead at SS (ps)          3.0 to 34.8    28.5 to 52.2   27.0 to 117.0        23.3 to 35.0
Router violations             0              0              0                    0
============================= ============== ============== ==================== ====================

The skew limit is 58.8 ps and the lead window 10 to 70 ps. The slices'
timing views were written again, and the tops were laid out on them
(record top-route-20).
