=====================================================================
Run rxs512-top-route-8: padding ahead of the free-running clk buffers
=====================================================================

1. Cause of the derivative's clk skew
=====================================

The clk skew target takes the largest distance of a top flop's arrival
from the mean of all of them. On release 1.1's top (release-5, the layout
of rxs512-top-route-3) it is 41.2 ps at SS. make clock-roots groups the
flops by the root of their tree::

  clk: 5775 flops of the top, mean arrival 855.7 ps
  root                          flops    min_ps   mean_ps    max_ps farthest flop (ps from the mean)
  clk_bottom_free                 655     814.5     820.6     824.5 u_record_queue.rec_data[250]$_DFFE_PP_/CLK (-41.2)
  clk_bottom_root gate           4096     835.1     858.0     871.3 u_record_queue.g_entry[15].entry[158]$_DFF_P_/CLK (-20.6)
  clk_spine0_free                   2     886.8     886.8     886.8 u_core_reset.second_stage$_DFF_PN0_/CLK (+31.1)
  clk_spine4_root gate            267     883.3     884.2     885.1 u_refill.slice_rsp_addr[54]$_DFF_P_/CLK (+29.4)

The sinks are the bottom strip's free-running flops, the record queue's
output register among them, on the branch behind clk_bottom_free. The
clock tree step pads every branch up to the latest one, and logged this
branch 38.6 ps short::

  [INFO FLW-0942] clk_bottom_free_out                       1 buffers,   960.8 ps against   999.4

One pad went in behind clk_bottom_free, at the head of its 655 flops'
tree, and the next was taken back because it left the arrival further
from the level: a BUFx4 there adds up to 80 ps. In release 1.0 the same
branch took four pads and ended 9.6 ps over the level, and its top's skew
of 28.0 ps is set by the refill response gate's flops (+28.0 ps).

2. Trials
=========

The tree step was changed to pad a free-running branch ahead of its
buffer, as a gated branch is padded ahead of its gate, and the derivative's
top was laid out again from the tree. The figures are make clock-roots at
SS on the routed top.

======================================= ========= ============================
Padding                                 clk skew  Farthest branch
======================================= ========= ============================
Behind the buffer (release 1.1)         41.2 ps   bottom strip, free (-41.2)
Ahead of every free buffer              32.8 ps   top strip, free (+32.8)
Ahead where behind leaves over 20 ps    37.2 ps   spine band 3, free (+37.2)
======================================= ========= ============================

The bottom strip came within 14 ps of the mean in both trials, but other
branches moved by up to 31 ps. The balance is made on the global route's
estimate, which differs from the routed arrivals by up to about 30 ps a
branch. Spine band 3 stood 28 ps below the level at the balance and ended
6.2 ps after the mean on release 1.1's routed top. Padded up to the level
in the second trial, it ended 37.2 ps after the mean. Finer padding
therefore moves the worst branch without lowering the figure reliably.

3. Outcome
==========

The change was not kept, and release 1.1's top stays as signed off. The
skew is within the plan's 58.8 ps. A balance that holds would pad the
early branches on the routed top, from extracted arrivals, which remains
open.
