# ============================================================================
# rxs_slice.sdc : slice timing constraints, function and shift modes
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. Without it the SDC serves
# layout: functional clock with scan_en and test_mode left free, so that
# the shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "rxs_slice.sdc: unknown SIGNOFF_MODE $mode"
}

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# Timing views are written with RXS_NO_PORT_DRIVERS set, because a driver on
# clk would be counted into every arc of the view
if {![info exists ::env(RXS_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each spine hop runs from a register on one side to a register on the other
# within one cycle. The top's side of a hop (clock to output, buffers and the
# spine wire) gets 60% of the period, so an input arrives 706 ps into a
# 1176 ps cycle and an output is needed 706 ps before the capturing edge.
# The slice keeps 1176 - 706 - 35 = 435 ps for the pin buffer, the wire and
# setup of its input register, and the same for the path from its output
# register to the pin. Every slice input is registered before use and every
# output comes from a register, so 435 ps is ample inside the slice.
set port_budget [expr {round(0.6 * $period)}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set data_inputs [get_ports {
  rst_n slice_id* cfg_*
  desc_valid desc_replay desc_qid* desc_len* desc_tag*
  refill_req_grant refill_rsp_valid refill_rsp_qid* refill_rsp_pool* refill_rsp_addr*
  reg_valid reg_write reg_slice* reg_index* reg_wdata*
}]
set data_outputs [get_ports {
  rec_valid rec_data* credit_return replay_request pause_queue*
  refill_req_valid refill_req_queue* refill_req_pool* refill_rsp_full
  reg_ack reg_rdata*
}]

set_input_delay  {*}$core -max $port_budget $data_inputs
set_input_delay  {*}$core -min 0            $data_inputs
set_output_delay {*}$core -max $port_budget $data_outputs
set_output_delay {*}$core -min 0            $data_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max $port_budget [get_ports {scan_en test_mode scan_in}]
set_input_delay  {*}$core -min 0            [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max $port_budget [get_ports scan_out]
set_output_delay {*}$core -min 0            [get_ports scan_out]

# The chain is not used in functional mode, where scan_out is undefined
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in]
  set_false_path -to   [get_ports scan_out]
}
