# ============================================================================
# rxs512_slice.toml : sign-off configuration of the 64-queue slice
# ============================================================================

include = "signoff/rxs512_slice.limits.toml"
design  = "designs/rxs512_slice.json"

[files]
synth = "build/rxs512/synth/rxs_slice/synth.v"
def   = "build/rxs512/flow/rxs_slice/final/rxs_slice.def"
gds   = "build/rxs512/flow/rxs_slice/final/rxs_slice.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rxs_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxs_slice.sdc"]

# ---------------------------------------------------------------- ports
# The slice's port budgets are the project's, one for each pin group (the
# plan, section 5.6): the top's side of each spine hop from the slice's mean
# clock arrival, in both modes. Inputs may change 20 ps before that arrival.
# The first entry holds every port to the least budget, and one entry for
# each pin group tightens it to the group's own.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# descriptor
[[timing.port]]
name      = "desc_valid"
input_ns  = [0.0, 0.755]

[[timing.port]]
name      = "desc_replay"
input_ns  = [0.0, 0.755]

[[timing.port]]
name      = "desc_qid*"
input_ns  = [0.0, 0.755]

[[timing.port]]
name      = "desc_len*"
input_ns  = [0.0, 0.755]

[[timing.port]]
name      = "desc_tag*"
input_ns  = [0.0, 0.755]

# refill response
[[timing.port]]
name      = "refill_rsp_valid"
input_ns  = [0.0, 0.780]

[[timing.port]]
name      = "refill_rsp_qid*"
input_ns  = [0.0, 0.780]

[[timing.port]]
name      = "refill_rsp_pool*"
input_ns  = [0.0, 0.780]

[[timing.port]]
name      = "refill_rsp_addr*"
input_ns  = [0.0, 0.780]

# refill grant
[[timing.port]]
name      = "refill_req_grant"
input_ns  = [0.0, 0.685]

# register bus
[[timing.port]]
name      = "reg_valid"
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "reg_write"
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "reg_slice*"
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "reg_index*"
input_ns  = [0.0, 0.705]

[[timing.port]]
name      = "reg_wdata*"
input_ns  = [0.0, 0.705]

# settings
[[timing.port]]
name      = "slice_id*"
input_ns  = [0.0, 0.790]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.790]

# reset
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.540]

# record
[[timing.port]]
name      = "rec_valid"
output_ns = [0.0, 0.885]

[[timing.port]]
name      = "rec_data*"
output_ns = [0.0, 0.885]

# credit
[[timing.port]]
name      = "credit_return"
output_ns = [0.0, 0.705]

# replay
[[timing.port]]
name      = "replay_request"
output_ns = [0.0, 0.730]

# pause
[[timing.port]]
name      = "pause_queue*"
output_ns = [0.0, 0.685]

# refill request
[[timing.port]]
name      = "refill_req_valid"
output_ns = [0.0, 0.725]

[[timing.port]]
name      = "refill_req_queue*"
output_ns = [0.0, 0.725]

[[timing.port]]
name      = "refill_req_pool*"
output_ns = [0.0, 0.725]

# refill full
[[timing.port]]
name      = "refill_rsp_full"
output_ns = [0.0, 0.600]

# register answer
[[timing.port]]
name      = "reg_ack"
output_ns = [0.0, 0.760]

[[timing.port]]
name      = "reg_rdata*"
output_ns = [0.0, 0.760]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

# The slice is tested where it stands in the top's bench, which also holds the sensor
[[macro]]
name  = "supply_sensor"
lef   = "views/supply_sensor.lef"
lib   = { slow = "views/supply_sensor_ss.lib", typical = "views/supply_sensor_tt.lib", fast = "views/supply_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/supply_sensor.sv"]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; test_mode stays on its ports so both levels carry the same scan interface"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the scan flops and the chain are put in by the layout flow after the floorplan"

# ---------------------------------------------------------------- faults
# Bit 7 of a counter's upper half stuck at 0 after its update, which the
# counter carry test must read back wrong
[[fault]]
name    = "counter_stuck_bit"
build   = "python3 scripts/stuck_bit.py rtl/rxs_slice_registers.sv rtl/rxs_slice_registers.sv count_high 7 0"
command = "make PRODUCT=rxs512 counter-carry"
says    = "COUNTER(7, 0) reads"
release = true
