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

Releases 1.0.1 (rxs, 384 queues) and 1.1.1 (rxs512, 512 queues) repair
five defects at the ports of releases 1.0 and 1.1. A LARGE_SIZE write in
traffic could give a record that mixed two sizes; the refill epoch went
back to 0 on a control reset, so a response held over the next core reset
was taken as current, and resets released a few cycles apart disturbed
it; an unserved multi-buffer packet made a tail pool with addresses ask
for a refill; and an alarm pulse between two axi_clk edges did not set
ALARM.seen. The interface manual states the repaired behaviour (sections
3.7, 5.2, 5.8, 5.9 and 8), and a directed bench test covers each defect
(record top-function-2). Both levels of both products were laid out again,
and the sign-off command ran on each level with the release bars.

- Release 1.0.1 (rxs) is commit 2c32d93 (run release-6). The sign-off
  command gave SIGNOFF PASS for rxs_slice (30 checks) and rxs_top (31)
  with the release bars, and the hand-off check passed 153 of 153.
- Release 1.1.1 (rxs512) is commit 2c32d93 (run release-7). The sign-off
  command gave SIGNOFF PASS for rxs512_slice (30 checks) with the release
  bars and SIGNOFF FAIL for rxs512_top, with 29 checks passed.

Neither product is signed off. Release 1.1.1's top fails the sign-off
command's routing and DRC checks on one spot of the droop alarm's wide M7
wire at (176.9, 68.4) um, which the router left after its last round
(three Rect_Only shapes, two 'M7 may not bend' markers), and the project's own target checks miss three figures on the new
layouts of both products. signoff/pending lists each with its cause:
- The top's side of the core reset hop into the upper slices takes 543.9
  ps (rxs, u_slice5) and 558.6 ps (rxs512, u_slice7) of its 540 ps budget
  at SS. Sign-off's timing of each top, which holds the slices to their
  timing views, passes.
- Release 1.0.1's slice clk skew is 60.7 ps at SS against 58.8 ps (flat
  65.3 ps): the registers on the SRAM side of the slice are clocked up to
  60 ps after the mean.
- The SRAM clock leads miss the plan's 40 +/- 30 ps: 3.0 ps for one SRAM
  of the rxs slice, 117.0 ps for one of the rxs512 slice.

Other open items:
- The derivative's own slice port budgets (plan, section 9.4) did not
  close, so rxs512 keeps the budgets of rxs (signoff/pending).
- The derivative's top needs two steps after routing that the top of rxs
  does not: rounds of any gain in the timing repair, and drive 4 for weak
  inverters and buffers on late paths (flow/rxs_top/route_eco.tcl, record
  rxs512-top-route-9).
- The top's detailed routing is sensitive at the sensor's edges: two
  layouts with an eight-bit copy of the epoch stopped with 58,000 to
  88,000 violations there, in both products (record top-route-16). The
  cause is not found.
- Only static IR drop is analysed.

Releases 1.0 (commit 80a1f10, record release-3) and 1.1 (commit 3d9f5cd,
record release-5) carry the five defects.

## Targets and results

The targets of the specification are listed below against both products'
figures on the new layouts: slice-route-5 and top-route-16 for rxs,
rxs512-slice-route-5 and rxs512-top-route-15 for rxs512. Sign-off figures
come from release-6 and release-7, and the flat timing and target figures
from the project's checks in the same runs.

| Target | Specification | rxs (384 queues) | rxs512 (512 queues) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks (release-6) | SIGNOFF PASS with --release, 30 checks (release-7) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 31 checks, the levels check on the slice's run (release-6) | SIGNOFF FAIL, 29 checks passed; routing (3 Rect_Only shapes) and DRC (2 markers) fail on one spot of the alarm wire (release-7) |
| Project checks | all pass | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 609 of 610 and target checks 82 of 93 pass (misses below) | equivalence, scan shift, unknown-value check, counter carry and refill state pass; flat timing 608 of 610 and target checks 84 of 93 pass (misses below) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, pin order | 153 of 153 hand-off checks (release-6) | 153 of 153 hand-off checks (release-7) |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | sign-off setup: slice +12.0 ps, top +5.4 ps | slice +32.5 ps, top +12.7 ps |
| Hold, FF | uncertainty 8 ps | sign-off: slice +4.0 ps, top +10.1 ps | slice +7.7 ps, top +3.6 ps |
| axi_clk | 425 MHz, synchronous | flat setup +40.4 ps, hold +14.4 ps at FF | +23.0 ps, +13.3 ps |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +5.5 ps, hold +33.4 ps at FF | +45.5 ps, +27.0 ps |
| sns_clk | 25 MHz, asynchronous | flat hold +21.7 ps at FF | +12.9 ps |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | shift mode met in sign-off; 12 chains shifted, 0 wrong bits |
| I/O delays of the top | 470, 590, 530, 650, 1,180, 450 ps | met in the top's sign-off timing of every mode and corner | met |
| Slice port budgets | per pin group (plan, section 5.6) | missed on the reset hop's top side into u_slice5, 543.9 ps of 540; thinnest slice side 11.7 ps (record) | missed into u_slice6 and u_slice7, 558.6 ps of 540; thinnest slice side 16.7 ps (record) |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +5.5 ps at SS, hold +10.2 ps at FF | setup +8.0 ps, hold +10.1 ps |
| Droop alarm to the bottom edge | 250 ps | 209.2 ps at SS, 171.8 ps at FF | 224.7 ps, 184.9 ps |
| Fabric bus ports | 450 ps | fabric_in +5.5 ps, fabric_out +108.3 ps at SS | +45.5 ps, +105.1 ps |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 60.7 (missed), top 45.7, flat 65.3 ps (missed) at SS; 29.0, 20.3, 34.0 ps at FF | 16.0, 33.6, 33.2 ps at SS; 13.9, 18.4, 31.9 ps at FF |
| Clock insertion, clk | | slice 378.8, top 872.5, flat 874.8 ps at SS | 357.0, 888.4, 888.8 ps |
| SRAM clock lead | 40 +/- 30 ps at SS (plan, section 6) | 3.0 to 34.8 ps (missed) | 27.0 to 117.0 ps (missed) |
| Latency, throughput | at most 11 cycles; 850 Mpps | 6 cycles, every slice; 850.3 Mpps | 6 cycles; 850.3 Mpps |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.8% | 0%, 30.0%, 4.4% |
| Static IR drop, slice | 1.0% of 3% | VDD 0.30%, VSS 0.30% | VDD 0.29%, VSS 0.32% |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 1.77%, VSS 1.60%, VDDA 0.65%, VSSA 0.69% | VDD 1.63%, VSS 1.78%, VDDA 0.61%, VSSA 0.69% |
| Power, 4 mW per SRAM included | | slice 43.6 mW, top with its slices 387.4 mW | slice 44.2 mW, top 392.0 mW |
| Size after synthesis | about 27,000 cells a slice, 14,000 of the top | 26,838 and 15,485 | 29,948 and 15,882 |
| Slice utilization, channels, sensor halo | 53%, at most 12 um, no cell or wire | 53.4%, 6.06 and 6.07 um, none | 53.7%, 6.08 and 6.07 um, none |
| Die area, slice | at most 27,800 um2 (rxs), 28,600 um2 (rxs512) | 27,703 um2 | 28,497 um2 |
| Die area, top | at most 348,000 um2 (rxs), 356,000 um2 (rxs512) | 347,321 um2 | 355,298 um2 |

Figures that rest on the SRAMs' typical-only Liberty (the SRAM lead, power
and IR drop with SRAMs) are estimates, as the sign-off reports note. The
setup and hold slacks at the SRAM pins and on the paths through the SRAMs
are estimates too, because that Liberty serves every corner and the
constraints derate its delays but not its checks.

The release records (runs/release-6.rst and runs/release-7.rst) give the
SHA-256 of each product's final DEF and netlists. `make handoff` and `make handoff-rxs512` write the views
into `build/handoff/` and `build/rxs512/handoff/` (doc/integration.rst,
section 10).

Three mutants survive the sign-off mutant runs within their bars, each
killed by a test outside the sign-off bench: bit 7 of a counter's upper
half stuck at 0 (both tops) by the counter carry test, and two of the
rxs512 slice's outstanding flags by the refill state test (release-7).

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
