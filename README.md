# Khatanga-RXS

Khatanga-RXS is the receive buffer steering engine of a DPU. It takes one
receive descriptor per clock from the classifier, gives each packet one to
three host buffers from the small, medium and large pools of its queue, and
sends one 256-bit fragment record per packet to the DMA write engine. Host
addresses are cached on chip, eight per queue and pool, and fetched four at
a time from the DMA read engine. Eight hardened slices of 48 queues (384
queues in all) stand around a vertical spine with the power team's supply
sensor in its middle. The block holds 48 SRAMs and is built in ASAP7 for
850 MHz at the slow corner. The same repository builds the derivative
rxs512, whose slices serve 64 queues each (512 queues), from the same RTL
with one define.

<img src="doc/images/rxs_top_routed.png" alt="Routed top: eight slices round the spine, the sensor at mid-spine, the bottom and top strips" width="160">

The specification is in `doc/`: the interface and register manual
(`doc/interface.rst`), the plan with its floorplan, clocking, port budgets
and derived figures (`doc/plan.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
Runs and their records are in `runs/`.

## Status

Releases 1.0.2 (rxs, 384 queues) and 1.1.2 (rxs512, 512 queues) are new
layouts of releases 1.0.1 and 1.1.1, with no change of RTL, ports or
registers. They repair what the layouts of 1.0.1 and 1.1.1 missed: the
slice's clock tree now picks each SRAM's clock buffer for the least
spread of the flop arrivals (clk skew and SRAM clock leads), each slice's
core reset pin takes the nearest net of the reset tree (the reset hop
into the upper pairs), and the droop alarm's synchronizer and catch flop
are fed from a buffer of their own, so the wide alarm wire has no branch
(the derivative's routing and DRC defect). Both products now share the
top's routed repair and ECO settings, and the derivative's refill address
runs at twice the spacing (records slice-route-6 and top-route-20).
Releases 1.0.1 and 1.1.1 repaired five defects at the ports of releases
1.0 and 1.1 (record top-function-2).

- Release 1.1.2 (rxs512) is commit def6075 (run release-9). The sign-off
  command gave SIGNOFF PASS for rxs512_slice (30 checks) and rxs512_top
  (31) with the release bars, and every project check passed: flat
  timing 610 of 610, every target, and the hand-off check 153 of 153.
  Release 1.1.2 is signed off.
- Release 1.0.2 (rxs) is commit a8d72b7 (run release-8). The sign-off
  command gave SIGNOFF PASS for rxs_slice (30 checks) and SIGNOFF FAIL for
  rxs_top, with 30 checks passed: the static IR drop on VDD is 2.37% of
  its 2.0% share, at a port buffer on the bottom edge near x = 202 um,
  where release 1.0.1 read 1.77%. Flat timing misses one target, the
  slice's share of the record hop of u_slice4 (256.1 of 256 ps). Release
  1.0.2 is not signed off, and signoff/pending lists both with their
  causes.

Other open items:
- The derivative's own slice port budgets (plan, section 9.4) did not
  close, so rxs512 keeps the budgets of rxs (signoff/pending).
- The top's detailed routing is sensitive at the sensor's edges: the
  router rests at 50,000 to 60,000 violations there when setup repair
  spaces thousands of long late nets, and in some derivative runs without
  them at normal effort (record top-route-20). The top's flow therefore
  runs without that spacing and at the router's high effort.
- The top's timing at sign-off differs from the flow's own on the long
  spine wires: the refill address of the derivative runs at twice the
  spacing so that sign-off's crosstalk leaves setup and hold both met.
- Only static IR drop is analysed.

Releases 1.0 (commit 80a1f10, record release-3) and 1.1 (commit 3d9f5cd,
record release-5) carry the five port defects.

## Targets and results

The targets of the specification are listed below against both products'
figures: slice-route-6 and top-route-27 for rxs, rxs512-slice-route-6 and
rxs512-top-route-23 for rxs512, which release-8 and release-9 rebuilt byte
for byte. Sign-off figures come from release-8 and release-9, and the flat
timing and target figures from the project's checks in the same runs.

| Target | Specification | rxs (384 queues) | rxs512 (512 queues) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks (release-8) | SIGNOFF PASS with --release, 30 checks (release-9) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 30 checks passed; static IR drop on VDD 2.37% of 2.0% at a port buffer on the bottom edge (release-8) | SIGNOFF PASS with --release, 31 checks, the levels check on the slice's run (release-9) |
| Project checks | all pass | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 609 of 610 (record hop, slice side of u_slice4, 256.1 of 256 ps) and every target check pass | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 610 of 610 and every target check pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, pin order | 153 of 153 hand-off checks (release-8) | 153 of 153 hand-off checks (release-9) |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | sign-off setup: slice +26.0 ps, top +4.8 ps | slice +29.2 ps, top +4.7 ps |
| Hold, FF | uncertainty 8 ps | sign-off: slice +14.1 ps, top +9.6 ps | slice +10.9 ps, top +3.4 ps |
| axi_clk | 425 MHz, synchronous | flat setup +27.5 ps, hold +25.3 ps at FF | +11.5 ps, +13.9 ps |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +11.1 ps, hold +38.1 ps at FF | +5.0 ps, +27.2 ps |
| sns_clk | 25 MHz, asynchronous | flat hold +27.6 ps at FF | +21.1 ps |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | shift mode met in sign-off; 12 chains shifted, 0 wrong bits |
| I/O delays of the top | 470, 590, 530, 650, 1,180, 450 ps | met in the top's sign-off timing of every mode and corner | met |
| Slice port budgets | per pin group (plan, section 5.6) | missed on the record hop's slice side of u_slice4, 256.1 ps of 256; reset hop's top side at most 470.9 ps of 540 | met on every group; thinnest slice side 19.6 ps (record), reset hop's top side at most 481.7 ps of 540 |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +12.5 ps at SS, hold +11.5 ps at FF | setup +31.6 ps, hold +3.4 ps at SS |
| Droop alarm to the bottom edge | 250 ps | 224.0 ps at SS, 183.6 ps at FF | 221.9 ps, 182.4 ps |
| Fabric bus ports | 450 ps | fabric_in +100.6 ps, fabric_out +88.2 ps at SS | +38.9 ps, +32.9 ps |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 25.0, top 23.9, flat 40.3 ps at SS; 14.6, 29.0, 32.7 ps at FF | 14.3, 36.0, 40.3 ps at SS; 12.7, 19.7, 31.3 ps at FF |
| Clock insertion, clk | | slice 381.6, top 896.5, flat 880.0 ps at SS | 352.8, 869.8, 864.5 ps |
| SRAM clock lead | 40 +/- 30 ps at SS (plan, section 6) | 28.5 to 52.2 ps | 23.3 to 35.0 ps |
| Latency, throughput | at most 11 cycles; 850 Mpps | 6 cycles, every slice; 850.3 Mpps | 6 cycles; 850.3 Mpps |
| SLVT share | at most 32% of cells | slice 0%, top 27.3%, flat 4.6% | 0%, 30.0%, 4.4% |
| Static IR drop, slice | 1.0% of 3% | VDD 0.30%, VSS 0.30% | VDD 0.29%, VSS 0.52% |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 2.37% (missed), VSS 1.60%, VDDA 0.65%, VSSA 0.69% | VDD 1.65%, VSS 1.71%, VDDA 0.61%, VSSA 0.69% |
| Power, 4 mW per SRAM included | | slice 43.6 mW, top with its slices 385.8 mW | slice 44.2 mW, top 389.4 mW |
| Size after synthesis | about 27,000 cells a slice, 14,000 of the top | 26,838 and 15,485 | 29,948 and 15,882 |
| Slice utilization, channels, sensor halo | 53%, at most 12 um, no cell or wire | 53.2%, 6.06 and 6.07 um, none | 53.6%, 6.08 and 6.07 um, none |
| Die area, slice | at most 27,800 um2 (rxs), 28,600 um2 (rxs512) | 27,703 um2 | 28,497 um2 |
| Die area, top | at most 348,000 um2 (rxs), 356,000 um2 (rxs512) | 347,321 um2 | 355,298 um2 |

Figures that rest on the SRAMs' typical-only Liberty (the SRAM lead, power
and IR drop with SRAMs) are estimates, as the sign-off reports note. The
setup and hold slacks at the SRAM pins and on the paths through the SRAMs
are estimates too, because that Liberty serves every corner and the
constraints derate its delays but not its checks.

The release records (runs/release-8.rst and runs/release-9.rst) give the
SHA-256 of each product's final DEF, netlists and GDS, the GDS hashed
without its write times (`scripts/gds_hash.py`). `make handoff` and `make
handoff-rxs512` write the views into `build/handoff/` and
`build/rxs512/handoff/` (doc/integration.rst, section 10).

Three mutants survive the sign-off mutant runs within their bars, each
killed by a test outside the sign-off bench: bit 7 of a counter's upper
half stuck at 0 (both tops) by the counter carry test, and two of the
rxs512 slice's outstanding flags by the refill state test (release-9).

## Tools

The sign-off command `signoff` is required: `signoff run signoff/NAME.toml`
judges a level, and only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for the parasitics of flat
timing and the hand-off and for the hand-off's constraints, OpenSTA (`sta`)
for the hand-off's timing check, and `make model` needs the Debian package
rumur.

## Use

The test command, which CI runs from an empty build folder:

    make ci

For rxs it synthesizes both levels, runs the bench with coverage
and mutants, the slice flow through global placement with its floorplan and
scan checks, the equivalence of the placed slice netlist with the RTL, and
the early sign-off check of both levels. It then holds the two products'
sign-off configurations to each other (`make config-drift`: they may differ
only in the product's own lines, and each slice's budgets must equal its
constraints), and for the derivative it runs the synthesis of both levels
with their queue-count check and the bench. `make
model` runs the protocol models, `make synth` and `make place` build both
levels, `make signoff` rebuilds every level of rxs from a clean
checkout to GDS, writes the hand-off views and runs the sign-off command
with the release bars and the project's own checks, and `make handoff`
builds the hand-off views of the slice, the top and the sensor in
`build/handoff/`, each with a manifest of its files, their sources, the
product and the commit. `make signoff-rxs512` and `make handoff-rxs512` do
the same for rxs512, and `PRODUCT=rxs512` on the command line runs
any single stage or check on it. The flow draws its layout pictures into
`build/images/` (`build/rxs512/images/`), and `make images` copies them
into `doc/images/`.
