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

The slice is signed off. The top is not signed off: its setup and the droop
alarm's delay miss, and its whole sign-off run is open. Every open item
stands in `signoff/pending` with its figure.

The targets of the specification are listed below against the last measured
figure, with the run and the commit behind each.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off of rxs_slice | 8e12352 (RTL), record in runs/signoff.csv |
| Slice clock at SS, every mode | 1.176 ns | setup +34.4 ps, hold +10.9 ps | sign-off of rxs_slice | 8e12352 |
| Top clock at SS | 1.176 ns | setup -92.1 ps (447 ends), hold +8.3 ps | top-signoff-1 on top-route-4 | 5d3e371 |
| Droop alarm to the bottom edge | 250 ps | 358 ps at SS, 302 ps at FF | top-signoff-1 on top-route-4 | 5d3e371 |
| Throughput | at least 850 Mpps | 850.3 Mpps | bench workload | 8e12352 |
| Latency | at most 11 cycles, same for every slice | 6 cycles, every slice | bench, every run | 8e12352 |
| Slice size | about 27,000 cells, six SRAMs | 28,286 cells after synthesis | sign-off of rxs_slice | 8e12352 |
| Top size | about 14,000 cells of its own | 15,577 cells after synthesis | synthesis in the landing checks | cad50c8 |
| Slice utilization | 53% | 52.8% | targets, slice run of 8e12352 | 8e12352 |
| Channels | at most 12 um | 6.06 um | targets, top-route-2 | 9b10ca6 |
| SLVT share | at most 32% of cells | slice 0%, top 42.6%, flat 6.2% | targets, top-route-3 | b12c9d6 |
| Static IR drop, slice | 1.0% | pass | sign-off of rxs_slice | 8e12352 |
| Static IR drop, top, with the slices' power | 2.0% per rail, VDDA included | pass on VDD, VSS, VDDA and VSSA | top-signoff-1 | 5d3e371 |
| Slice power on the workload | | 43.4 mW | sign-off of rxs_slice | 8e12352 |

Figures that rest on the SRAMs' typical-only Liberty are estimates, as the
sign-off reports note.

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
