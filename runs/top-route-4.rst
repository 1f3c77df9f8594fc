===================================================
Run top-route-4: slew margin and the alarm's wires
===================================================

1. Run
======

The run repeated top-route-3 from the global route, with repairs keeping
15% of every slew limit in hand, on four threads. It took 6 minutes to the
final reports and 20 more for the sign-off subset. The layout was then made
again from the placement's repair on, as a clean run of the committed
settings makes it, and section 3 gives that layout's results.

2. Cause and fix
================

Sign-off read slews of up to 350 ps around the second fabric stage, where
the flow read them under the 320 ps limit. With 15% kept in hand, one pin
is left at 322 ps. Setup in the flow's reading lost a little for the
buffers that the margin costs.

The alarm's nets were compared in both extractions. For the wire from the
second repeater to the third the flow's SPEF gives 1,855 ohm and 27.9 fF,
sign-off's 1,865 ohm and 28.9 fF. The parasitics agree within 4%, yet
sign-off read 57 ps more on the whole path at FF (256 against 199 ps). The
gap lies in the timing of the wires, not in their extraction.

A trial had every step time as the layout tool foretells sign-off, with
its terms for switching neighbours and its factors on late data. After the
tree it read hold at -441.5 ps with 28,502 hold buffers inserted and setup
at -906.8 ps, and the detailed route still had 155,221 markers at its
fourth pass. Sign-off reads none of that (hold +6.2 ps), so the trial
was stopped and the setting dropped. The layout of this record was then
made again without it.

================================ ============ ============
Figure                           top-route-3  top-route-4
================================ ============ ============
Slew pins over 320 ps, sign-off  11           1
Setup WNS at SS, sign-off (ps)   -97.5        -107.3
Setup ends missed, sign-off      161          133
Setup TNS at SS, sign-off (ns)   -3.8         -4.3
Setup WNS at SS, flow (ps)       -37.4        -39.3
Alarm at FF, flow (ps)           199.8        199.3
Alarm at FF, sign-off (ps)       234.4        256.0
Hold, sign-off (ps)              +6.6         +6.2
Overflow, global route (edges)   29           14
================================ ============ ============

3. Results
==========

The layout made again from the placement's repair, which now keeps the
slew margin too, gave the flow's timing below (ps).

=================== ========== ========== ========== ==========
Group               WNS SS     TNS SS     WNS FF     Hold FF
=================== ========== ========== ========== ==========
clk                 -40.9      -601       +202.8     +10.7
axi_clk             +216.5     0          +668.7     +11.6
fab_clk             -39.4      -726       +189.7     +13.0
sns_clk (alarm)     -45.0      -45        +9.2       +20.6
Reset bounds        +36.6      0          +455.1     --
=================== ========== ========== ========== ==========

The global route ended with 11 gcell edges over the adjusted capacity by
12 tracks, all with free tracks, 6 of them where the pause bus turns under
the left column and 2 at the sensor's south edge. The spine's cross-section
at the sensor reads 57% of M3, 55% of M5 and 50% of M7. The router left no
DRC marker. The drop of the top's own cells at TT is 1.33% on VDD, 1.83%
on VSS, 0.29% on VDDA and 0.27% on VSSA. The sign-off subset gave the
results below.

=========== ======= ==========================================================
Check       Result  Detail
=========== ======= ==========================================================
placement   pass    4 of 4
routing     pass    6 of 6, no marker, open or short
grid        pass    11 of 11
clocks      pass    25 of 25
electrical  fail    6 pins over the 320 ps slew limit at SS (worst 335 ps)
slack       fail    setup -92.1 ps at SS (447 ends, -9.0 ns in all), from
                    ``u_refill.slice_rsp_addr[38]`` to ``u_slice1``; alarm
                    -108.1 ps at SS, -73.3 at TT, -52.1 at FF; hold +8.3 ps
=========== ======= ==========================================================

The layout of the first run of this record, kept aside, had read -107.3 ps
on 133 ends and one slew pin. The two differ only in the placement's
repair, which shows how much the long spine paths move from one placement
to the next.

4. Not checked
==============

The following stays open after this run.

* Setup at SS misses on long spine paths: the refill responses from the
  top strip to the lowest slice pair, the slices' read data merged down to
  ``u_bridge`` and the fabric hops. Sign-off reads them 50 to 70 ps slower
  than the flow does on the same parasitics.
* The alarm misses at every corner. Its 523 um from the sensor to the
  bottom edge take about 260 ps at SS on the flow's timing, against 215 ps
  once the SDC's uncertainty is taken off the 250 ps bound.
* The global route ends 12 tracks over the adjusted capacity on 11 gcell
  edges, all with free tracks, which the detailed route closes.
* The flow mode of the SDC bounds scan_en and test_mode by a period less the
  clock's mean arrival, and the scan ports of slices 6 and 7 miss their 30%
  budget in it. Layout works in the shift and function modes after the
  tree for that reason.
* The drop analysis covers the top's own cells only. The slices' power
  (about 54 mW each at TT, with 4 mW for each SRAM) is left to sign-off,
  whose drop check was not run.
* The slice's RTL changed after these runs, so its abstract and views will
  change. The top's netlist came from ``build/flow/rxs_top/synth``, made
  from the current top RTL, while ``build/synth/rxs_top`` predates it.
* The DRC deck, LVS and the whole sign-off run have not been run.
