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

Release 1.0.3 (rxs, 384 queues) is a new layout of release 1.0.2's top,
with no change of RTL, ports, registers or slice. It repairs the two
misses of 1.0.2: the cells at the input ports keep free sites beside them,
so the fabric_in buffers under their pins no longer load the first VDD
rail beyond the top's drop share, and each slice output whose net reaches
more than 20 um gets a buffer at its pin, so the slice's driver sees about
the load that the slice is closed with (record hop of u_slice4). It also
takes the derivative's spaced refill address and hold ECO margin, and a
setup round in the routed ECO that reads the constraints on the routed
tree (record top-route-28). Release 1.1.2 (rxs512, 512 queues) keeps its
signed-off layout; its settings leave these three changes out, and its
top rebuilt from placement equals release-9's byte for byte. Releases
1.0.2 and 1.1.2 were new layouts of 1.0.1 and 1.1.1 (records
slice-route-6 and top-route-20), and 1.0.1 and 1.1.1 repaired five
defects at the ports of releases 1.0 and 1.1 (record top-function-2).

- Release 1.0.3 (rxs) is commit 7a1f027 (run release-10). The sign-off
  command gave SIGNOFF PASS for rxs_slice (30 checks) and rxs_top (31)
  with the release bars, and every project check passed: flat timing 610
  of 610, every target, and the hand-off check 153 of 153. The static IR
  drop on VDD is 1.77% of the top's 2.0% share. Release 1.0.3 is signed
  off.
- Release 1.1.2 (rxs512) is commit def6075 (run release-9). The sign-off
  command gave SIGNOFF PASS for rxs512_slice (30 checks) and rxs512_top
  (31) with the release bars, and every project check passed: flat
  timing 610 of 610, every target, and the hand-off check 153 of 153.
  Release 1.1.2 is signed off.

Other open items:
- The derivative's own slice port budgets (plan, section 9.4) did not
  close, so rxs512 keeps the budgets of rxs (signoff/pending).
- The top's detailed routing is sensitive at the sensor's edges: the
  router rests at 50,000 to 60,000 violations there when setup repair
  spaces thousands of long late nets, and in some derivative runs without
  them at normal effort (record top-route-20). The top's flow therefore
  runs without that spacing and at the router's high effort.
- The top's timing at sign-off differs from the flow's own on the long
  spine wires: the refill address of both products runs at twice the
  spacing so that sign-off's crosstalk leaves setup and hold both met, and
  the routed ECO of rxs reads the port delays again on the routed tree.
- In rxs (top-route-34) the flat clock skew of clk at SS is 58.4 ps of its
  58.8 ps limit, up from 40.3 ps, with the top's own skew at 50.9 ps; the
  cause was not traced. The record group keeps 8.3 ps on the slice's side
  of u_slice3.
- Only static IR drop is analysed.

Releases 1.0 (commit 80a1f10, record release-3) and 1.1 (commit 3d9f5cd,
record release-5) carry the five port defects.

## Targets and results

The targets of the specification are listed below against both products'
figures: slice-route-6 and top-route-34 for rxs, rxs512-slice-route-6 and
rxs512-top-route-23 for rxs512, which release-10 and release-9 rebuilt
byte for byte. Sign-off figures come from release-10 and release-9, and
the flat timing and target figures from the project's checks in the same
runs.

| Target | Specification | rxs (384 queues) | rxs512 (512 queues) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks (release-10) | SIGNOFF PASS with --release, 30 checks (release-9) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 31 checks (release-10) | SIGNOFF PASS with --release, 31 checks, the levels check on the slice's run (release-9) |
| Project checks | all pass | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 610 of 610 and every target check pass | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 610 of 610 and every target check pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, pin order | 153 of 153 hand-off checks (release-10) | 153 of 153 hand-off checks (release-9) |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | sign-off setup: slice +26.0 ps, top +9.6 ps | slice +29.2 ps, top +4.7 ps |
| Hold, FF | uncertainty 8 ps | sign-off: slice +14.1 ps, top +8.1 ps | slice +10.9 ps, top +3.4 ps |
| axi_clk | 425 MHz, synchronous | flat setup +21.0 ps, hold +16.6 ps at FF | +11.5 ps, +13.9 ps |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +10.1 ps, hold +25.9 ps at FF | +5.0 ps, +27.2 ps |
| sns_clk | 25 MHz, asynchronous | flat hold +20.5 ps at FF | +21.1 ps |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | shift mode met in sign-off; 12 chains shifted, 0 wrong bits |
| I/O delays of the top | 470, 590, 530, 650, 1,180, 450 ps | met in the top's sign-off timing of every mode and corner | met |
| Slice port budgets | per pin group (plan, section 5.6) | met on every group; thinnest slice side 8.3 ps (record, u_slice3), reset hop's top side at most 481.5 ps of 540 | met on every group; thinnest slice side 19.6 ps (record), reset hop's top side at most 481.7 ps of 540 |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +31.1 ps at SS, hold +10.0 ps at FF | setup +31.6 ps, hold +3.4 ps at SS |
| Droop alarm to the bottom edge | 250 ps | 218.8 ps at SS, 179.8 ps at FF | 221.9 ps, 182.4 ps |
| Fabric bus ports | 450 ps | fabric_in +86.2 ps, fabric_out +89.0 ps at SS | +38.9 ps, +32.9 ps |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 25.0, top 50.9, flat 58.4 ps at SS; 14.6, 32.9, 42.9 ps at FF | 14.3, 36.0, 40.3 ps at SS; 12.7, 19.7, 31.3 ps at FF |
| Clock insertion, clk | | slice 381.6, top 882.7, flat 875.3 ps at SS | 352.8, 869.8, 864.5 ps |
| SRAM clock lead | 40 +/- 30 ps at SS (plan, section 6) | 28.5 to 52.2 ps | 23.3 to 35.0 ps |
| Latency, throughput | at most 11 cycles; 850 Mpps | 6 cycles, every slice; 850.3 Mpps | 6 cycles; 850.3 Mpps |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.9% | 0%, 30.0%, 4.4% |
| Static IR drop, slice | 1.0% of 3% | VDD 0.30%, VSS 0.30% | VDD 0.29%, VSS 0.52% |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 1.77%, VSS 1.60%, VDDA 0.65%, VSSA 0.69% | VDD 1.65%, VSS 1.71%, VDDA 0.61%, VSSA 0.69% |
| Power, 4 mW per SRAM included | | slice 43.6 mW, top with its slices 386.0 mW | slice 44.2 mW, top 389.4 mW |
| Size after synthesis | about 27,000 cells a slice, 14,000 of the top | 26,838 and 15,485 | 29,948 and 15,882 |
| Slice utilization, channels, sensor halo | 53%, at most 12 um, no cell or wire | 53.2%, 6.06 and 6.07 um, none | 53.6%, 6.08 and 6.07 um, none |
| Die area, slice | at most 27,800 um2 (rxs), 28,600 um2 (rxs512) | 27,703 um2 | 28,497 um2 |
| Die area, top | at most 348,000 um2 (rxs), 356,000 um2 (rxs512) | 347,321 um2 | 355,298 um2 |

Figures that rest on the SRAMs' typical-only Liberty (the SRAM lead, power
and IR drop with SRAMs) are estimates, as the sign-off reports note. The
setup and hold slacks at the SRAM pins and on the paths through the SRAMs
are estimates too, because that Liberty serves every corner and the
constraints derate its delays but not its checks.

The release records (runs/release-10.rst and runs/release-9.rst) give the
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
