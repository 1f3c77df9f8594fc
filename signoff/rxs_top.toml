# ============================================================================
# rxs_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rxs_top.limits.toml"
design  = "designs/rxs_top.json"

[files]
synth = "build/synth/rxs_top/synth.v"
def   = "build/flow/rxs_top/final/rxs_top.def"
gds   = "build/flow/rxs_top/final/rxs_top.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rxs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxs_top.sdc"]

# ---------------------------------------------------------------- ports
# Drivers and loads of every port, and the shift mode's port budgets, which
# the specification leaves to the project: every port keeps the smallest of
# its function-mode delays
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "rxs_slice"
lef   = "build/flow/rxs_slice/rxs_slice.lef"
gds   = "build/flow/rxs_slice/final/rxs_slice.gds"
lib   = { slow = "build/flow/rxs_slice/views/rxs_slice_slow.lib", typical = "build/flow/rxs_slice/views/rxs_slice_typical.lib", fast = "build/flow/rxs_slice/views/rxs_slice_fast.lib" }

[[macro]]
name  = "supply_sensor"
lef   = "views/supply_sensor.lef"
gds   = "build/views/supply_sensor.gds"
lib   = { slow = "views/supply_sensor_ss.lib", typical = "views/supply_sensor_tt.lib", fast = "views/supply_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "views/supply_sensor.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and the chains are put in by the layout flow after the floorplan"
