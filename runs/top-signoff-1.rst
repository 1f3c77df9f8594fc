===========================================
Run top-signoff-1: first whole top sign-off
===========================================

1. Run
======

The whole sign-off run of rxs_top was made on the layout of top-route-4,
with the slice views of the signed-off slice and the bench of commit
5d3e371, on eight cores.

2. Results
==========

The checks that failed are listed below. Design, placement, bench,
coverage, mutants, gate simulation, RTL match, parasitics, corners, grid,
macros, power, IR drop on all four rails, LVS, clocks, constraints,
exceptions, the SDC's limits and routing passed.

=========== =================================================================
Check       Failure
=========== =================================================================
slack       setup -92.1 ps at SS on 447 ends, worst from the response
            broadcast register to u_slice1/refill_rsp_addr; the droop alarm
            takes 358 ps at SS, 323 ps at TT and 302 ps at FF against 250
electrical  6 pins over the 320 ps slew limit at SS, worst 335 ps
equiv       13 registers differ from files.synth, because the layout was
            made from a netlist synthesized before the reset bounds of the
            constraints changed
crossings   1,603 crossings with no entry
=========== =================================================================

3. Cause and fix
================

The crossing entries were written from the run's drafts: clk and axi_clk
are named as related, each reset port reaches only its synchronizer, the
asserting edge beyond it is listed with its reason, the sensor toggle is a
synchronizer, the held code is qualified by it, and the scan inputs are
static in the function mode. Structure, which the whole run had not
reached when these were added, also needed its entries: address bits 1 and
0 and the data bits with no writable field are unread, and bit 0 of both
response codes is constant. A run of crossings, structure and equiv
(build/signoff/top-xe) then passed all three, equiv on the netlist
synthesized again from the frozen RTL.

The setup miss and the alarm are the top's open timing work, recorded in
top-route-2 to top-route-4. The alarm was tried on three layouts (small
inverters, then four fixed M7 repeaters, then repeaters with a slew margin)
and its best sign-off figure at SS is 288 ps, from top-route-3.

4. Not checked
==============

The DRC deck, which takes most of a top run, had not reported after 60
minutes, so drc, levels and the goals of this run are unknown and stand
for the next whole run.

The scan chains of the top were not simulated. The figures rest on the
slice's timing views, not on its layout, and flat timing is the project's
own script (make flat-timing).
