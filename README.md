# Khatanga-RXS

Khatanga-RXS is the receive buffer steering engine of a DPU. It takes one
receive descriptor per clock from the classifier, gives each packet one to
three host buffers from the small, medium and large pools of its queue, and
sends one 256-bit fragment record per packet to the DMA write engine. Host
addresses are cached on chip, eight per queue and pool, and fetched four at
a time from the DMA read engine. Eight hardened slices of 48 queues (384
queues in all) stand around a vertical spine with the power team's supply
sensor in its middle. The block holds 48 SRAMs and is built in ASAP7 for
850 MHz at the slow corner. The same repository builds release 1.1, the
derivative rxs512, whose slices serve 64 queues each (512 queues), from the
same RTL with one define.

<img src="doc/images/rxs_top_routed.png" alt="Routed top: eight slices round the spine, the sensor at mid-spine, the bottom and top strips" width="160">

The specification is in `doc/`: the interface and register manual
(`doc/interface.rst`), the plan with its floorplan, clocking, port budgets
and derived figures (`doc/plan.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`).
Runs and their records are in `runs/`.

## Status

Both products are signed off, each from one run of its sign-off target in
a clean clone, with the release bars (`signoff run --release`, which also
plants each level's release faults).

- Release 1.0 (rxs, 384 queues) is commit 80a1f10 (run release-3). Its
  final DEF and netlists were rebuilt byte for byte from clean clones of
  later commits in release-4 and release-5.
- Release 1.1 (rxs512, 512 queues) is commit 3d9f5cd (run release-5). `make
  signoff-rxs512` gave SIGNOFF PASS for rxs512_slice and rxs512_top, and
  every project check passed with the line `queues: 512`: the placed
  slice's equivalence with the RTL, the scan shift of the slice and of the
  top's 12 chains, the unknown-value check, the counter carry and refill
  state tests, flat timing across both levels, the target checks and the
  hand-off check. make handoff-check-fault, on a second build of the
  same commit, saw each of its 17 planted faults caught.

Open items:
- The derivative's own slice port budgets (plan, section 9.4) did not
  close: no top laid out on them routed with its timing met. Release 1.1
  keeps release 1.0's budgets, and signoff/pending lists the item.
- The derivative top's clk skew is 41.2 ps at SS, within the plan's
  58.8 ps, set by the bottom strip's free-running branch (record
  rxs512-top-route-8). A balance on the routed top is not built.
- Only static IR drop is analysed.

## Release 1.0 (rxs, 384 queues)

The targets of the specification are listed below against release 1.0's
figures of release-3 on commit 80a1f10, which release-4 reproduced.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-3 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, pin order | 153 of 153 hand-off checks | release-3 |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | slice +35.1 ps, top +0.7 ps (refill_rsp_valid to the response gate) | release-3, sign-off of each level |
| Hold, FF, both modes | uncertainty 8 ps | slice +8.0 ps, top +10.4 ps | release-3, sign-off of each level |
| axi_clk | 425 MHz, synchronous | flat setup +268.2 ps, hold +14.2 ps at FF | release-3, flat timing |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +20.5 ps, hold +24.2 ps at FF | release-3, flat timing |
| sns_clk | 25 MHz, asynchronous | flat hold +13.5 ps at FF | release-3, flat timing |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | release-3, top sign-off and scan shift |
| I/O delays of the top | 470, 590, 530, 650, 1,180, 450 ps | met in the sign-off timing of every mode and corner | release-3, top sign-off |
| Slice port budgets | per pin group (plan, section 5.6) | every group on every instance inside its budget; thinnest margins 31.1 ps on the top side (pause), 5.3 ps on the slice side (record) | release-3, flat timing |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +1.8 ps at SS, hold +10.4 ps at FF | release-3, flat timing |
| Droop alarm to the bottom edge | 250 ps | 216.5 ps at SS, 177.7 ps at FF | release-3, flat timing |
| Fabric bus ports | 450 ps | fabric_in +72.8 ps, fabric_out +56.1 ps at SS | release-3, flat timing |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 16.5, top 28.0, flat 31.2 ps at SS; 12.1, 18.0, 32.1 ps at FF | release-3, target checks |
| Clock insertion, clk | | slice 347.6, top 852.0, flat 848.8 ps at SS; 191.1, 541.5, 555.6 ps at FF | release-3, target checks |
| Other clocks, flat at SS | | insertion / skew: axi_clk 847.7 / 1.5, fab_clk 487.8 / 3.2, sns_clk 333.1 / 0.2 ps | release-3, target checks |
| SRAM clock lead | 40 +/- 30 ps at SS (plan, section 6) | 15.0 to 58.3 ps | release-3, target checks |
| Latency | at most 11 cycles, same for every slice | 6 cycles, every slice | release-3, slice sign-off bench |
| Throughput | 850 Mpps, one packet per clock | 850.3 Mpps | release-3, slice sign-off bench workload |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.8% | release-3, target checks |
| Static IR drop, slice | 1.0% of 3% | VDD 0.30%, VSS 0.30% | release-3, slice sign-off |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 1.84%, VSS 1.67%, VDDA 0.65%, VSSA 0.69% | release-3, top sign-off |
| Power, 4 mW per SRAM included | | slice 43.4 mW (SRAMs 38.5), top with its slices 386.1 mW (slices 348.4) | release-3, sign-off of each level |
| Slice size | about 27,000 cells, six SRAMs | 26,837 cells after synthesis | release-3, slice sign-off |
| Top size | about 14,000 cells of its own | 15,568 cells after synthesis | release-3, top sign-off |
| Slice utilization | 53% | 53.0% | release-3, target checks |
| Channels | at most 12 um | 6.06 um between slices, 6.07 um to the edge | release-3, target checks |
| Sensor halo | 5 um free of cells, no signal wire below M7 | 0 cells, 0 wires | release-3, target checks |
| Die area, slice | at most 27,800 um2 | 27,703 um2 | release-3, slice sign-off |
| Die area, top | at most 348,000 um2 | 347,321 um2 | release-3, top sign-off |

Figures that rest on the SRAMs' typical-only Liberty (the SRAM lead, power
and IR drop with SRAMs) are estimates, as the sign-off reports note. The
setup and hold slacks at the SRAM pins and on the paths through the SRAMs
are estimates too, because that Liberty serves every corner and the
constraints derate its delays but not its checks.

Release 1.0 is commit 80a1f10, and its record is runs/release-3.rst, with
the SHA-256 of its final DEF and netlists. release-4 (runs/release-4.rst)
rebuilt the same files from a clean clone of a later commit, which builds
both products, and signed them off with the release bars. `make handoff`
writes the views into `build/handoff/` (doc/integration.rst, section 10).

The points below are known and not open items:
- The thinnest margins are +0.7 ps of setup at SS in the top
  (refill_rsp_valid to the response gate), +1.8 ps of flat setup at SS and
  the record group's 5.3 ps on the slice's side of its budget.
- Mutant 107 of the slice's counters survives the sign-off mutant run,
  within its bar, and is killed by the counter carry test.
- Only static IR drop was analysed.

## Release 1.1 (rxs512, 512 queues)

rxs512 sets 64 queues a slice, so the engine serves all 512 queues of the
specification. It is built from the same RTL and scripts with
`RXS_QUEUES_PER_SLICE=64` in `designs/rxs512_slice.json` and
`designs/rxs512_top.json`, under the sign-off names rxs512_slice and
rxs512_top, in `build/rxs512/`. Its outline, floorplan and port budgets are
in the plan, section 9, its runs in `runs/runs.rst`, section 4, and what
differs at its ports in the integration notes, section 1.

<img src="doc/images/rxs512_top_routed.png" alt="Routed top of the derivative" width="120">

The targets are listed below against release 1.1's figures of release-5
on commit 3d9f5cd. Its layouts are those of rxs512-slice-route-1 and
rxs512-top-route-3, which release-5 rebuilt.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks | release-5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 31 checks, the levels check on the slice's run | release-5 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, pin order | 153 of 153 hand-off checks; each of 17 planted faults caught | release-5; the faults on a second build of 3d9f5cd |
| clk, function mode, SS 0.63 V 100 C | 850 MHz (1.176 ns), setup uncertainty 35 ps | slice +21.2 ps, top +22.7 ps (fabric middle hop); response gate +29.1 ps | release-5, sign-off of each level |
| Hold, FF | uncertainty 8 ps | slice +1.7 ps, top +11.9 ps | release-5, sign-off of each level |
| fab_clk | 1.0 GHz, uncertainty 30 ps | flat setup +23.2 ps | release-5, flat timing |
| Scan shift | 100 MHz, every clock | shift mode met in sign-off; 12 chains shifted, 0 wrong bits | release-5, top sign-off and scan shift |
| Slice port budgets | per pin group, release 1.0's (plan, sections 5.6 and 9.4) | every group on every instance inside its budget; record group 10.2 ps on the slice's side, 79.2 ps on the top's | release-5, flat timing |
| Flat timing, both levels with extracted parasitics | setup and hold met | setup +30.2 ps at SS, hold +13.1 ps at FF, 610 targets | release-5, flat timing |
| Droop alarm to the bottom edge | 250 ps | 219.5 ps at SS, 180.4 ps at FF | release-5, flat timing |
| Fabric bus ports | 450 ps | fabric_in +64.1 ps, fabric_out +49.1 ps at SS | release-5, flat timing |
| Clock skew, clk | 5% of the period (58.8 ps) | slice 17.4, top 41.2, flat 39.5 ps at SS; 12.3, 30.4, 46.1 ps at FF | release-5, target checks |
| Latency, throughput | at most 11 cycles; 850 Mpps | 6 cycles, every slice; 850.3 Mpps | release-5, bench |
| SLVT share | at most 32% of cells | slice 0%, top 30.0%, flat 4.5% | release-5, target checks |
| Static IR drop, slice | 1.0% of 3% | VDD 0.29%, VSS 0.42% | release-5, slice sign-off |
| Static IR drop, top, with the slices' power | 2.0% of 3% per rail, VDDA included | VDD 1.43%, VSS 1.74%, VDDA 0.61%, VSSA 0.69% | release-5, top sign-off |
| Power, 4 mW per SRAM included | | slice 44.0 mW, top with its slices 389.4 mW | release-5, sign-off of each level |
| Size | about 27,000 cells a slice, 14,000 of the top | 29,937 and 16,159 after synthesis | release-5 |
| Slice utilization, channels, sensor halo | 53%, at most 12 um, no cell | 53.4%, 6.08 and 6.07 um, 0 cells | release-5, target checks |
| Die area, slice | at most 28,600 um2 | 28,497 um2 | release-5, slice sign-off |
| Die area, top | at most 356,000 um2 | 355,298 um2 | release-5, top sign-off |

Release 1.1 is commit 3d9f5cd, and its record is runs/release-5.rst, with
the SHA-256 of its final DEF and netlists. `make handoff-rxs512` writes its
views into `build/rxs512/handoff/`. Its thinnest margins are the slice's
hold of +1.7 ps at FF (desc_qid[2] to the input register, whose clock runs
35 ps after the slice's mean arrival) and the record group's 10.2 ps on
the slice's side.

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

For release 1.0 it synthesizes both levels, runs the bench with coverage
and mutants, the slice flow through global placement with its floorplan and
scan checks, the equivalence of the placed slice netlist with the RTL, and
the early sign-off check of both levels. It then holds the two products'
sign-off configurations to each other (`make config-drift`: they may differ
only in the product's own lines, and each slice's budgets must equal its
constraints), and for the derivative it runs the synthesis of both levels
with their queue-count check and the bench. `make
model` runs the protocol models, `make synth` and `make place` build both
levels, `make signoff` rebuilds every level of release 1.0 from a clean
checkout to GDS, writes the hand-off views and runs the sign-off command
with the release bars and the project's own checks, and `make handoff`
builds the hand-off views of the slice, the top and the sensor in
`build/handoff/`, each with a manifest of its files, their sources, the
product and the commit. `make signoff-rxs512` and `make handoff-rxs512` do
the same for release 1.1, and `PRODUCT=rxs512` on the command line runs
any single stage or check on it. The flow draws its layout pictures into
`build/images/` (`build/rxs512/images/`), and `make images` copies them
into `doc/images/`.
