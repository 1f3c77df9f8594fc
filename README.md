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
(`doc/interface.rst`), the plan with its floorplan, clocking and derived
figures (`doc/plan.rst`), the integration notes (`doc/integration.rst`) and
the design review (`doc/design_review.rst`). Runs and their records are in
`runs/`.

## Status

Both levels pass the sign-off command: rxs_slice and rxs_top give SIGNOFF
PASS (runs slice-signoff-2 and top-signoff-4). The design as a
whole is not signed off yet. Two of the project's own checks fail: flat
timing, where hold misses by 1.5 ps at SS on two port inputs and the top's
share of the slice hops exceeds the slices' port budget, and the clock skew
bound of the target checks. `make signoff` from a clean clone of commit
dcc7ea4 rebuilt both levels in 71 minutes, gave SIGNOFF PASS for both and
failed only on those two checks.

The targets of the specification are listed below against the last measured
figure, with the run and the commit behind each.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-signoff-2 | 24fb6c0 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-4 on top-route-9 | e137078 |
| Slice clock at SS, every mode | 1.176 ns | setup +34.4 ps, hold +10.9 ps | slice-signoff-2 | 24fb6c0 |
| Top clock at SS, every mode | 1.176 ns | setup +4.5 ps, hold +11.1 ps (at FF) | top-signoff-3 on top-route-9 | 24fb6c0 |
| Droop alarm to the bottom edge | 250 ps | 211.6 ps at SS, 172.8 ps at FF | top-signoff-3 on top-route-9 | 24fb6c0 |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup met at SS and FF, hold met at FF and -1.5 ps at SS on two port inputs | make flat-timing on top-route-9 | 24fb6c0 |
| Throughput | at least 850 Mpps | 850.3 Mpps | bench workload in top-signoff-3 | 24fb6c0 |
| Latency | at most 11 cycles, same for every slice | 6 cycles, every slice | bench in top-signoff-3 | 24fb6c0 |
| Slice size | about 27,000 cells, six SRAMs | 28,286 cells after synthesis | slice-signoff-2 | 24fb6c0 |
| Top size | about 14,000 cells of its own | 15,568 cells after synthesis | top-signoff-3 | 24fb6c0 |
| Slice utilization | 53% | 52.9% | make targets on top-route-9 | 24fb6c0 |
| Channels | at most 12 um | 6.06 um | make targets on top-route-9 | 24fb6c0 |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.4% | make targets on top-route-9 | 24fb6c0 |
| Static IR drop, slice | 1.0% | pass | slice-signoff-2 | 24fb6c0 |
| Static IR drop, top, with the slices' power | 2.0% per rail, VDDA included | pass on VDD, VSS, VDDA and VSSA | top-signoff-3 | 24fb6c0 |
| Slice power on the workload | | 43.4 mW | slice-signoff-2 | 24fb6c0 |
| Top power on the workload, slices included | | 383.2 mW | top-signoff-3 | 24fb6c0 |

Figures that rest on the SRAMs' typical-only Liberty are estimates, as the
sign-off reports note. Every open item stands in `signoff/pending` with its
figure. The clean rebuild gave final netlists and DEF files identical to
those signed off in the working build.

## Tools

The sign-off command `signoff` is required: `signoff run signoff/NAME.toml`
judges a level, and only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and `make model` needs the Debian
package rumur.

## Use

The test command, which CI runs from an empty build folder:

    make ci

It synthesizes both levels, runs the bench with coverage and mutants, the
slice flow through global placement with its floorplan and scan checks, the
equivalence of the placed slice netlist with the RTL, and the early sign-off
check of both levels. `make model` runs the protocol models, `make synth`
and `make place` build both levels, `make signoff` rebuilds every level from
a clean checkout to GDS and runs the sign-off command and the project's own
checks, and `make handoff` gathers the hand-off views in `build/handoff/`.
