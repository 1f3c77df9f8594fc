===================================================
Run slice-route-3: SRAM clock taps of their own
===================================================

1. Run
======

The slice of slice-signoff-2 was laid out again from its placement with
a new SRAM clock connection after the tree, four times as the connection
was refined, on four threads (eight for the router). Flat timing and the
clock targets were read after each.

2. Cause
========

Skew inside the slice was 92.5 ps at SS against 5% of the period
(58.8 ps), while the tree was built to 11.9 ps. The late sinks were the
flops on the leaves that shared a parent net with an SRAM. Each SRAM had
been connected to the parent of its nearest leaf, so its clock pin and the
wire to it loaded that net, and where the net's driver was a BUFx3 every
sibling leaf came late::

  clkbuf_6_23__f_clk/Y (BUFx3)     30.1 fF  slew 163.5 ps  85.2 ps
  clkbuf_leaf_145_clk/Y (BUFx6f)  16 flops              434.1 ps
  u_cache.tail[0] ... CLK          arrival 404.5 ps, mean 312.5 ps

SRAMs 2 and 5 hung on a BUFx3 and a BUFx4f, SRAM 4 57 um from its leaf.

3. Fix
======

Each SRAM gets a BUFx12f of its own beside the nearest leaf driver. The
first form fed it from the leaf's grandparent net with a twin of the
parent's driver, which left the SRAMs of the weak branches late (351 ps).
The second fed a BUFx12f from the leaf's input net, whose lead then ranged
from -27 to +16 ps. The kept form tries the leaf net, the leaf driver's
input and the two nets ahead of it, and keeps the one whose lead on
placement parasitics comes nearest 40 ps.

=============================== ================ ===============
Figure at SS                    slice-signoff-2  slice-route-3
=============================== ================ ===============
Flop arrivals (ps)              298.8 to 405.0   297.7 to 327.4
Skew against the mean (ps)      92.5             17.7
SRAM lead (ps)                  --               28.5 to 47.3
Setup WNS, flow (ps)            +35.2            +38.1
Hold WNS, flow (ps)             +12.9            +10.1
=============================== ================ ===============

The figures were read on the layout tool's parasitics. The lead was not
yet a checked target.
