=================================
Run slice-route-2: routed slice
=================================

1. Cause
========

slice-route-1 stopped at the global route, because the pins of pool 1's
SRAMs lay off the M4 tracks. With every SRAM moved onto the tracks, the
flow was made again from the macro placement, with the netlist and all
other settings of slice-route-1. It ran from the netlist to the GDS and
the timing views on four threads, and on eight for the detailed route.

2. Clock tree
=============

The tree is built at the slow and fast corners, with clock wires estimated
at M5's values and the skew bounded at 25 ps. The six SRAM clock pins are
taken off the clock before the tree is built. Each is then hung on the
parent of the leaf net whose driver lies nearest its clock pin, so that
the SRAM is clocked one buffer ahead of the flops around it. The tree's
figures are listed below.

=============================== ============
Figure                          Value
=============================== ============
Latency at the registers (ps)   324 to 336
Skew of the tree (ps)           11.9
Largest slew at a register (ps) 37.3
Clock wire (um)                 15,317
=============================== ============

The SDC is read again on the built tree, which moves the port delays to the
mean arrival, and timing is repaired at both corners with a hold margin of
10 ps. Repair found 2,076 setup endpoints failing and left none, and put
in 1,672 hold buffers. Of these, 847 are on the scan inputs of the chain,
465 on the SRAM write word, whose inputs need 50 ps of hold, 270 on data
inputs and 90 elsewhere.

A trial that hung the SRAMs two buffers ahead of their flops needed 2,354
hold buffers and ended at -7.4 ps of setup, because the read words then
left the SRAMs earlier into the flops behind them. It was not kept.

3. Global and detailed route
============================

Repair on the global route's parasitics added 213 buffers and 1,091 more
hold buffers. The global route then ended 21 gcell edges over the derated
capacity, each by one track, with free tracks on all of them. The final
congestion report:

::

   M2              461171         86583           18.77%             1 /  0 /  5
   M3              635682        233493           36.73%             0 /  1 / 13
   M4              472482        153557           32.50%             2 /  0 / 17
   M5              761963        246995           32.42%             0 /  1 /  2
   M6              429475        109308           25.45%             1 /  0 /  3

The fullest gcell lies at (77.5, 70.7) um, at the write pins of SRAM 5.
There the router's estimate of fill rose from 110% at placement to 116%
after the tree, as the hold buffers of the write word gathered at the
pins. A screen at the pin edges of every SRAM was tried at placement
(111% against 110%) and was not kept.

The detailed route took 9 s. Its violations fell from 7,506 after the
first pass to 0 after the sixth, with 477,461 um of wire. Fill cells
were then placed. Metal fill is not used.

4. Results
==========

The results are listed below. The flow's own report reads the extracted
parasitics once for each corner. Sign-off extracts its own and times the
func and shift modes at SS, TT and FF.

=============================== ============= ============
Figure                          Flow report   Sign-off
=============================== ============= ============
Setup WNS, func, SS (ps)        +17.3         +18.6
Setup WNS, shift, SS (ps)       --            +3,548.6
TNS (ps)                        0             0
Hold WNS, SS (ps)               +8.2          +12.8
Hold WNS, TT (ps)               --            +10.9
Hold WNS, FF (ps)               +11.2         +8.1
Router DRC violations           0             0
Slew, capacitance, fanout       no violator   pass
Mean clock arrival, SS (ps)     --            318
Clock skew (ps)                 --            58.3
Port register skew (ps)         --            36.9
Clock slew at TT (ps)           --            28.4
Placed cells                    --            34,278
Cell area (um2)                 --            4,876.9
Utilization (%)                 53            52.8
Wire (um)                       477,461       477,461
=============================== ============= ============

The core is 116.208 x 232.740 um (27,046 um2) in a die of 117.936 x
234.900 um.

``signoff run signoff/rxs_slice.toml --only
slack,electrical,clocks,placement,routing -j 4`` passed placement (4 of 4
items), electrical (13 of 13), slack (36 of 36), routing (6 of 6) and
clocks (10 of 10). Its notes say that paths through the SRAMs are estimates, because the SRAM
Liberty is typical only.

5. Worst paths
==============

The worst setup path at SS runs from refill_rsp_qid[1] to the enable of
the refill data clock gate (u_refill.u_data_gate). The enable is the
compare response_mine, taken straight from the pins into the gate:

::

   0.7060    1.0513 v input external delay
   0.0223    1.0771 v input350/Y (BUFx3_ASAP7_75t_L)
   0.0252    1.1022 v remap8976/Y (XNOR2x1_ASAP7_75t_L)
   0.0194    1.1217 ^ remap8977/Y (NOR3x1_ASAP7_75t_L)
   0.0349    1.1565 ^ remap6857/Y (AND2x6_ASAP7_75t_L)
   0.0050    1.1616 ^ u_refill.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
             1.2815 ^ u_refill.u_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
            -0.0663    library setup time
   0.0186    slack (MET)

The input arrives 706 ps after the mean arrival at the registers (345 ps),
but the gate is clocked at the root of its branch, 105 ps after the clock
pin and about 240 ps before the registers, so the port keeps about 130 ps
for the pin buffer, the compare and the wire. The constraints assume that
every input is registered before use, which this enable is not. The RTL
should register refill_rsp_valid and refill_rsp_qid before the compare,
or gate the response register from the registered response.

6. Timing views
===============

The three views were written each in a session of its own, from the SDC
with RXS_NO_PORT_DRIVERS set. The clock to output of rec_valid at the
smallest load shows the corners apart:

========= ================================
Corner    rec_valid clock to output (ps)
========= ================================
slow      422
typical   302
fast      233
========= ================================

Without port drivers, the worst hold slack inside these sessions is -18.5
ps (slow), -13.2 ps (typical) and -9.6 ps (fast). The paths run from
refill_rsp_addr, with its minimum delay of 0, into the refill response
register (u_refill.response_data, behind the refill data clock gate). With
the SDC's drivers, sign-off finds hold met at every corner. The views carry
these hold checks to the top, which must meet them with its own drivers
and spine wires.

7. Equivalence and repeat
=========================

Repair rebuilt 209 cones of logic after the tree, so the routed netlist was
proved equal to the RTL with the function mode held (scan_en and test_mode
at 0) by the equivalence check of the placed slice, pointed at the routed
database:

::

   make equivalence-slice-placed PLACED_DB=build/flow/rxs_slice/results/asap7/rxs_slice/base/6_final.odb \
     CHECKS_DIR=build/flow/rxs_slice/checks PLACED_EQ_BUDGET_S=1200

The flow was then made again from the committed scripts, from the macro
placement on, and gave the same wire (477,461 um), slack and DRC count.

8. Not checked
==============

The whole sign-off (function, DRC, LVS, power and IR drop) was not run.
The scan chain was not shifted through the routed netlist. Metal fill was
not inserted. The LEF abstract was written but not read back by the top.
In the flow mode, which leaves scan_en free and is not signed off, the
flow's report shows -1.0 ps of hold at SS on u_refill.response_data[27].
