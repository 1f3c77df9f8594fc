# ============================================================================
# rxs512_top.toml : sign-off configuration of the top level, 64 queues a slice
# ============================================================================

include = "signoff/rxs512_top.limits.toml"
design  = "designs/rxs512_top.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the ports, and the constraints time the two together
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rxs512/synth/rxs_top/synth.v"
def   = "build/rxs512/flow/rxs_top/final/rxs_top.def"
gds   = "build/rxs512/flow/rxs_top/final/rxs_top.gds"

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
report = "build/signoff/rxs512_slice/report.json"
lef   = "build/rxs512/flow/rxs_slice/rxs_slice.lef"
gds   = "build/rxs512/flow/rxs_slice/final/rxs_slice.gds"
lib   = { slow = "build/rxs512/flow/rxs_slice/views/rxs_slice_slow.lib", typical = "build/rxs512/flow/rxs_slice/views/rxs_slice_typical.lib", fast = "build/rxs512/flow/rxs_slice/views/rxs_slice_fast.lib" }

[[macro]]
name  = "supply_sensor"
lef   = "views/supply_sensor.lef"
gds   = "build/rxs512/views/supply_sensor.gds"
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
# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored as the interface manual says"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in these data bits or in the top byte"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "core reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
reason = "control reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset.first_stage", "u_fab_reset.second_stage"]
reason = "fabric reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["sns_rst_n"]
to     = ["u_sns_reset.first_stage", "u_sns_reset.second_stage"]
reason = "sensor reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_sns_reset.second_stage"]
reason = "the sensor domain's reset state, synchronized into axi_clk to clear SENSOR.valid"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n", "sns_rst_n"]
reason = "a synchronizer's asynchronous clear passes the asserting edge to the registers of its domain, which take the reset synchronously and see it for at least eight cycles; the releasing edge comes from the second stage"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_status.capture_toggle"]
reason = "toggle of each sensor capture, two stages on axi_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_status.capture", "u_sensor_status.capture_valid"]
to     = ["u_sensor_status.code", "u_sensor_status.code_valid"]
reason = "sensor code held on sns_clk and loaded into axi_clk when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor.alarm"]
to     = ["u_sensor_status.u_alarm_sync.first_stage"]
reason = "droop alarm into its two-stage synchronizer for ALARM.live"

[[crossing]]
scheme = "other"
from   = ["u_sensor.alarm"]
to     = ["u_sensor_status.u_alarm_catch.held"]
reason = "droop alarm into the asynchronous set of a catch flop for ALARM.seen, so a pulse shorter than axi_clk is kept; the flop reaches axi_clk through a two-stage synchronizer of its own"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "chain inputs shift only in the shift mode; in the function mode scan_en holds every scan flop on its data input"

# ---------------------------------------------------------------- faults
# The core reset held low for four cycles, half of what its synchronizer
# needs, which the synchronizer's assertion must report
[[fault]]
name    = "short_core_reset"
build   = '''sed -i 's/string        short_reset = "";/string        short_reset = "rst_n";/' tb/rxs_tb.sv'''
command = "make PRODUCT=rxs512 sim BENCH_TESTS=core_reset"
says    = "u_core_reset.reset_width"
release = true

# ---------------------------------------------------------------- power
# Feed points at the bumps, written by power_sources.tcl (make power-sources-top)
[power]
sources.VDD = [
  ["M9", 23.712, 15.290], ["M9", 23.712, 20.290], ["M9", 23.712, 25.290], ["M9", 17.712, 15.290], ["M9", 17.712, 20.290], ["M9", 17.712, 25.290],
  ["M9", 23.712, 65.290], ["M9", 23.712, 70.290], ["M9", 23.712, 75.290], ["M9", 17.712, 65.290], ["M9", 17.712, 70.290], ["M9", 17.712, 75.290],
  ["M9", 23.712, 115.290], ["M9", 23.712, 120.290], ["M9", 23.712, 125.290], ["M9", 17.712, 115.290], ["M9", 17.712, 120.290], ["M9", 17.712, 125.290],
  ["M9", 23.712, 165.290], ["M9", 23.712, 170.290], ["M9", 23.712, 175.290], ["M9", 17.712, 165.290], ["M9", 17.712, 170.290], ["M9", 17.712, 175.290],
  ["M9", 23.712, 215.290], ["M9", 23.712, 220.290], ["M9", 23.712, 225.290], ["M9", 17.712, 215.290], ["M9", 17.712, 220.290], ["M9", 17.712, 225.290],
  ["M9", 23.712, 265.290], ["M9", 23.712, 270.290], ["M9", 23.712, 275.290], ["M9", 17.712, 265.290], ["M9", 17.712, 270.290], ["M9", 17.712, 275.290],
  ["M9", 23.712, 315.290], ["M9", 23.712, 320.290], ["M9", 23.712, 325.290], ["M9", 17.712, 315.290], ["M9", 17.712, 320.290], ["M9", 17.712, 325.290],
  ["M9", 23.712, 365.290], ["M9", 23.712, 370.290], ["M9", 23.712, 375.290], ["M9", 17.712, 365.290], ["M9", 17.712, 370.290], ["M9", 17.712, 375.290],
  ["M9", 23.712, 415.290], ["M9", 23.712, 420.290], ["M9", 23.712, 425.290], ["M9", 17.712, 415.290], ["M9", 17.712, 420.290], ["M9", 17.712, 425.290],
  ["M9", 23.712, 465.290], ["M9", 23.712, 470.290], ["M9", 23.712, 475.290], ["M9", 17.712, 465.290], ["M9", 17.712, 470.290], ["M9", 17.712, 475.290],
  ["M9", 23.712, 515.290], ["M9", 23.712, 520.290], ["M9", 23.712, 525.290], ["M9", 17.712, 515.290], ["M9", 17.712, 520.290], ["M9", 17.712, 525.290],
  ["M9", 23.712, 565.290], ["M9", 23.712, 570.290], ["M9", 23.712, 575.290], ["M9", 17.712, 565.290], ["M9", 17.712, 570.290], ["M9", 17.712, 575.290],
  ["M9", 23.712, 615.290], ["M9", 23.712, 620.290], ["M9", 23.712, 625.290], ["M9", 17.712, 615.290], ["M9", 17.712, 620.290], ["M9", 17.712, 625.290],
  ["M9", 23.712, 665.290], ["M9", 23.712, 670.290], ["M9", 23.712, 675.290], ["M9", 17.712, 665.290], ["M9", 17.712, 670.290], ["M9", 17.712, 675.290],
  ["M9", 23.712, 715.290], ["M9", 23.712, 720.290], ["M9", 23.712, 725.290], ["M9", 17.712, 715.290], ["M9", 17.712, 720.290], ["M9", 17.712, 725.290],
  ["M9", 23.712, 765.290], ["M9", 23.712, 770.290], ["M9", 23.712, 775.290], ["M9", 17.712, 765.290], ["M9", 17.712, 770.290], ["M9", 17.712, 775.290],
  ["M9", 23.712, 815.290], ["M9", 23.712, 820.290], ["M9", 23.712, 825.290], ["M9", 17.712, 815.290], ["M9", 17.712, 820.290], ["M9", 17.712, 825.290],
  ["M9", 23.712, 865.290], ["M9", 23.712, 870.290], ["M9", 23.712, 875.290], ["M9", 17.712, 865.290], ["M9", 17.712, 870.290], ["M9", 17.712, 875.290],
  ["M9", 23.712, 915.290], ["M9", 23.712, 920.290], ["M9", 23.712, 925.290], ["M9", 17.712, 915.290], ["M9", 17.712, 920.290], ["M9", 17.712, 925.290],
  ["M9", 23.712, 965.290], ["M9", 23.712, 970.290], ["M9", 23.712, 975.290], ["M9", 17.712, 965.290], ["M9", 17.712, 970.290], ["M9", 17.712, 975.290],
  ["M9", 23.712, 1015.290], ["M9", 23.712, 1020.290], ["M9", 23.712, 1025.290], ["M9", 17.712, 1015.290], ["M9", 17.712, 1020.290], ["M9", 17.712, 1025.290],
  ["M9", 73.712, 15.290], ["M9", 73.712, 20.290], ["M9", 73.712, 25.290], ["M9", 67.712, 15.290], ["M9", 67.712, 20.290], ["M9", 67.712, 25.290],
  ["M9", 73.712, 65.290], ["M9", 73.712, 70.290], ["M9", 73.712, 75.290], ["M9", 67.712, 65.290], ["M9", 67.712, 70.290], ["M9", 67.712, 75.290],
  ["M9", 73.712, 115.290], ["M9", 73.712, 120.290], ["M9", 73.712, 125.290], ["M9", 67.712, 115.290], ["M9", 67.712, 120.290], ["M9", 67.712, 125.290],
  ["M9", 73.712, 165.290], ["M9", 73.712, 170.290], ["M9", 73.712, 175.290], ["M9", 67.712, 165.290], ["M9", 67.712, 170.290], ["M9", 67.712, 175.290],
  ["M9", 73.712, 215.290], ["M9", 73.712, 220.290], ["M9", 73.712, 225.290], ["M9", 67.712, 215.290], ["M9", 67.712, 220.290], ["M9", 67.712, 225.290],
  ["M9", 73.712, 265.290], ["M9", 73.712, 270.290], ["M9", 73.712, 275.290], ["M9", 67.712, 265.290], ["M9", 67.712, 270.290], ["M9", 67.712, 275.290],
  ["M9", 73.712, 315.290], ["M9", 73.712, 320.290], ["M9", 73.712, 325.290], ["M9", 67.712, 315.290], ["M9", 67.712, 320.290], ["M9", 67.712, 325.290],
  ["M9", 73.712, 365.290], ["M9", 73.712, 370.290], ["M9", 73.712, 375.290], ["M9", 67.712, 365.290], ["M9", 67.712, 370.290], ["M9", 67.712, 375.290],
  ["M9", 73.712, 415.290], ["M9", 73.712, 420.290], ["M9", 73.712, 425.290], ["M9", 67.712, 415.290], ["M9", 67.712, 420.290], ["M9", 67.712, 425.290],
  ["M9", 73.712, 465.290], ["M9", 73.712, 470.290], ["M9", 73.712, 475.290], ["M9", 67.712, 465.290], ["M9", 67.712, 470.290], ["M9", 67.712, 475.290],
  ["M9", 73.712, 515.290], ["M9", 73.712, 520.290], ["M9", 73.712, 525.290], ["M9", 67.712, 515.290], ["M9", 67.712, 520.290], ["M9", 67.712, 525.290],
  ["M9", 73.712, 565.290], ["M9", 73.712, 570.290], ["M9", 73.712, 575.290], ["M9", 67.712, 565.290], ["M9", 67.712, 570.290], ["M9", 67.712, 575.290],
  ["M9", 73.712, 615.290], ["M9", 73.712, 620.290], ["M9", 73.712, 625.290], ["M9", 67.712, 615.290], ["M9", 67.712, 620.290], ["M9", 67.712, 625.290],
  ["M9", 73.712, 665.290], ["M9", 73.712, 670.290], ["M9", 73.712, 675.290], ["M9", 67.712, 665.290], ["M9", 67.712, 670.290], ["M9", 67.712, 675.290],
  ["M9", 73.712, 715.290], ["M9", 73.712, 720.290], ["M9", 73.712, 725.290], ["M9", 67.712, 715.290], ["M9", 67.712, 720.290], ["M9", 67.712, 725.290],
  ["M9", 73.712, 765.290], ["M9", 73.712, 770.290], ["M9", 73.712, 775.290], ["M9", 67.712, 765.290], ["M9", 67.712, 770.290], ["M9", 67.712, 775.290],
  ["M9", 73.712, 815.290], ["M9", 73.712, 820.290], ["M9", 73.712, 825.290], ["M9", 67.712, 815.290], ["M9", 67.712, 820.290], ["M9", 67.712, 825.290],
  ["M9", 73.712, 865.290], ["M9", 73.712, 870.290], ["M9", 73.712, 875.290], ["M9", 67.712, 865.290], ["M9", 67.712, 870.290], ["M9", 67.712, 875.290],
  ["M9", 73.712, 915.290], ["M9", 73.712, 920.290], ["M9", 73.712, 925.290], ["M9", 67.712, 915.290], ["M9", 67.712, 920.290], ["M9", 67.712, 925.290],
  ["M9", 73.712, 965.290], ["M9", 73.712, 970.290], ["M9", 73.712, 975.290], ["M9", 67.712, 965.290], ["M9", 67.712, 970.290], ["M9", 67.712, 975.290],
  ["M9", 73.712, 1015.290], ["M9", 73.712, 1020.290], ["M9", 73.712, 1025.290], ["M9", 67.712, 1015.290], ["M9", 67.712, 1020.290], ["M9", 67.712, 1025.290],
  ["M9", 123.712, 15.290], ["M9", 123.712, 20.290], ["M9", 123.712, 25.290], ["M9", 117.712, 15.290], ["M9", 117.712, 20.290], ["M9", 117.712, 25.290],
  ["M9", 123.712, 65.290], ["M9", 123.712, 70.290], ["M9", 123.712, 75.290], ["M9", 117.712, 65.290], ["M9", 117.712, 70.290], ["M9", 117.712, 75.290],
  ["M9", 123.712, 115.290], ["M9", 123.712, 120.290], ["M9", 123.712, 125.290], ["M9", 117.712, 115.290], ["M9", 117.712, 120.290], ["M9", 117.712, 125.290],
  ["M9", 123.712, 165.290], ["M9", 123.712, 170.290], ["M9", 123.712, 175.290], ["M9", 117.712, 165.290], ["M9", 117.712, 170.290], ["M9", 117.712, 175.290],
  ["M9", 123.712, 215.290], ["M9", 123.712, 220.290], ["M9", 123.712, 225.290], ["M9", 117.712, 215.290], ["M9", 117.712, 220.290], ["M9", 117.712, 225.290],
  ["M9", 123.712, 265.290], ["M9", 123.712, 270.290], ["M9", 123.712, 275.290], ["M9", 117.712, 265.290], ["M9", 117.712, 270.290], ["M9", 117.712, 275.290],
  ["M9", 123.712, 315.290], ["M9", 123.712, 320.290], ["M9", 123.712, 325.290], ["M9", 117.712, 315.290], ["M9", 117.712, 320.290], ["M9", 117.712, 325.290],
  ["M9", 123.712, 365.290], ["M9", 123.712, 370.290], ["M9", 123.712, 375.290], ["M9", 117.712, 365.290], ["M9", 117.712, 370.290], ["M9", 117.712, 375.290],
  ["M9", 123.712, 415.290], ["M9", 123.712, 420.290], ["M9", 123.712, 425.290], ["M9", 117.712, 415.290], ["M9", 117.712, 420.290], ["M9", 117.712, 425.290],
  ["M9", 123.712, 465.290], ["M9", 123.712, 470.290], ["M9", 123.712, 475.290], ["M9", 117.712, 465.290], ["M9", 117.712, 470.290], ["M9", 117.712, 475.290],
  ["M9", 123.712, 515.290], ["M9", 123.712, 520.290], ["M9", 123.712, 525.290], ["M9", 117.712, 515.290], ["M9", 117.712, 520.290], ["M9", 117.712, 525.290],
  ["M9", 123.712, 565.290], ["M9", 123.712, 570.290], ["M9", 123.712, 575.290], ["M9", 117.712, 565.290], ["M9", 117.712, 570.290], ["M9", 117.712, 575.290],
  ["M9", 123.712, 615.290], ["M9", 123.712, 620.290], ["M9", 123.712, 625.290], ["M9", 117.712, 615.290], ["M9", 117.712, 620.290], ["M9", 117.712, 625.290],
  ["M9", 123.712, 665.290], ["M9", 123.712, 670.290], ["M9", 123.712, 675.290], ["M9", 117.712, 665.290], ["M9", 117.712, 670.290], ["M9", 117.712, 675.290],
  ["M9", 123.712, 715.290], ["M9", 123.712, 720.290], ["M9", 123.712, 725.290], ["M9", 117.712, 715.290], ["M9", 117.712, 720.290], ["M9", 117.712, 725.290],
  ["M9", 123.712, 765.290], ["M9", 123.712, 770.290], ["M9", 123.712, 775.290], ["M9", 117.712, 765.290], ["M9", 117.712, 770.290], ["M9", 117.712, 775.290],
  ["M9", 123.712, 815.290], ["M9", 123.712, 820.290], ["M9", 123.712, 825.290], ["M9", 117.712, 815.290], ["M9", 117.712, 820.290], ["M9", 117.712, 825.290],
  ["M9", 123.712, 865.290], ["M9", 123.712, 870.290], ["M9", 123.712, 875.290], ["M9", 117.712, 865.290], ["M9", 117.712, 870.290], ["M9", 117.712, 875.290],
  ["M9", 123.712, 915.290], ["M9", 123.712, 920.290], ["M9", 123.712, 925.290], ["M9", 117.712, 915.290], ["M9", 117.712, 920.290], ["M9", 117.712, 925.290],
  ["M9", 123.712, 965.290], ["M9", 123.712, 970.290], ["M9", 123.712, 975.290], ["M9", 117.712, 965.290], ["M9", 117.712, 970.290], ["M9", 117.712, 975.290],
  ["M9", 123.712, 1015.290], ["M9", 123.712, 1020.290], ["M9", 123.712, 1025.290], ["M9", 117.712, 1015.290], ["M9", 117.712, 1020.290], ["M9", 117.712, 1025.290],
  ["M9", 173.712, 15.290], ["M9", 173.712, 20.290], ["M9", 173.712, 25.290], ["M9", 167.712, 15.290], ["M9", 167.712, 20.290], ["M9", 167.712, 25.290],
  ["M9", 173.712, 65.290], ["M9", 173.712, 70.290], ["M9", 173.712, 75.290], ["M9", 167.712, 65.290], ["M9", 167.712, 70.290], ["M9", 167.712, 75.290],
  ["M9", 173.712, 115.290], ["M9", 173.712, 120.290], ["M9", 173.712, 125.290], ["M9", 167.712, 115.290], ["M9", 167.712, 120.290], ["M9", 167.712, 125.290],
  ["M9", 173.712, 165.290], ["M9", 173.712, 170.290], ["M9", 173.712, 175.290], ["M9", 167.712, 165.290], ["M9", 167.712, 170.290], ["M9", 167.712, 175.290],
  ["M9", 173.712, 215.290], ["M9", 173.712, 220.290], ["M9", 173.712, 225.290], ["M9", 167.712, 215.290], ["M9", 167.712, 220.290], ["M9", 167.712, 225.290],
  ["M9", 173.712, 265.290], ["M9", 173.712, 270.290], ["M9", 173.712, 275.290], ["M9", 167.712, 265.290], ["M9", 167.712, 270.290], ["M9", 167.712, 275.290],
  ["M9", 173.712, 315.290], ["M9", 173.712, 320.290], ["M9", 173.712, 325.290], ["M9", 167.712, 315.290], ["M9", 167.712, 320.290], ["M9", 167.712, 325.290],
  ["M9", 173.712, 365.290], ["M9", 173.712, 370.290], ["M9", 173.712, 375.290], ["M9", 167.712, 365.290], ["M9", 167.712, 370.290], ["M9", 167.712, 375.290],
  ["M9", 173.712, 415.290], ["M9", 173.712, 420.290], ["M9", 173.712, 425.290], ["M9", 167.712, 415.290], ["M9", 167.712, 420.290], ["M9", 167.712, 425.290],
  ["M9", 173.712, 465.290], ["M9", 173.712, 470.290], ["M9", 173.712, 475.290], ["M9", 167.712, 465.290], ["M9", 167.712, 470.290], ["M9", 167.712, 475.290],
  ["M9", 173.712, 565.290], ["M9", 173.712, 570.290], ["M9", 173.712, 575.290], ["M9", 167.712, 565.290], ["M9", 167.712, 570.290], ["M9", 167.712, 575.290],
  ["M9", 173.712, 615.290], ["M9", 173.712, 620.290], ["M9", 173.712, 625.290], ["M9", 167.712, 615.290], ["M9", 167.712, 620.290], ["M9", 167.712, 625.290],
  ["M9", 173.712, 665.290], ["M9", 173.712, 670.290], ["M9", 173.712, 675.290], ["M9", 167.712, 665.290], ["M9", 167.712, 670.290], ["M9", 167.712, 675.290],
  ["M9", 173.712, 715.290], ["M9", 173.712, 720.290], ["M9", 173.712, 725.290], ["M9", 167.712, 715.290], ["M9", 167.712, 720.290], ["M9", 167.712, 725.290],
  ["M9", 173.712, 765.290], ["M9", 173.712, 770.290], ["M9", 173.712, 775.290], ["M9", 167.712, 765.290], ["M9", 167.712, 770.290], ["M9", 167.712, 775.290],
  ["M9", 173.712, 815.290], ["M9", 173.712, 820.290], ["M9", 173.712, 825.290], ["M9", 167.712, 815.290], ["M9", 167.712, 820.290], ["M9", 167.712, 825.290],
  ["M9", 173.712, 865.290], ["M9", 173.712, 870.290], ["M9", 173.712, 875.290], ["M9", 167.712, 865.290], ["M9", 167.712, 870.290], ["M9", 167.712, 875.290],
  ["M9", 173.712, 915.290], ["M9", 173.712, 920.290], ["M9", 173.712, 925.290], ["M9", 167.712, 915.290], ["M9", 167.712, 920.290], ["M9", 167.712, 925.290],
  ["M9", 173.712, 965.290], ["M9", 173.712, 970.290], ["M9", 173.712, 975.290], ["M9", 167.712, 965.290], ["M9", 167.712, 970.290], ["M9", 167.712, 975.290],
  ["M9", 173.712, 1015.290], ["M9", 173.712, 1020.290], ["M9", 173.712, 1025.290], ["M9", 167.712, 1015.290], ["M9", 167.712, 1020.290], ["M9", 167.712, 1025.290],
  ["M9", 223.712, 15.290], ["M9", 223.712, 20.290], ["M9", 223.712, 25.290], ["M9", 217.712, 15.290], ["M9", 217.712, 20.290], ["M9", 217.712, 25.290],
  ["M9", 223.712, 65.290], ["M9", 223.712, 70.290], ["M9", 223.712, 75.290], ["M9", 217.712, 65.290], ["M9", 217.712, 70.290], ["M9", 217.712, 75.290],
  ["M9", 223.712, 115.290], ["M9", 223.712, 120.290], ["M9", 223.712, 125.290], ["M9", 217.712, 115.290], ["M9", 217.712, 120.290], ["M9", 217.712, 125.290],
  ["M9", 223.712, 165.290], ["M9", 223.712, 170.290], ["M9", 223.712, 175.290], ["M9", 217.712, 165.290], ["M9", 217.712, 170.290], ["M9", 217.712, 175.290],
  ["M9", 223.712, 215.290], ["M9", 223.712, 220.290], ["M9", 223.712, 225.290], ["M9", 217.712, 215.290], ["M9", 217.712, 220.290], ["M9", 217.712, 225.290],
  ["M9", 223.712, 265.290], ["M9", 223.712, 270.290], ["M9", 223.712, 275.290], ["M9", 217.712, 265.290], ["M9", 217.712, 270.290], ["M9", 217.712, 275.290],
  ["M9", 223.712, 315.290], ["M9", 223.712, 320.290], ["M9", 223.712, 325.290], ["M9", 217.712, 315.290], ["M9", 217.712, 320.290], ["M9", 217.712, 325.290],
  ["M9", 223.712, 365.290], ["M9", 223.712, 370.290], ["M9", 223.712, 375.290], ["M9", 217.712, 365.290], ["M9", 217.712, 370.290], ["M9", 217.712, 375.290],
  ["M9", 223.712, 415.290], ["M9", 223.712, 420.290], ["M9", 223.712, 425.290], ["M9", 217.712, 415.290], ["M9", 217.712, 420.290], ["M9", 217.712, 425.290],
  ["M9", 223.712, 465.290], ["M9", 223.712, 470.290], ["M9", 223.712, 475.290], ["M9", 217.712, 465.290], ["M9", 217.712, 470.290], ["M9", 217.712, 475.290],
  ["M9", 223.712, 515.290], ["M9", 223.712, 520.290], ["M9", 223.712, 525.290], ["M9", 217.712, 515.290], ["M9", 217.712, 520.290], ["M9", 217.712, 525.290],
  ["M9", 223.712, 565.290], ["M9", 223.712, 570.290], ["M9", 223.712, 575.290], ["M9", 217.712, 565.290], ["M9", 217.712, 570.290], ["M9", 217.712, 575.290],
  ["M9", 223.712, 615.290], ["M9", 223.712, 620.290], ["M9", 223.712, 625.290], ["M9", 217.712, 615.290], ["M9", 217.712, 620.290], ["M9", 217.712, 625.290],
  ["M9", 223.712, 665.290], ["M9", 223.712, 670.290], ["M9", 223.712, 675.290], ["M9", 217.712, 665.290], ["M9", 217.712, 670.290], ["M9", 217.712, 675.290],
  ["M9", 223.712, 715.290], ["M9", 223.712, 720.290], ["M9", 223.712, 725.290], ["M9", 217.712, 715.290], ["M9", 217.712, 720.290], ["M9", 217.712, 725.290],
  ["M9", 223.712, 765.290], ["M9", 223.712, 770.290], ["M9", 223.712, 775.290], ["M9", 217.712, 765.290], ["M9", 217.712, 770.290], ["M9", 217.712, 775.290],
  ["M9", 223.712, 815.290], ["M9", 223.712, 820.290], ["M9", 223.712, 825.290], ["M9", 217.712, 815.290], ["M9", 217.712, 820.290], ["M9", 217.712, 825.290],
  ["M9", 223.712, 865.290], ["M9", 223.712, 870.290], ["M9", 223.712, 875.290], ["M9", 217.712, 865.290], ["M9", 217.712, 870.290], ["M9", 217.712, 875.290],
  ["M9", 223.712, 915.290], ["M9", 223.712, 920.290], ["M9", 223.712, 925.290], ["M9", 217.712, 915.290], ["M9", 217.712, 920.290], ["M9", 217.712, 925.290],
  ["M9", 223.712, 965.290], ["M9", 223.712, 970.290], ["M9", 223.712, 975.290], ["M9", 217.712, 965.290], ["M9", 217.712, 970.290], ["M9", 217.712, 975.290],
  ["M9", 223.712, 1015.290], ["M9", 223.712, 1020.290], ["M9", 223.712, 1025.290], ["M9", 217.712, 1015.290], ["M9", 217.712, 1020.290], ["M9", 217.712, 1025.290],
  ["M9", 273.712, 15.290], ["M9", 273.712, 20.290], ["M9", 273.712, 25.290], ["M9", 267.712, 15.290], ["M9", 267.712, 20.290], ["M9", 267.712, 25.290],
  ["M9", 273.712, 65.290], ["M9", 273.712, 70.290], ["M9", 273.712, 75.290], ["M9", 267.712, 65.290], ["M9", 267.712, 70.290], ["M9", 267.712, 75.290],
  ["M9", 273.712, 115.290], ["M9", 273.712, 120.290], ["M9", 273.712, 125.290], ["M9", 267.712, 115.290], ["M9", 267.712, 120.290], ["M9", 267.712, 125.290],
  ["M9", 273.712, 165.290], ["M9", 273.712, 170.290], ["M9", 273.712, 175.290], ["M9", 267.712, 165.290], ["M9", 267.712, 170.290], ["M9", 267.712, 175.290],
  ["M9", 273.712, 215.290], ["M9", 273.712, 220.290], ["M9", 273.712, 225.290], ["M9", 267.712, 215.290], ["M9", 267.712, 220.290], ["M9", 267.712, 225.290],
  ["M9", 273.712, 265.290], ["M9", 273.712, 270.290], ["M9", 273.712, 275.290], ["M9", 267.712, 265.290], ["M9", 267.712, 270.290], ["M9", 267.712, 275.290],
  ["M9", 273.712, 315.290], ["M9", 273.712, 320.290], ["M9", 273.712, 325.290], ["M9", 267.712, 315.290], ["M9", 267.712, 320.290], ["M9", 267.712, 325.290],
  ["M9", 273.712, 365.290], ["M9", 273.712, 370.290], ["M9", 273.712, 375.290], ["M9", 267.712, 365.290], ["M9", 267.712, 370.290], ["M9", 267.712, 375.290],
  ["M9", 273.712, 415.290], ["M9", 273.712, 420.290], ["M9", 273.712, 425.290], ["M9", 267.712, 415.290], ["M9", 267.712, 420.290], ["M9", 267.712, 425.290],
  ["M9", 273.712, 465.290], ["M9", 273.712, 470.290], ["M9", 273.712, 475.290], ["M9", 267.712, 465.290], ["M9", 267.712, 470.290], ["M9", 267.712, 475.290],
  ["M9", 273.712, 515.290], ["M9", 273.712, 520.290], ["M9", 273.712, 525.290], ["M9", 267.712, 515.290], ["M9", 267.712, 520.290], ["M9", 267.712, 525.290],
  ["M9", 273.712, 565.290], ["M9", 273.712, 570.290], ["M9", 273.712, 575.290], ["M9", 267.712, 565.290], ["M9", 267.712, 570.290], ["M9", 267.712, 575.290],
  ["M9", 273.712, 615.290], ["M9", 273.712, 620.290], ["M9", 273.712, 625.290], ["M9", 267.712, 615.290], ["M9", 267.712, 620.290], ["M9", 267.712, 625.290],
  ["M9", 273.712, 665.290], ["M9", 273.712, 670.290], ["M9", 273.712, 675.290], ["M9", 267.712, 665.290], ["M9", 267.712, 670.290], ["M9", 267.712, 675.290],
  ["M9", 273.712, 715.290], ["M9", 273.712, 720.290], ["M9", 273.712, 725.290], ["M9", 267.712, 715.290], ["M9", 267.712, 720.290], ["M9", 267.712, 725.290],
  ["M9", 273.712, 765.290], ["M9", 273.712, 770.290], ["M9", 273.712, 775.290], ["M9", 267.712, 765.290], ["M9", 267.712, 770.290], ["M9", 267.712, 775.290],
  ["M9", 273.712, 815.290], ["M9", 273.712, 820.290], ["M9", 273.712, 825.290], ["M9", 267.712, 815.290], ["M9", 267.712, 820.290], ["M9", 267.712, 825.290],
  ["M9", 273.712, 865.290], ["M9", 273.712, 870.290], ["M9", 273.712, 875.290], ["M9", 267.712, 865.290], ["M9", 267.712, 870.290], ["M9", 267.712, 875.290],
  ["M9", 273.712, 915.290], ["M9", 273.712, 920.290], ["M9", 273.712, 925.290], ["M9", 267.712, 915.290], ["M9", 267.712, 920.290], ["M9", 267.712, 925.290],
  ["M9", 273.712, 965.290], ["M9", 273.712, 970.290], ["M9", 273.712, 975.290], ["M9", 267.712, 965.290], ["M9", 267.712, 970.290], ["M9", 267.712, 975.290],
  ["M9", 273.712, 1015.290], ["M9", 273.712, 1020.290], ["M9", 273.712, 1025.290], ["M9", 267.712, 1015.290], ["M9", 267.712, 1020.290], ["M9", 267.712, 1025.290],
  ["M9", 323.712, 15.290], ["M9", 323.712, 20.290], ["M9", 323.712, 25.290], ["M9", 317.712, 15.290], ["M9", 317.712, 20.290], ["M9", 317.712, 25.290],
  ["M9", 323.712, 65.290], ["M9", 323.712, 70.290], ["M9", 323.712, 75.290], ["M9", 317.712, 65.290], ["M9", 317.712, 70.290], ["M9", 317.712, 75.290],
  ["M9", 323.712, 115.290], ["M9", 323.712, 120.290], ["M9", 323.712, 125.290], ["M9", 317.712, 115.290], ["M9", 317.712, 120.290], ["M9", 317.712, 125.290],
  ["M9", 323.712, 165.290], ["M9", 323.712, 170.290], ["M9", 323.712, 175.290], ["M9", 317.712, 165.290], ["M9", 317.712, 170.290], ["M9", 317.712, 175.290],
  ["M9", 323.712, 215.290], ["M9", 323.712, 220.290], ["M9", 323.712, 225.290], ["M9", 317.712, 215.290], ["M9", 317.712, 220.290], ["M9", 317.712, 225.290],
  ["M9", 323.712, 265.290], ["M9", 323.712, 270.290], ["M9", 323.712, 275.290], ["M9", 317.712, 265.290], ["M9", 317.712, 270.290], ["M9", 317.712, 275.290],
  ["M9", 323.712, 315.290], ["M9", 323.712, 320.290], ["M9", 323.712, 325.290], ["M9", 317.712, 315.290], ["M9", 317.712, 320.290], ["M9", 317.712, 325.290],
  ["M9", 323.712, 365.290], ["M9", 323.712, 370.290], ["M9", 323.712, 375.290], ["M9", 317.712, 365.290], ["M9", 317.712, 370.290], ["M9", 317.712, 375.290],
  ["M9", 323.712, 415.290], ["M9", 323.712, 420.290], ["M9", 323.712, 425.290], ["M9", 317.712, 415.290], ["M9", 317.712, 420.290], ["M9", 317.712, 425.290],
  ["M9", 323.712, 465.290], ["M9", 323.712, 470.290], ["M9", 323.712, 475.290], ["M9", 317.712, 465.290], ["M9", 317.712, 470.290], ["M9", 317.712, 475.290],
  ["M9", 323.712, 515.290], ["M9", 323.712, 520.290], ["M9", 323.712, 525.290], ["M9", 317.712, 515.290], ["M9", 317.712, 520.290], ["M9", 317.712, 525.290],
  ["M9", 323.712, 565.290], ["M9", 323.712, 570.290], ["M9", 323.712, 575.290], ["M9", 317.712, 565.290], ["M9", 317.712, 570.290], ["M9", 317.712, 575.290],
  ["M9", 323.712, 615.290], ["M9", 323.712, 620.290], ["M9", 323.712, 625.290], ["M9", 317.712, 615.290], ["M9", 317.712, 620.290], ["M9", 317.712, 625.290],
  ["M9", 323.712, 665.290], ["M9", 323.712, 670.290], ["M9", 323.712, 675.290], ["M9", 317.712, 665.290], ["M9", 317.712, 670.290], ["M9", 317.712, 675.290],
  ["M9", 323.712, 715.290], ["M9", 323.712, 720.290], ["M9", 323.712, 725.290], ["M9", 317.712, 715.290], ["M9", 317.712, 720.290], ["M9", 317.712, 725.290],
  ["M9", 323.712, 765.290], ["M9", 323.712, 770.290], ["M9", 323.712, 775.290], ["M9", 317.712, 765.290], ["M9", 317.712, 770.290], ["M9", 317.712, 775.290],
  ["M9", 323.712, 815.290], ["M9", 323.712, 820.290], ["M9", 323.712, 825.290], ["M9", 317.712, 815.290], ["M9", 317.712, 820.290], ["M9", 317.712, 825.290],
  ["M9", 323.712, 865.290], ["M9", 323.712, 870.290], ["M9", 323.712, 875.290], ["M9", 317.712, 865.290], ["M9", 317.712, 870.290], ["M9", 317.712, 875.290],
  ["M9", 323.712, 915.290], ["M9", 323.712, 920.290], ["M9", 323.712, 925.290], ["M9", 317.712, 915.290], ["M9", 317.712, 920.290], ["M9", 317.712, 925.290],
  ["M9", 323.712, 965.290], ["M9", 323.712, 970.290], ["M9", 323.712, 975.290], ["M9", 317.712, 965.290], ["M9", 317.712, 970.290], ["M9", 317.712, 975.290],
  ["M9", 323.712, 1015.290], ["M9", 323.712, 1020.290], ["M9", 323.712, 1025.290], ["M9", 317.712, 1015.290], ["M9", 317.712, 1020.290], ["M9", 317.712, 1025.290],
]
sources.VSS = [
  ["M9", 48.712, 15.290], ["M9", 48.712, 20.290], ["M9", 48.712, 25.290], ["M9", 42.712, 15.290], ["M9", 42.712, 20.290], ["M9", 42.712, 25.290],
  ["M9", 48.712, 65.290], ["M9", 48.712, 70.290], ["M9", 48.712, 75.290], ["M9", 42.712, 65.290], ["M9", 42.712, 70.290], ["M9", 42.712, 75.290],
  ["M9", 48.712, 115.290], ["M9", 48.712, 120.290], ["M9", 48.712, 125.290], ["M9", 42.712, 115.290], ["M9", 42.712, 120.290], ["M9", 42.712, 125.290],
  ["M9", 48.712, 165.290], ["M9", 48.712, 170.290], ["M9", 48.712, 175.290], ["M9", 42.712, 165.290], ["M9", 42.712, 170.290], ["M9", 42.712, 175.290],
  ["M9", 48.712, 215.290], ["M9", 48.712, 220.290], ["M9", 48.712, 225.290], ["M9", 42.712, 215.290], ["M9", 42.712, 220.290], ["M9", 42.712, 225.290],
  ["M9", 48.712, 265.290], ["M9", 48.712, 270.290], ["M9", 48.712, 275.290], ["M9", 42.712, 265.290], ["M9", 42.712, 270.290], ["M9", 42.712, 275.290],
  ["M9", 48.712, 315.290], ["M9", 48.712, 320.290], ["M9", 48.712, 325.290], ["M9", 42.712, 315.290], ["M9", 42.712, 320.290], ["M9", 42.712, 325.290],
  ["M9", 48.712, 365.290], ["M9", 48.712, 370.290], ["M9", 48.712, 375.290], ["M9", 42.712, 365.290], ["M9", 42.712, 370.290], ["M9", 42.712, 375.290],
  ["M9", 48.712, 415.290], ["M9", 48.712, 420.290], ["M9", 48.712, 425.290], ["M9", 42.712, 415.290], ["M9", 42.712, 420.290], ["M9", 42.712, 425.290],
  ["M9", 48.712, 465.290], ["M9", 48.712, 470.290], ["M9", 48.712, 475.290], ["M9", 42.712, 465.290], ["M9", 42.712, 470.290], ["M9", 42.712, 475.290],
  ["M9", 48.712, 515.290], ["M9", 48.712, 520.290], ["M9", 48.712, 525.290], ["M9", 42.712, 515.290], ["M9", 42.712, 520.290], ["M9", 42.712, 525.290],
  ["M9", 48.712, 565.290], ["M9", 48.712, 570.290], ["M9", 48.712, 575.290], ["M9", 42.712, 565.290], ["M9", 42.712, 570.290], ["M9", 42.712, 575.290],
  ["M9", 48.712, 615.290], ["M9", 48.712, 620.290], ["M9", 48.712, 625.290], ["M9", 42.712, 615.290], ["M9", 42.712, 620.290], ["M9", 42.712, 625.290],
  ["M9", 48.712, 665.290], ["M9", 48.712, 670.290], ["M9", 48.712, 675.290], ["M9", 42.712, 665.290], ["M9", 42.712, 670.290], ["M9", 42.712, 675.290],
  ["M9", 48.712, 715.290], ["M9", 48.712, 720.290], ["M9", 48.712, 725.290], ["M9", 42.712, 715.290], ["M9", 42.712, 720.290], ["M9", 42.712, 725.290],
  ["M9", 48.712, 765.290], ["M9", 48.712, 770.290], ["M9", 48.712, 775.290], ["M9", 42.712, 765.290], ["M9", 42.712, 770.290], ["M9", 42.712, 775.290],
  ["M9", 48.712, 815.290], ["M9", 48.712, 820.290], ["M9", 48.712, 825.290], ["M9", 42.712, 815.290], ["M9", 42.712, 820.290], ["M9", 42.712, 825.290],
  ["M9", 48.712, 865.290], ["M9", 48.712, 870.290], ["M9", 48.712, 875.290], ["M9", 42.712, 865.290], ["M9", 42.712, 870.290], ["M9", 42.712, 875.290],
  ["M9", 48.712, 915.290], ["M9", 48.712, 920.290], ["M9", 48.712, 925.290], ["M9", 42.712, 915.290], ["M9", 42.712, 920.290], ["M9", 42.712, 925.290],
  ["M9", 48.712, 965.290], ["M9", 48.712, 970.290], ["M9", 48.712, 975.290], ["M9", 42.712, 965.290], ["M9", 42.712, 970.290], ["M9", 42.712, 975.290],
  ["M9", 48.712, 1015.290], ["M9", 48.712, 1020.290], ["M9", 48.712, 1025.290], ["M9", 42.712, 1015.290], ["M9", 42.712, 1020.290], ["M9", 42.712, 1025.290],
  ["M9", 98.712, 15.290], ["M9", 98.712, 20.290], ["M9", 98.712, 25.290], ["M9", 92.712, 15.290], ["M9", 92.712, 20.290], ["M9", 92.712, 25.290],
  ["M9", 98.712, 65.290], ["M9", 98.712, 70.290], ["M9", 98.712, 75.290], ["M9", 92.712, 65.290], ["M9", 92.712, 70.290], ["M9", 92.712, 75.290],
  ["M9", 98.712, 115.290], ["M9", 98.712, 120.290], ["M9", 98.712, 125.290], ["M9", 92.712, 115.290], ["M9", 92.712, 120.290], ["M9", 92.712, 125.290],
  ["M9", 98.712, 165.290], ["M9", 98.712, 170.290], ["M9", 98.712, 175.290], ["M9", 92.712, 165.290], ["M9", 92.712, 170.290], ["M9", 92.712, 175.290],
  ["M9", 98.712, 215.290], ["M9", 98.712, 220.290], ["M9", 98.712, 225.290], ["M9", 92.712, 215.290], ["M9", 92.712, 220.290], ["M9", 92.712, 225.290],
  ["M9", 98.712, 265.290], ["M9", 98.712, 270.290], ["M9", 98.712, 275.290], ["M9", 92.712, 265.290], ["M9", 92.712, 270.290], ["M9", 92.712, 275.290],
  ["M9", 98.712, 315.290], ["M9", 98.712, 320.290], ["M9", 98.712, 325.290], ["M9", 92.712, 315.290], ["M9", 92.712, 320.290], ["M9", 92.712, 325.290],
  ["M9", 98.712, 365.290], ["M9", 98.712, 370.290], ["M9", 98.712, 375.290], ["M9", 92.712, 365.290], ["M9", 92.712, 370.290], ["M9", 92.712, 375.290],
  ["M9", 98.712, 415.290], ["M9", 98.712, 420.290], ["M9", 98.712, 425.290], ["M9", 92.712, 415.290], ["M9", 92.712, 420.290], ["M9", 92.712, 425.290],
  ["M9", 98.712, 465.290], ["M9", 98.712, 470.290], ["M9", 98.712, 475.290], ["M9", 92.712, 465.290], ["M9", 92.712, 470.290], ["M9", 92.712, 475.290],
  ["M9", 98.712, 515.290], ["M9", 98.712, 520.290], ["M9", 98.712, 525.290], ["M9", 92.712, 515.290], ["M9", 92.712, 520.290], ["M9", 92.712, 525.290],
  ["M9", 98.712, 565.290], ["M9", 98.712, 570.290], ["M9", 98.712, 575.290], ["M9", 92.712, 565.290], ["M9", 92.712, 570.290], ["M9", 92.712, 575.290],
  ["M9", 98.712, 615.290], ["M9", 98.712, 620.290], ["M9", 98.712, 625.290], ["M9", 92.712, 615.290], ["M9", 92.712, 620.290], ["M9", 92.712, 625.290],
  ["M9", 98.712, 665.290], ["M9", 98.712, 670.290], ["M9", 98.712, 675.290], ["M9", 92.712, 665.290], ["M9", 92.712, 670.290], ["M9", 92.712, 675.290],
  ["M9", 98.712, 715.290], ["M9", 98.712, 720.290], ["M9", 98.712, 725.290], ["M9", 92.712, 715.290], ["M9", 92.712, 720.290], ["M9", 92.712, 725.290],
  ["M9", 98.712, 765.290], ["M9", 98.712, 770.290], ["M9", 98.712, 775.290], ["M9", 92.712, 765.290], ["M9", 92.712, 770.290], ["M9", 92.712, 775.290],
  ["M9", 98.712, 815.290], ["M9", 98.712, 820.290], ["M9", 98.712, 825.290], ["M9", 92.712, 815.290], ["M9", 92.712, 820.290], ["M9", 92.712, 825.290],
  ["M9", 98.712, 865.290], ["M9", 98.712, 870.290], ["M9", 98.712, 875.290], ["M9", 92.712, 865.290], ["M9", 92.712, 870.290], ["M9", 92.712, 875.290],
  ["M9", 98.712, 915.290], ["M9", 98.712, 920.290], ["M9", 98.712, 925.290], ["M9", 92.712, 915.290], ["M9", 92.712, 920.290], ["M9", 92.712, 925.290],
  ["M9", 98.712, 965.290], ["M9", 98.712, 970.290], ["M9", 98.712, 975.290], ["M9", 92.712, 965.290], ["M9", 92.712, 970.290], ["M9", 92.712, 975.290],
  ["M9", 98.712, 1015.290], ["M9", 98.712, 1020.290], ["M9", 98.712, 1025.290], ["M9", 92.712, 1015.290], ["M9", 92.712, 1020.290], ["M9", 92.712, 1025.290],
  ["M9", 148.712, 15.290], ["M9", 148.712, 20.290], ["M9", 148.712, 25.290], ["M9", 142.712, 15.290], ["M9", 142.712, 20.290], ["M9", 142.712, 25.290],
  ["M9", 148.712, 65.290], ["M9", 148.712, 70.290], ["M9", 148.712, 75.290], ["M9", 142.712, 65.290], ["M9", 142.712, 70.290], ["M9", 142.712, 75.290],
  ["M9", 148.712, 115.290], ["M9", 148.712, 120.290], ["M9", 148.712, 125.290], ["M9", 142.712, 115.290], ["M9", 142.712, 120.290], ["M9", 142.712, 125.290],
  ["M9", 148.712, 165.290], ["M9", 148.712, 170.290], ["M9", 148.712, 175.290], ["M9", 142.712, 165.290], ["M9", 142.712, 170.290], ["M9", 142.712, 175.290],
  ["M9", 148.712, 215.290], ["M9", 148.712, 220.290], ["M9", 148.712, 225.290], ["M9", 142.712, 215.290], ["M9", 142.712, 220.290], ["M9", 142.712, 225.290],
  ["M9", 148.712, 265.290], ["M9", 148.712, 270.290], ["M9", 148.712, 275.290], ["M9", 142.712, 265.290], ["M9", 142.712, 270.290], ["M9", 142.712, 275.290],
  ["M9", 148.712, 315.290], ["M9", 148.712, 320.290], ["M9", 148.712, 325.290], ["M9", 142.712, 315.290], ["M9", 142.712, 320.290], ["M9", 142.712, 325.290],
  ["M9", 148.712, 365.290], ["M9", 148.712, 370.290], ["M9", 148.712, 375.290], ["M9", 142.712, 365.290], ["M9", 142.712, 370.290], ["M9", 142.712, 375.290],
  ["M9", 148.712, 415.290], ["M9", 148.712, 420.290], ["M9", 148.712, 425.290], ["M9", 142.712, 415.290], ["M9", 142.712, 420.290], ["M9", 142.712, 425.290],
  ["M9", 148.712, 465.290], ["M9", 148.712, 470.290], ["M9", 148.712, 475.290], ["M9", 142.712, 465.290], ["M9", 142.712, 470.290], ["M9", 142.712, 475.290],
  ["M9", 148.712, 515.290], ["M9", 148.712, 520.290], ["M9", 148.712, 525.290], ["M9", 142.712, 515.290], ["M9", 142.712, 520.290], ["M9", 142.712, 525.290],
  ["M9", 148.712, 565.290], ["M9", 148.712, 570.290], ["M9", 148.712, 575.290], ["M9", 142.712, 565.290], ["M9", 142.712, 570.290], ["M9", 142.712, 575.290],
  ["M9", 148.712, 615.290], ["M9", 148.712, 620.290], ["M9", 148.712, 625.290], ["M9", 142.712, 615.290], ["M9", 142.712, 620.290], ["M9", 142.712, 625.290],
  ["M9", 148.712, 665.290], ["M9", 148.712, 670.290], ["M9", 148.712, 675.290], ["M9", 142.712, 665.290], ["M9", 142.712, 670.290], ["M9", 142.712, 675.290],
  ["M9", 148.712, 715.290], ["M9", 148.712, 720.290], ["M9", 148.712, 725.290], ["M9", 142.712, 715.290], ["M9", 142.712, 720.290], ["M9", 142.712, 725.290],
  ["M9", 148.712, 765.290], ["M9", 148.712, 770.290], ["M9", 148.712, 775.290], ["M9", 142.712, 765.290], ["M9", 142.712, 770.290], ["M9", 142.712, 775.290],
  ["M9", 148.712, 815.290], ["M9", 148.712, 820.290], ["M9", 148.712, 825.290], ["M9", 142.712, 815.290], ["M9", 142.712, 820.290], ["M9", 142.712, 825.290],
  ["M9", 148.712, 865.290], ["M9", 148.712, 870.290], ["M9", 148.712, 875.290], ["M9", 142.712, 865.290], ["M9", 142.712, 870.290], ["M9", 142.712, 875.290],
  ["M9", 148.712, 915.290], ["M9", 148.712, 920.290], ["M9", 148.712, 925.290], ["M9", 142.712, 915.290], ["M9", 142.712, 920.290], ["M9", 142.712, 925.290],
  ["M9", 148.712, 965.290], ["M9", 148.712, 970.290], ["M9", 148.712, 975.290], ["M9", 142.712, 965.290], ["M9", 142.712, 970.290], ["M9", 142.712, 975.290],
  ["M9", 148.712, 1015.290], ["M9", 148.712, 1020.290], ["M9", 148.712, 1025.290], ["M9", 142.712, 1015.290], ["M9", 142.712, 1020.290], ["M9", 142.712, 1025.290],
  ["M9", 198.712, 15.290], ["M9", 198.712, 20.290], ["M9", 198.712, 25.290], ["M9", 192.712, 15.290], ["M9", 192.712, 20.290], ["M9", 192.712, 25.290],
  ["M9", 198.712, 65.290], ["M9", 198.712, 70.290], ["M9", 198.712, 75.290], ["M9", 192.712, 65.290], ["M9", 192.712, 70.290], ["M9", 192.712, 75.290],
  ["M9", 198.712, 115.290], ["M9", 198.712, 120.290], ["M9", 198.712, 125.290], ["M9", 192.712, 115.290], ["M9", 192.712, 120.290], ["M9", 192.712, 125.290],
  ["M9", 198.712, 165.290], ["M9", 198.712, 170.290], ["M9", 198.712, 175.290], ["M9", 192.712, 165.290], ["M9", 192.712, 170.290], ["M9", 192.712, 175.290],
  ["M9", 198.712, 215.290], ["M9", 198.712, 220.290], ["M9", 198.712, 225.290], ["M9", 192.712, 215.290], ["M9", 192.712, 220.290], ["M9", 192.712, 225.290],
  ["M9", 198.712, 265.290], ["M9", 198.712, 270.290], ["M9", 198.712, 275.290], ["M9", 192.712, 265.290], ["M9", 192.712, 270.290], ["M9", 192.712, 275.290],
  ["M9", 198.712, 315.290], ["M9", 198.712, 320.290], ["M9", 198.712, 325.290], ["M9", 192.712, 315.290], ["M9", 192.712, 320.290], ["M9", 192.712, 325.290],
  ["M9", 198.712, 365.290], ["M9", 198.712, 370.290], ["M9", 198.712, 375.290], ["M9", 192.712, 365.290], ["M9", 192.712, 370.290], ["M9", 192.712, 375.290],
  ["M9", 198.712, 415.290], ["M9", 198.712, 420.290], ["M9", 198.712, 425.290], ["M9", 192.712, 415.290], ["M9", 192.712, 420.290], ["M9", 192.712, 425.290],
  ["M9", 198.712, 465.290], ["M9", 198.712, 470.290], ["M9", 198.712, 475.290], ["M9", 192.712, 465.290], ["M9", 192.712, 470.290], ["M9", 192.712, 475.290],
  ["M9", 198.712, 515.290], ["M9", 198.712, 520.290], ["M9", 198.712, 525.290], ["M9", 192.712, 515.290], ["M9", 192.712, 520.290], ["M9", 192.712, 525.290],
  ["M9", 198.712, 565.290], ["M9", 198.712, 570.290], ["M9", 198.712, 575.290], ["M9", 192.712, 565.290], ["M9", 192.712, 570.290], ["M9", 192.712, 575.290],
  ["M9", 198.712, 615.290], ["M9", 198.712, 620.290], ["M9", 198.712, 625.290], ["M9", 192.712, 615.290], ["M9", 192.712, 620.290], ["M9", 192.712, 625.290],
  ["M9", 198.712, 665.290], ["M9", 198.712, 670.290], ["M9", 198.712, 675.290], ["M9", 192.712, 665.290], ["M9", 192.712, 670.290], ["M9", 192.712, 675.290],
  ["M9", 198.712, 715.290], ["M9", 198.712, 720.290], ["M9", 198.712, 725.290], ["M9", 192.712, 715.290], ["M9", 192.712, 720.290], ["M9", 192.712, 725.290],
  ["M9", 198.712, 765.290], ["M9", 198.712, 770.290], ["M9", 198.712, 775.290], ["M9", 192.712, 765.290], ["M9", 192.712, 770.290], ["M9", 192.712, 775.290],
  ["M9", 198.712, 815.290], ["M9", 198.712, 820.290], ["M9", 198.712, 825.290], ["M9", 192.712, 815.290], ["M9", 192.712, 820.290], ["M9", 192.712, 825.290],
  ["M9", 198.712, 865.290], ["M9", 198.712, 870.290], ["M9", 198.712, 875.290], ["M9", 192.712, 865.290], ["M9", 192.712, 870.290], ["M9", 192.712, 875.290],
  ["M9", 198.712, 915.290], ["M9", 198.712, 920.290], ["M9", 198.712, 925.290], ["M9", 192.712, 915.290], ["M9", 192.712, 920.290], ["M9", 192.712, 925.290],
  ["M9", 198.712, 965.290], ["M9", 198.712, 970.290], ["M9", 198.712, 975.290], ["M9", 192.712, 965.290], ["M9", 192.712, 970.290], ["M9", 192.712, 975.290],
  ["M9", 198.712, 1015.290], ["M9", 198.712, 1020.290], ["M9", 198.712, 1025.290], ["M9", 192.712, 1015.290], ["M9", 192.712, 1020.290], ["M9", 192.712, 1025.290],
  ["M9", 248.712, 15.290], ["M9", 248.712, 20.290], ["M9", 248.712, 25.290], ["M9", 242.712, 15.290], ["M9", 242.712, 20.290], ["M9", 242.712, 25.290],
  ["M9", 248.712, 65.290], ["M9", 248.712, 70.290], ["M9", 248.712, 75.290], ["M9", 242.712, 65.290], ["M9", 242.712, 70.290], ["M9", 242.712, 75.290],
  ["M9", 248.712, 115.290], ["M9", 248.712, 120.290], ["M9", 248.712, 125.290], ["M9", 242.712, 115.290], ["M9", 242.712, 120.290], ["M9", 242.712, 125.290],
  ["M9", 248.712, 165.290], ["M9", 248.712, 170.290], ["M9", 248.712, 175.290], ["M9", 242.712, 165.290], ["M9", 242.712, 170.290], ["M9", 242.712, 175.290],
  ["M9", 248.712, 215.290], ["M9", 248.712, 220.290], ["M9", 248.712, 225.290], ["M9", 242.712, 215.290], ["M9", 242.712, 220.290], ["M9", 242.712, 225.290],
  ["M9", 248.712, 265.290], ["M9", 248.712, 270.290], ["M9", 248.712, 275.290], ["M9", 242.712, 265.290], ["M9", 242.712, 270.290], ["M9", 242.712, 275.290],
  ["M9", 248.712, 315.290], ["M9", 248.712, 320.290], ["M9", 248.712, 325.290], ["M9", 242.712, 315.290], ["M9", 242.712, 320.290], ["M9", 242.712, 325.290],
  ["M9", 248.712, 365.290], ["M9", 248.712, 370.290], ["M9", 248.712, 375.290], ["M9", 242.712, 365.290], ["M9", 242.712, 370.290], ["M9", 242.712, 375.290],
  ["M9", 248.712, 415.290], ["M9", 248.712, 420.290], ["M9", 248.712, 425.290], ["M9", 242.712, 415.290], ["M9", 242.712, 420.290], ["M9", 242.712, 425.290],
  ["M9", 248.712, 465.290], ["M9", 248.712, 470.290], ["M9", 248.712, 475.290], ["M9", 242.712, 465.290], ["M9", 242.712, 470.290], ["M9", 242.712, 475.290],
  ["M9", 248.712, 515.290], ["M9", 248.712, 520.290], ["M9", 248.712, 525.290], ["M9", 242.712, 515.290], ["M9", 242.712, 520.290], ["M9", 242.712, 525.290],
  ["M9", 248.712, 565.290], ["M9", 248.712, 570.290], ["M9", 248.712, 575.290], ["M9", 242.712, 565.290], ["M9", 242.712, 570.290], ["M9", 242.712, 575.290],
  ["M9", 248.712, 615.290], ["M9", 248.712, 620.290], ["M9", 248.712, 625.290], ["M9", 242.712, 615.290], ["M9", 242.712, 620.290], ["M9", 242.712, 625.290],
  ["M9", 248.712, 665.290], ["M9", 248.712, 670.290], ["M9", 248.712, 675.290], ["M9", 242.712, 665.290], ["M9", 242.712, 670.290], ["M9", 242.712, 675.290],
  ["M9", 248.712, 715.290], ["M9", 248.712, 720.290], ["M9", 248.712, 725.290], ["M9", 242.712, 715.290], ["M9", 242.712, 720.290], ["M9", 242.712, 725.290],
  ["M9", 248.712, 765.290], ["M9", 248.712, 770.290], ["M9", 248.712, 775.290], ["M9", 242.712, 765.290], ["M9", 242.712, 770.290], ["M9", 242.712, 775.290],
  ["M9", 248.712, 815.290], ["M9", 248.712, 820.290], ["M9", 248.712, 825.290], ["M9", 242.712, 815.290], ["M9", 242.712, 820.290], ["M9", 242.712, 825.290],
  ["M9", 248.712, 865.290], ["M9", 248.712, 870.290], ["M9", 248.712, 875.290], ["M9", 242.712, 865.290], ["M9", 242.712, 870.290], ["M9", 242.712, 875.290],
  ["M9", 248.712, 915.290], ["M9", 248.712, 920.290], ["M9", 248.712, 925.290], ["M9", 242.712, 915.290], ["M9", 242.712, 920.290], ["M9", 242.712, 925.290],
  ["M9", 248.712, 965.290], ["M9", 248.712, 970.290], ["M9", 248.712, 975.290], ["M9", 242.712, 965.290], ["M9", 242.712, 970.290], ["M9", 242.712, 975.290],
  ["M9", 248.712, 1015.290], ["M9", 248.712, 1020.290], ["M9", 248.712, 1025.290], ["M9", 242.712, 1015.290], ["M9", 242.712, 1020.290], ["M9", 242.712, 1025.290],
  ["M9", 298.712, 15.290], ["M9", 298.712, 20.290], ["M9", 298.712, 25.290], ["M9", 292.712, 15.290], ["M9", 292.712, 20.290], ["M9", 292.712, 25.290],
  ["M9", 298.712, 65.290], ["M9", 298.712, 70.290], ["M9", 298.712, 75.290], ["M9", 292.712, 65.290], ["M9", 292.712, 70.290], ["M9", 292.712, 75.290],
  ["M9", 298.712, 115.290], ["M9", 298.712, 120.290], ["M9", 298.712, 125.290], ["M9", 292.712, 115.290], ["M9", 292.712, 120.290], ["M9", 292.712, 125.290],
  ["M9", 298.712, 165.290], ["M9", 298.712, 170.290], ["M9", 298.712, 175.290], ["M9", 292.712, 165.290], ["M9", 292.712, 170.290], ["M9", 292.712, 175.290],
  ["M9", 298.712, 215.290], ["M9", 298.712, 220.290], ["M9", 298.712, 225.290], ["M9", 292.712, 215.290], ["M9", 292.712, 220.290], ["M9", 292.712, 225.290],
  ["M9", 298.712, 265.290], ["M9", 298.712, 270.290], ["M9", 298.712, 275.290], ["M9", 292.712, 265.290], ["M9", 292.712, 270.290], ["M9", 292.712, 275.290],
  ["M9", 298.712, 315.290], ["M9", 298.712, 320.290], ["M9", 298.712, 325.290], ["M9", 292.712, 315.290], ["M9", 292.712, 320.290], ["M9", 292.712, 325.290],
  ["M9", 298.712, 365.290], ["M9", 298.712, 370.290], ["M9", 298.712, 375.290], ["M9", 292.712, 365.290], ["M9", 292.712, 370.290], ["M9", 292.712, 375.290],
  ["M9", 298.712, 415.290], ["M9", 298.712, 420.290], ["M9", 298.712, 425.290], ["M9", 292.712, 415.290], ["M9", 292.712, 420.290], ["M9", 292.712, 425.290],
  ["M9", 298.712, 465.290], ["M9", 298.712, 470.290], ["M9", 298.712, 475.290], ["M9", 292.712, 465.290], ["M9", 292.712, 470.290], ["M9", 292.712, 475.290],
  ["M9", 298.712, 515.290], ["M9", 298.712, 520.290], ["M9", 298.712, 525.290], ["M9", 292.712, 515.290], ["M9", 292.712, 520.290], ["M9", 292.712, 525.290],
  ["M9", 298.712, 565.290], ["M9", 298.712, 570.290], ["M9", 298.712, 575.290], ["M9", 292.712, 565.290], ["M9", 292.712, 570.290], ["M9", 292.712, 575.290],
  ["M9", 298.712, 615.290], ["M9", 298.712, 620.290], ["M9", 298.712, 625.290], ["M9", 292.712, 615.290], ["M9", 292.712, 620.290], ["M9", 292.712, 625.290],
  ["M9", 298.712, 665.290], ["M9", 298.712, 670.290], ["M9", 298.712, 675.290], ["M9", 292.712, 665.290], ["M9", 292.712, 670.290], ["M9", 292.712, 675.290],
  ["M9", 298.712, 715.290], ["M9", 298.712, 720.290], ["M9", 298.712, 725.290], ["M9", 292.712, 715.290], ["M9", 292.712, 720.290], ["M9", 292.712, 725.290],
  ["M9", 298.712, 765.290], ["M9", 298.712, 770.290], ["M9", 298.712, 775.290], ["M9", 292.712, 765.290], ["M9", 292.712, 770.290], ["M9", 292.712, 775.290],
  ["M9", 298.712, 815.290], ["M9", 298.712, 820.290], ["M9", 298.712, 825.290], ["M9", 292.712, 815.290], ["M9", 292.712, 820.290], ["M9", 292.712, 825.290],
  ["M9", 298.712, 865.290], ["M9", 298.712, 870.290], ["M9", 298.712, 875.290], ["M9", 292.712, 865.290], ["M9", 292.712, 870.290], ["M9", 292.712, 875.290],
  ["M9", 298.712, 915.290], ["M9", 298.712, 920.290], ["M9", 298.712, 925.290], ["M9", 292.712, 915.290], ["M9", 292.712, 920.290], ["M9", 292.712, 925.290],
  ["M9", 298.712, 965.290], ["M9", 298.712, 970.290], ["M9", 298.712, 975.290], ["M9", 292.712, 965.290], ["M9", 292.712, 970.290], ["M9", 292.712, 975.290],
  ["M9", 298.712, 1015.290], ["M9", 298.712, 1020.290], ["M9", 298.712, 1025.290], ["M9", 292.712, 1015.290], ["M9", 292.712, 1020.290], ["M9", 292.712, 1025.290],
]
sources.VDDA = [
  ["M9", 165.304, 535.546], ["M9", 165.304, 539.296], ["M9", 165.304, 543.046], ["M9", 161.104, 535.546], ["M9", 161.104, 539.296], ["M9", 161.104, 543.046],
]
sources.VSSA = [
  ["M9", 180.304, 535.546], ["M9", 180.304, 539.296], ["M9", 180.304, 543.046], ["M9", 176.104, 535.546], ["M9", 176.104, 539.296], ["M9", 176.104, 543.046],
]
