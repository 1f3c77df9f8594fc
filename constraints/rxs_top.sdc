# ============================================================================
# rxs_top.sdc : top-level timing constraints, function and shift modes
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. Without it the SDC serves
# layout: functional clocks with scan_en and test_mode left free, so that
# the shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "rxs_top.sdc: unknown SIGNOFF_MODE $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  array set period {clk 10000  axi_clk 10000  fab_clk 10000  sns_clk 10000}
} else {
  array set period {clk 1176   axi_clk 2352   fab_clk 1000   sns_clk 40000}
}

# axi_clk is clk divided by two with rising edges aligned, so the two are
# timed together. fab_clk and sns_clk are asynchronous to both.
foreach clock {clk axi_clk fab_clk sns_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk sns_clk}]
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 35 [get_clocks fab_clk]
} else {
  set_clock_uncertainty -setup 30 [get_clocks fab_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM Liberty is typical only, so its arcs get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode holds scan off and the reset synchronizers in use
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds every chain shifting and the reset bypass on
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: descriptors, records, pause and refill
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set desc_in    [get_ports {desc_valid desc_qid* desc_len* desc_tag*}]
set desc_out   [get_ports desc_ready]
set rec_in     [get_ports rec_ready]
set rec_out    [get_ports {rec_valid rec_data*}]
set pause_out  [get_ports pause_queue*]
set refill_in  [get_ports {refill_req_ready refill_rsp_valid refill_rsp_qid* refill_rsp_pool* refill_rsp_tag* refill_rsp_addr*}]
set refill_out [get_ports {refill_req_valid refill_req_qid* refill_req_pool* refill_req_tag* refill_rsp_ready}]

set_input_delay  {*}$core -max 470 $desc_in
set_input_delay  {*}$core -min 0   $desc_in
set_output_delay {*}$core -max 470 $desc_out
set_output_delay {*}$core -min 0   $desc_out

set_input_delay  {*}$core -max 590 $rec_in
set_input_delay  {*}$core -min 0   $rec_in
set_output_delay {*}$core -max 590 $rec_out
set_output_delay {*}$core -min 0   $rec_out

set_output_delay {*}$core -max 530 $pause_out
set_output_delay {*}$core -min 0   $pause_out

set_input_delay  {*}$core -max 650 $refill_in
set_input_delay  {*}$core -min 0   $refill_in
set_output_delay {*}$core -max 650 $refill_out
set_output_delay {*}$core -min 0   $refill_out

# ----------------------------------------------------------------------------
# axi_clk: control port
# ----------------------------------------------------------------------------

set control [at_mean_arrival axi_clk]

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set_input_delay  {*}$control -max 1180 $axi_in
set_input_delay  {*}$control -min 0    $axi_in
set_output_delay {*}$control -max 1180 $axi_out
set_output_delay {*}$control -min 0    $axi_out

# ----------------------------------------------------------------------------
# fab_clk: fabric pass-through
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fab_clk]

set_input_delay  {*}$fabric -max 450 [get_ports fabric_in*]
set_input_delay  {*}$fabric -min 0   [get_ports fabric_in*]
set_output_delay {*}$fabric -max 450 [get_ports fabric_out*]
set_output_delay {*}$fabric -min 0   [get_ports fabric_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchronizer
# of its own clock. The path into the synchronizer is bounded to one period
# of that clock in place of a recovery check. Beyond it, the asserting edge
# passes the synchronizer's asynchronous clear to every register of the
# domain across the die. A reset is held for at least eight cycles, so that
# edge gets four periods and still acts for four; the releasing edge is
# timed as an ordinary path from the second stage. Hold checks are dropped.
foreach {reset clock synchronizer} {rst_n clk u_core_reset  axi_rst_n axi_clk u_axi_reset
                                    fab_rst_n fab_clk u_fab_reset  sns_rst_n sns_clk u_sns_reset} {
  set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $reset]
  set_max_delay [expr {4 * $period($clock)}] -ignore_clock_latency -from [get_ports $reset]
  set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $reset] -to [get_cells $synchronizer.*]
  set_false_path -hold -from [get_ports $reset]
}

# sns_rst_n also reaches a synchronizer on axi_clk (SENSOR.valid), which
# gets one axi_clk period like the other sensor crossings
set_max_delay $period(axi_clk) -ignore_clock_latency -from [get_ports sns_rst_n] -to [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# sns_clk: supply sensor
# ----------------------------------------------------------------------------

# The alarm is only buffered to its port, which the specification bounds
# at 250 ps from the sensor pin. It belongs to no clock, so the port has no
# output delay and the bound carries no clock uncertainty. The sensor pin
# has no arc, so the path has no hold check.
set_max_delay 250 -from [get_pins u_sensor/alarm] -to [get_ports droop_alarm]

# The captured code crosses to axi_clk beside a toggle that is synchronized
# in two stages, and the alarm crosses through a synchronizer of its own.
# One axi_clk period keeps the code settled before the synchronized toggle
# lets axi_clk read it, and leaves each first stage its settling time.
set_max_delay $period(axi_clk) -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay 0 {*}[at_mean_arrival clk] [get_ports {scan_en test_mode}]

# Layout sees scan_en and test_mode free. Both are static while any clock
# runs, yet they reach registers of every clock, so they are bounded like
# resets instead of being timed against one clock.
if {$mode eq "flow"} {
  set_max_delay $period(clk) -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Chains 0 to 8 shift on clk, 9 on axi_clk, 10 on fab_clk and 11 on sns_clk.
# Each scan port gets 30% of its chain's period outside the block.

set chain 0
foreach clock {clk clk clk clk clk clk clk clk clk axi_clk fab_clk sns_clk} {
  set arrival [at_mean_arrival $clock]
  set budget  [expr {round(0.3 * $period($clock))}]
  set_input_delay  {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$arrival -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0       [get_ports "scan_out\[$chain\]"]
  incr chain
}

# The chains are not used in functional mode, where scan_out is undefined
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# In functional mode scan_en is held low, so the scan input of a fabric
# register selects nothing, as the equivalence of the netlist with the RTL
# at scan_en = 0 shows. The fabric chain jumps once between the two stages,
# 494 um apart, and that jump was timed at 1 GHz into a scan input (-10.4 ps
# at sign-off, top-route-14). Shift mode times it at 100 MHz.
# The scan inputs exist once the layout has stitched the chains.
set fabric_scan_inputs [get_pins -quiet u_fabric.*/SI]
if {$mode eq "func" && [llength $fabric_scan_inputs] > 0} {
  set_false_path -to $fabric_scan_inputs
}
