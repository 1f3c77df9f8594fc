===================================================
Run top-route-15: the top signed off again
===================================================

1. Run
======

The top was laid out with the fixes of top-route-14 on the slice of
slice-route-4, on eight threads, and with 618 ports buffered at their pins
(those whose first or last cell stood more than 80 um away). It routed
clean. Its whole sign-off, and the slice's on the same slice layout, were
run in a separate build of the same commit, with --record for the top, and
flat timing and the target checks followed.

2. Results
==========

Both sign-off runs passed (top-signoff-5, slice-signoff-3)::

  setup/func/SS 0.000719 ns (at least 0), refill_rsp_valid to u_refill.u_response_gate.u_icg/ENA
  drop/VDD 1.8433 % (at most 2), 12.9 mV at clkbuf_leaf_10_fab_stage1_root_out
  drop/VSS 1.6657 % (at most 2), 11.7 mV at rebuffer2793
  SIGNOFF PASS rxs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============== ==============
Figure                          top-route-13   top-route-15
=============================== ============== ==============
Slew, pins over 320 ps at SS    29             0
Hold, worst mode at FF (ps)     -1.7           +10.4
VDD / VSS drop (%)              -- / 2.20      1.84 / 1.67
Alarm M7 spacing violations     1              0
Flat setup at SS (ps)           +9.3           +1.8
Flat hold at FF (ps)            +2.2           +10.4
Flat skew at SS / FF (ps)       40.6 / 50.7    31.2 / 32.1
=============================== ============== ==============

Sign-off's setup keeps 0.7 ps at SS on the refill valid input into the
response gate, whose port buffer now stands at the pin, and flat setup 1.8
ps; these are the thinnest margins of the design. Flat timing passed 610
targets, the target checks, the scan shift of the top's chains and of the
slice's, the unknown-value check and the counter carry test passed on this
layout.

3. Not checked
==============

This was not a clean clone: the slice and top layouts of this commit had
been built in the working tree. make signoff from a clean clone of the
commit that holds the new record was not run.
