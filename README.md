# Khatanga-RXS

Khatanga-RXS is the receive buffer steering engine of a DPU. It takes one
receive descriptor per clock from the classifier, gives each packet one to
three host buffers from the small, medium and large pools of its queue, and
sends one 256-bit fragment record per packet to the DMA write engine. Host
addresses are cached on chip, eight per queue and pool, and fetched four at
a time from the DMA read engine. Eight hardened slices of 48 queues (384
queues in all) stand around a vertical spine with the power team's supply
sensor in its middle. The block holds 48 SRAMs and is built in ASAP7 for
850 MHz at the slow corner.

<img src="doc/images/rxs_top_routed.png" alt="Routed top: eight slices round the spine, the sensor at mid-spine, the bottom and top strips" width="160">

The specification is in `doc/`: the interface and register manual
(`doc/interface.rst`), the plan with its floorplan, clocking, port budgets
and derived figures (`doc/plan.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
Runs and their records are in `runs/`.

## Status

Both levels pass the sign-off command on the current layouts: rxs_slice
gives SIGNOFF PASS in slice-signoff-3 and rxs_top in top-signoff-5 (on
top-route-15), in a build of commit 49b6ff9. Every project check run on
those layouts passes: flat timing across both levels (610 targets, both
modes, SS and FF, every slice pin group on every instance, the alarm and
the fabric), the target checks, the scan shift of the top's 12 chains, the
unknown-value check, the scan shift of the slice and the counter carry
test. The hand-off check fails on the slice's timing view only, which
differs from its sign-off by up to 20.1 ps at FF, and stands in
signoff/pending. make signoff from a clean clone of the commit that holds
these records has not been run yet, so the design is not yet signed off by
one clean run. The last clean run, release-1 on an earlier commit, was
stopped on the failures that top-route-14 and -15 then removed.

The targets of the specification are listed below against the figures of
those runs, all on commit 49b6ff9.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-signoff-5 |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | slice +35.1 ps, top +0.7 ps (refill_rsp_valid to the response gate) | slice-signoff-3, top-signoff-5 |
| Hold, FF, both modes | uncertainty 8 ps | slice +8.0 ps, top +10.4 ps | slice-signoff-3, top-signoff-5 |
| axi_clk | 425 MHz, synchronous | flat setup +268.2 ps, hold +14.2 ps at FF | make flat-timing on top-route-15 |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +20.5 ps, hold +24.2 ps at FF | make flat-timing on top-route-15 |
| sns_clk | 25 MHz, asynchronous | flat hold +13.5 ps at FF | make flat-timing on top-route-15 |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | top-signoff-5, make scan-shift-top |
| I/O delays of the top | 470, 590, 530, 650, 1,180, 450 ps | met in the sign-off timing of every mode and corner | top-signoff-5 |
| Slice port budgets | per pin group (plan, section 5.6) | every group on every instance inside its budget; thinnest margins 31.1 ps on the top side (pause), 5.3 ps on the slice side (record) | make flat-timing on top-route-15 |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +1.8 ps at SS, hold +10.4 ps at FF | make flat-timing on top-route-15 |
| Droop alarm to the bottom edge | 250 ps | 216.5 ps at SS, 177.7 ps at FF | make flat-timing on top-route-15 |
| Fabric bus ports | 450 ps | fabric_in +72.8 ps, fabric_out +56.1 ps at SS | make flat-timing on top-route-15 |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 16.5, top 28.0, flat 31.2 ps at SS; 12.1, 18.0, 32.1 ps at FF | make targets on top-route-15 |
| Clock insertion, clk | | slice 347.6, top 852.0, flat 848.8 ps at SS; 191.1, 541.5, 555.6 ps at FF | make targets on top-route-15 |
| Other clocks, flat at SS | | insertion / skew: axi_clk 847.7 / 1.5, fab_clk 487.8 / 3.2, sns_clk 333.1 / 0.2 ps | make targets on top-route-15 |
| SRAM clock lead | 40 +/- 30 ps at SS (plan, section 6) | 15.0 to 58.3 ps | make targets on top-route-15 |
| Latency | at most 11 cycles, same for every slice | 6 cycles, every slice | bench in slice-signoff-3 |
| Throughput | 850 Mpps, one packet per clock | 850.3 Mpps | bench workload in slice-signoff-3 |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.8% | make targets on top-route-15 |
| Static IR drop, slice | 1.0% of 3% | VDD 0.30%, VSS 0.30% | slice-signoff-3 |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 1.84%, VSS 1.67%, VDDA 0.65%, VSSA 0.69% | top-signoff-5 |
| Power, 4 mW per SRAM included | | slice 43.4 mW (SRAMs 38.5), top with its slices 386.1 mW (slices 348.4) | slice-signoff-3, top-signoff-5 |
| Slice size | about 27,000 cells, six SRAMs | 26,837 cells after synthesis | slice-signoff-3 |
| Top size | about 14,000 cells of its own | 15,568 cells after synthesis | top-signoff-5 |
| Slice utilization | 53% | 53.0% | make targets on top-route-15 |
| Channels | at most 12 um | 6.06 um between slices, 6.07 um to the edge | make targets on top-route-15 |
| Sensor halo | 5 um free of cells, no signal wire below M7 | 0 cells, 0 wires | make targets on top-route-15 |
| Die area, slice | at most 27,800 um2 | 27,703 um2 | slice-signoff-3 |
| Die area, top | at most 348,000 um2 | 347,321 um2 | top-signoff-5 |

Figures that rest on the SRAMs' typical-only Liberty (the SRAM lead, power
and IR drop with SRAMs) are estimates, as the sign-off reports note.

## Release 1.0

Release 1.0 is commit 4c5d5d5: the design and flow of the runs above
(commit 49b6ff9) with the sign-off record file that they wrote, and a
constraint written so that the early check of the synthesized top can read
it, which leaves the synthesized netlist unchanged. Later commits add only
records and documents. It is not signed off: the one make
signoff from a clean clone of it that the sign-off requires has not been
run. Both
levels pass the sign-off command and every project check passes on its
layouts, built in a separate build of the same commit, except the
hand-off check of the slice's timing, the one open item of
signoff/pending. `make handoff` writes its views into `build/handoff/`
(doc/integration.rst, section 10).

## Tools

The sign-off command `signoff` is required: `signoff run signoff/NAME.toml`
judges a level, and only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for the parasitics of flat
timing and the hand-off, and `make model` needs the Debian package rumur.

## Use

The test command, which CI runs from an empty build folder:

    make ci

It synthesizes both levels, runs the bench with coverage and mutants, the
slice flow through global placement with its floorplan and scan checks, the
equivalence of the placed slice netlist with the RTL, and the early sign-off
check of both levels. `make model` runs the protocol models, `make synth`
and `make place` build both levels, `make signoff` rebuilds every level from
a clean checkout to GDS, writes the hand-off views and runs the sign-off
command and the project's own checks, and `make handoff` builds the
hand-off views of the slice, the top and the sensor in `build/handoff/`,
each with a manifest of its files, their sources and the commit.
