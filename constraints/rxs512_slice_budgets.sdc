# ============================================================================
# rxs512_slice_budgets.sdc : port budgets of the 64-queue slice
# ============================================================================

# Read after rxs_slice.sdc. Each group's delays replace release 1.0's on
# the same ports, with the same clock reference and input hold. The
# budgets come from the derivative's first routed layouts (the plan,
# section 9.4). The record group keeps release 1.0's budget.

# group            direction  budget  ports
set port_groups {
  descriptor       input      690     {desc_valid desc_replay desc_qid* desc_len* desc_tag*}
  refill_response  input      775     {refill_rsp_valid refill_rsp_qid* refill_rsp_pool* refill_rsp_addr*}
  refill_grant     input      610     {refill_req_grant}
  register_bus     input      615     {reg_valid reg_write reg_slice* reg_index* reg_wdata*}
  settings         input      725     {slice_id* cfg_*}
  reset            input      530     {rst_n}
  record           output     885     {rec_valid rec_data*}
  credit           output     675     {credit_return}
  replay           output     610     {replay_request}
  pause            output     660     {pause_queue*}
  refill_request   output     650     {refill_req_valid refill_req_queue* refill_req_pool*}
  refill_full      output     580     {refill_rsp_full}
  register_answer  output     675     {reg_ack reg_rdata*}
}

foreach {group direction budget ports} $port_groups {
  if {$direction eq "input"} {
    set_input_delay  {*}$core -max $budget     [get_ports $ports]
    set_input_delay  {*}$core -min $input_hold [get_ports $ports]
  } else {
    set_output_delay {*}$core -max $budget [get_ports $ports]
    set_output_delay {*}$core -min 0       [get_ports $ports]
  }
}
