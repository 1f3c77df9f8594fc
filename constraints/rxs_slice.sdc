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

# Each spine hop runs from a register on one side of the slice pin to a
# register on the other within one cycle. The budget of a pin group is the
# top's side of the hop, from the slice's mean clock arrival: an input
# arrives that late, and an output is needed that long before the capturing
# edge. The slice keeps the rest of the period less the setup uncertainty.
# The plan derives each budget from the top's share on the worst slice
# instance and the slice's own share, with a margin on each side (section
# 5.6).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# group            direction  budget  ports
set port_groups {
  descriptor       input      755     {desc_valid desc_replay desc_qid* desc_len* desc_tag*}
  refill_response  input      780     {refill_rsp_valid refill_rsp_qid* refill_rsp_pool* refill_rsp_addr*}
  refill_grant     input      685     {refill_req_grant}
  register_bus     input      705     {reg_valid reg_write reg_slice* reg_index* reg_wdata*}
  settings         input      790     {slice_id* cfg_*}
  reset            input      540     {rst_n}
  record           output     885     {rec_valid rec_data*}
  credit           output     705     {credit_return}
  replay           output     730     {replay_request}
  pause            output     685     {pause_queue*}
  refill_request   output     725     {refill_req_valid refill_req_queue* refill_req_pool*}
  refill_full      output     600     {refill_rsp_full}
  register_answer  output     760     {reg_ack reg_rdata*}
}

# An input may change 20 ps before the slice's mean clock arrival. At FF
# the top's registers run up to 20 ps ahead of the slices' mean, and the
# earliest input seen at a slice pin came 9 ps ahead of it (top-route-11).
set input_hold -20

foreach {group direction budget ports} $port_groups {
  if {$direction eq "input"} {
    set_input_delay  {*}$core -max $budget     [get_ports $ports]
    set_input_delay  {*}$core -min $input_hold [get_ports $ports]
  } else {
    set_output_delay {*}$core -max $budget [get_ports $ports]
    set_output_delay {*}$core -min 0       [get_ports $ports]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports take 60% of the period of either mode
set scan_budget [expr {round(0.6 * $period)}]
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_en test_mode scan_in}]
set_input_delay  {*}$core -min 0            [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0            [get_ports scan_out]

# The chain is not used in functional mode, where scan_out is undefined
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in]
  set_false_path -to   [get_ports scan_out]
}
