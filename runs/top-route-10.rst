================================================
Run top-route-10: top balanced to the slices
================================================

1. Run
======

The top was laid out four times on the slice of slice-route-3, on eight
threads, with changes to the clock balance after the tree. Flat timing was
read after each.

2. Cause
========

The top balanced its registers to a tap's arrival plus the midpoint of the
slice view's min_clock_tree_path and max_clock_tree_path arcs. Those arcs
end at an SRAM tap (40 ps ahead by design) and at the latest leaf, so the
midpoint moved with the SRAM taps and not with the flops. With the slice's
old late leaves it put the top's registers 27 ps after the slices'; with
the new slice, 35 ps before them::

  clock clk  47383 flops, arrival 699.0 to 813.1 ps
    top      5647 flops, mean 737.3 ps
    u_slice0 5217 flops, mean 773.4 ps

The flat port reference is the mean of every register, the slices'
included, so the top's port hold moved with that offset (the 1.5 ps miss
of top-route-9). The padding was also coarse: one BUFx4 at the head of a
large branch added up to 80 ps, overshooting its target by 40 ps.

3. Fix
======

The slice writes its mean late flop arrival beside each view, and the top
balances to it, corrected for its clk pin's slew by the view's
max_clock_tree_path arc. A pad buffer that leaves its branch further from
the target than before is taken out again. A first try with BUFx12f pads
in place of BUFx4 added 123 pads and left 46,833 violations after the
router's third start, at the register band roots, and was dropped. The
first form of the undo found no buffer, because the tool appends a number
to the names it is given; it now takes the driver of the loads.

=============================== ============= =============
Figure, flat                    top-route-9   top-route-10
=============================== ============= =============
Top registers' mean (ps, SS)    799.4         756.7
Slices' means (ps, SS)          764 to 773    763 to 771
Skew at SS (ps)                 93.7          25.7
Skew at FF (ps)                 --            30.3
Setup WNS at SS (ps)            +44.1         +35.6
Hold WNS at SS (ps)             -1.5          +30.2
Hold WNS at FF (ps)             --            -4.1
=============================== ============= =============

These figures were read on the layout tool's parasitics. The FF hold miss
is on the top's clk output ports (rec_data, pause_queue), which top-route-11
takes up.
