# ============================================================================
# rxs_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/rxs_slice.limits.toml"
design  = "designs/rxs_slice.json"

[files]
synth = "build/synth/rxs_slice/synth.v"
def   = "build/flow/rxs_slice/final/rxs_slice.def"
gds   = "build/flow/rxs_slice/final/rxs_slice.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rxs_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxs_slice.sdc"]

# ---------------------------------------------------------------- ports
# The slice's port budgets are the project's: 60% of the period for the
# top's side of each spine hop, in both modes
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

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
