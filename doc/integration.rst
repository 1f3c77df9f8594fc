==============================
Khatanga-RXS integration notes
==============================

1. Block
========

Khatanga-RXS is delivered as a hardened top, rxs_top, with eight copies of
the hardened slice rxs_slice and the supply sensor supply_sensor inside.
The DPU carries two engines. The hand-off views are the GDS of the slice and
the top, the slice abstract and timing views, the sensor views, the
netlists, parasitics and constraints of both levels, and the slice pin
order. The Makefile builds them from the repository.

2. Clocks
=========

The integrating chip must supply the four clocks below, each running while
any reset is asserted.

========== ========== =========================================================
Clock      Frequency  Requirement
========== ========== =========================================================
clk        850 MHz    core clock
axi_clk    425 MHz    clk divided by two, rising edges aligned at the ports
fab_clk    1.0 GHz    fabric clock, asynchronous to the others
sns_clk    25 MHz     sensor clock, asynchronous to the others
========== ========== =========================================================

The timing of clk and axi_clk together assumes that their rising edges meet
at the ports within the clock uncertainty. In scan shift mode every clock
runs at 100 MHz.

3. Resets
=========

Each clock has its own active-low reset (rst_n, axi_rst_n, fab_rst_n,
sns_rst_n), which may be asserted asynchronously and must be held for at
least eight cycles of its clock. The behaviour of a reset of one domain
alone is given in the interface manual, section 6. Note the points below.

* A core reset abandons cached host addresses, parked packets and packets
  in flight. The classifier and the DMA write engine must not wait for
  records of descriptors accepted before it, and software reclaims the host
  buffers of every queue.
* After axi_rst_n alone, every refill response of a request made before it
  must return before the next core reset.
* A chip-level reset that asserts rst_n and axi_rst_n together must also
  reset the DMA read engine.

4. Classifier
=============

The classifier presents one descriptor per clock at most and obeys
desc_ready. It must stop presenting the descriptors of a queue in the cycle
after it registers that queue's pause_queue bit high. The block relies on
this reaction. With it, at most six descriptors of a queue arrive after the
slice decides to pause the queue, and the retry buffer has room for them.

5. DMA engines
==============

The DMA read engine answers every refill request with exactly one response
that repeats the request's queue, pool and tag. Responses may come in any
order and after any delay. The DMA write engine may hold rec_ready low for
any time, which stops new descriptors but never loses a record. A record
whose count is above one holds whole large buffers ahead of the tail, so
the packet can be split from the record alone.

6. Supply sensor
================

The sensor is supplied from its own 0.7 V rail, VDDA and VSSA, on two
dedicated bumps above it. It draws 1.5 mW. VDDA and VSSA are kept apart
from VDD and VSS in the block. The droop alarm leaves the block at
droop_alarm, on the bottom edge under the sensor, within 250 ps of the
sensor's pin, for the chip's clock stretching.

7. Pins
=======

The top's pins are on its bottom and top edges, grouped by interface as
given in the specification's plan, section 7. The slice pin order is
written by the layout flow and delivered with the slice views.
