# ============================================================================
# rxs_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rxs_top.limits.toml"
design  = "designs/rxs_top.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the ports, and the constraints time the two together
related_clocks = [["clk", "axi_clk"]]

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
command = "make sim BENCH_TESTS=core_reset"
says    = "u_core_reset.reset_width"
release = true

# ---------------------------------------------------------------- power
# Feed points at the bumps, written by power_sources.tcl (make power-sources-top)
[power]
sources.VDD = [
  ["M9", 21.984, 8.810], ["M9", 21.984, 13.810], ["M9", 21.984, 18.810], ["M9", 15.984, 8.810], ["M9", 15.984, 13.810], ["M9", 15.984, 18.810],
  ["M9", 21.984, 58.810], ["M9", 21.984, 63.810], ["M9", 21.984, 68.810], ["M9", 15.984, 58.810], ["M9", 15.984, 63.810], ["M9", 15.984, 68.810],
  ["M9", 21.984, 108.810], ["M9", 21.984, 113.810], ["M9", 21.984, 118.810], ["M9", 15.984, 108.810], ["M9", 15.984, 113.810], ["M9", 15.984, 118.810],
  ["M9", 21.984, 158.810], ["M9", 21.984, 163.810], ["M9", 21.984, 168.810], ["M9", 15.984, 158.810], ["M9", 15.984, 163.810], ["M9", 15.984, 168.810],
  ["M9", 21.984, 208.810], ["M9", 21.984, 213.810], ["M9", 21.984, 218.810], ["M9", 15.984, 208.810], ["M9", 15.984, 213.810], ["M9", 15.984, 218.810],
  ["M9", 21.984, 258.810], ["M9", 21.984, 263.810], ["M9", 21.984, 268.810], ["M9", 15.984, 258.810], ["M9", 15.984, 263.810], ["M9", 15.984, 268.810],
  ["M9", 21.984, 308.810], ["M9", 21.984, 313.810], ["M9", 21.984, 318.810], ["M9", 15.984, 308.810], ["M9", 15.984, 313.810], ["M9", 15.984, 318.810],
  ["M9", 21.984, 358.810], ["M9", 21.984, 363.810], ["M9", 21.984, 368.810], ["M9", 15.984, 358.810], ["M9", 15.984, 363.810], ["M9", 15.984, 368.810],
  ["M9", 21.984, 408.810], ["M9", 21.984, 413.810], ["M9", 21.984, 418.810], ["M9", 15.984, 408.810], ["M9", 15.984, 413.810], ["M9", 15.984, 418.810],
  ["M9", 21.984, 458.810], ["M9", 21.984, 463.810], ["M9", 21.984, 468.810], ["M9", 15.984, 458.810], ["M9", 15.984, 463.810], ["M9", 15.984, 468.810],
  ["M9", 21.984, 508.810], ["M9", 21.984, 513.810], ["M9", 21.984, 518.810], ["M9", 15.984, 508.810], ["M9", 15.984, 513.810], ["M9", 15.984, 518.810],
  ["M9", 21.984, 558.810], ["M9", 21.984, 563.810], ["M9", 21.984, 568.810], ["M9", 15.984, 558.810], ["M9", 15.984, 563.810], ["M9", 15.984, 568.810],
  ["M9", 21.984, 608.810], ["M9", 21.984, 613.810], ["M9", 21.984, 618.810], ["M9", 15.984, 608.810], ["M9", 15.984, 613.810], ["M9", 15.984, 618.810],
  ["M9", 21.984, 658.810], ["M9", 21.984, 663.810], ["M9", 21.984, 668.810], ["M9", 15.984, 658.810], ["M9", 15.984, 663.810], ["M9", 15.984, 668.810],
  ["M9", 21.984, 708.810], ["M9", 21.984, 713.810], ["M9", 21.984, 718.810], ["M9", 15.984, 708.810], ["M9", 15.984, 713.810], ["M9", 15.984, 718.810],
  ["M9", 21.984, 758.810], ["M9", 21.984, 763.810], ["M9", 21.984, 768.810], ["M9", 15.984, 758.810], ["M9", 15.984, 763.810], ["M9", 15.984, 768.810],
  ["M9", 21.984, 808.810], ["M9", 21.984, 813.810], ["M9", 21.984, 818.810], ["M9", 15.984, 808.810], ["M9", 15.984, 813.810], ["M9", 15.984, 818.810],
  ["M9", 21.984, 858.810], ["M9", 21.984, 863.810], ["M9", 21.984, 868.810], ["M9", 15.984, 858.810], ["M9", 15.984, 863.810], ["M9", 15.984, 868.810],
  ["M9", 21.984, 908.810], ["M9", 21.984, 913.810], ["M9", 21.984, 918.810], ["M9", 15.984, 908.810], ["M9", 15.984, 913.810], ["M9", 15.984, 918.810],
  ["M9", 21.984, 958.810], ["M9", 21.984, 963.810], ["M9", 21.984, 968.810], ["M9", 15.984, 958.810], ["M9", 15.984, 963.810], ["M9", 15.984, 968.810],
  ["M9", 21.984, 1008.810], ["M9", 21.984, 1013.810], ["M9", 21.984, 1018.810], ["M9", 15.984, 1008.810], ["M9", 15.984, 1013.810], ["M9", 15.984, 1018.810],
  ["M9", 71.984, 8.810], ["M9", 71.984, 13.810], ["M9", 71.984, 18.810], ["M9", 65.984, 8.810], ["M9", 65.984, 13.810], ["M9", 65.984, 18.810],
  ["M9", 71.984, 58.810], ["M9", 71.984, 63.810], ["M9", 71.984, 68.810], ["M9", 65.984, 58.810], ["M9", 65.984, 63.810], ["M9", 65.984, 68.810],
  ["M9", 71.984, 108.810], ["M9", 71.984, 113.810], ["M9", 71.984, 118.810], ["M9", 65.984, 108.810], ["M9", 65.984, 113.810], ["M9", 65.984, 118.810],
  ["M9", 71.984, 158.810], ["M9", 71.984, 163.810], ["M9", 71.984, 168.810], ["M9", 65.984, 158.810], ["M9", 65.984, 163.810], ["M9", 65.984, 168.810],
  ["M9", 71.984, 208.810], ["M9", 71.984, 213.810], ["M9", 71.984, 218.810], ["M9", 65.984, 208.810], ["M9", 65.984, 213.810], ["M9", 65.984, 218.810],
  ["M9", 71.984, 258.810], ["M9", 71.984, 263.810], ["M9", 71.984, 268.810], ["M9", 65.984, 258.810], ["M9", 65.984, 263.810], ["M9", 65.984, 268.810],
  ["M9", 71.984, 308.810], ["M9", 71.984, 313.810], ["M9", 71.984, 318.810], ["M9", 65.984, 308.810], ["M9", 65.984, 313.810], ["M9", 65.984, 318.810],
  ["M9", 71.984, 358.810], ["M9", 71.984, 363.810], ["M9", 71.984, 368.810], ["M9", 65.984, 358.810], ["M9", 65.984, 363.810], ["M9", 65.984, 368.810],
  ["M9", 71.984, 408.810], ["M9", 71.984, 413.810], ["M9", 71.984, 418.810], ["M9", 65.984, 408.810], ["M9", 65.984, 413.810], ["M9", 65.984, 418.810],
  ["M9", 71.984, 458.810], ["M9", 71.984, 463.810], ["M9", 71.984, 468.810], ["M9", 65.984, 458.810], ["M9", 65.984, 463.810], ["M9", 65.984, 468.810],
  ["M9", 71.984, 508.810], ["M9", 71.984, 513.810], ["M9", 71.984, 518.810], ["M9", 65.984, 508.810], ["M9", 65.984, 513.810], ["M9", 65.984, 518.810],
  ["M9", 71.984, 558.810], ["M9", 71.984, 563.810], ["M9", 71.984, 568.810], ["M9", 65.984, 558.810], ["M9", 65.984, 563.810], ["M9", 65.984, 568.810],
  ["M9", 71.984, 608.810], ["M9", 71.984, 613.810], ["M9", 71.984, 618.810], ["M9", 65.984, 608.810], ["M9", 65.984, 613.810], ["M9", 65.984, 618.810],
  ["M9", 71.984, 658.810], ["M9", 71.984, 663.810], ["M9", 71.984, 668.810], ["M9", 65.984, 658.810], ["M9", 65.984, 663.810], ["M9", 65.984, 668.810],
  ["M9", 71.984, 708.810], ["M9", 71.984, 713.810], ["M9", 71.984, 718.810], ["M9", 65.984, 708.810], ["M9", 65.984, 713.810], ["M9", 65.984, 718.810],
  ["M9", 71.984, 758.810], ["M9", 71.984, 763.810], ["M9", 71.984, 768.810], ["M9", 65.984, 758.810], ["M9", 65.984, 763.810], ["M9", 65.984, 768.810],
  ["M9", 71.984, 808.810], ["M9", 71.984, 813.810], ["M9", 71.984, 818.810], ["M9", 65.984, 808.810], ["M9", 65.984, 813.810], ["M9", 65.984, 818.810],
  ["M9", 71.984, 858.810], ["M9", 71.984, 863.810], ["M9", 71.984, 868.810], ["M9", 65.984, 858.810], ["M9", 65.984, 863.810], ["M9", 65.984, 868.810],
  ["M9", 71.984, 908.810], ["M9", 71.984, 913.810], ["M9", 71.984, 918.810], ["M9", 65.984, 908.810], ["M9", 65.984, 913.810], ["M9", 65.984, 918.810],
  ["M9", 71.984, 958.810], ["M9", 71.984, 963.810], ["M9", 71.984, 968.810], ["M9", 65.984, 958.810], ["M9", 65.984, 963.810], ["M9", 65.984, 968.810],
  ["M9", 71.984, 1008.810], ["M9", 71.984, 1013.810], ["M9", 71.984, 1018.810], ["M9", 65.984, 1008.810], ["M9", 65.984, 1013.810], ["M9", 65.984, 1018.810],
  ["M9", 121.984, 8.810], ["M9", 121.984, 13.810], ["M9", 121.984, 18.810], ["M9", 115.984, 8.810], ["M9", 115.984, 13.810], ["M9", 115.984, 18.810],
  ["M9", 121.984, 58.810], ["M9", 121.984, 63.810], ["M9", 121.984, 68.810], ["M9", 115.984, 58.810], ["M9", 115.984, 63.810], ["M9", 115.984, 68.810],
  ["M9", 121.984, 108.810], ["M9", 121.984, 113.810], ["M9", 121.984, 118.810], ["M9", 115.984, 108.810], ["M9", 115.984, 113.810], ["M9", 115.984, 118.810],
  ["M9", 121.984, 158.810], ["M9", 121.984, 163.810], ["M9", 121.984, 168.810], ["M9", 115.984, 158.810], ["M9", 115.984, 163.810], ["M9", 115.984, 168.810],
  ["M9", 121.984, 208.810], ["M9", 121.984, 213.810], ["M9", 121.984, 218.810], ["M9", 115.984, 208.810], ["M9", 115.984, 213.810], ["M9", 115.984, 218.810],
  ["M9", 121.984, 258.810], ["M9", 121.984, 263.810], ["M9", 121.984, 268.810], ["M9", 115.984, 258.810], ["M9", 115.984, 263.810], ["M9", 115.984, 268.810],
  ["M9", 121.984, 308.810], ["M9", 121.984, 313.810], ["M9", 121.984, 318.810], ["M9", 115.984, 308.810], ["M9", 115.984, 313.810], ["M9", 115.984, 318.810],
  ["M9", 121.984, 358.810], ["M9", 121.984, 363.810], ["M9", 121.984, 368.810], ["M9", 115.984, 358.810], ["M9", 115.984, 363.810], ["M9", 115.984, 368.810],
  ["M9", 121.984, 408.810], ["M9", 121.984, 413.810], ["M9", 121.984, 418.810], ["M9", 115.984, 408.810], ["M9", 115.984, 413.810], ["M9", 115.984, 418.810],
  ["M9", 121.984, 458.810], ["M9", 121.984, 463.810], ["M9", 121.984, 468.810], ["M9", 115.984, 458.810], ["M9", 115.984, 463.810], ["M9", 115.984, 468.810],
  ["M9", 121.984, 508.810], ["M9", 121.984, 513.810], ["M9", 121.984, 518.810], ["M9", 115.984, 508.810], ["M9", 115.984, 513.810], ["M9", 115.984, 518.810],
  ["M9", 121.984, 558.810], ["M9", 121.984, 563.810], ["M9", 121.984, 568.810], ["M9", 115.984, 558.810], ["M9", 115.984, 563.810], ["M9", 115.984, 568.810],
  ["M9", 121.984, 608.810], ["M9", 121.984, 613.810], ["M9", 121.984, 618.810], ["M9", 115.984, 608.810], ["M9", 115.984, 613.810], ["M9", 115.984, 618.810],
  ["M9", 121.984, 658.810], ["M9", 121.984, 663.810], ["M9", 121.984, 668.810], ["M9", 115.984, 658.810], ["M9", 115.984, 663.810], ["M9", 115.984, 668.810],
  ["M9", 121.984, 708.810], ["M9", 121.984, 713.810], ["M9", 121.984, 718.810], ["M9", 115.984, 708.810], ["M9", 115.984, 713.810], ["M9", 115.984, 718.810],
  ["M9", 121.984, 758.810], ["M9", 121.984, 763.810], ["M9", 121.984, 768.810], ["M9", 115.984, 758.810], ["M9", 115.984, 763.810], ["M9", 115.984, 768.810],
  ["M9", 121.984, 808.810], ["M9", 121.984, 813.810], ["M9", 121.984, 818.810], ["M9", 115.984, 808.810], ["M9", 115.984, 813.810], ["M9", 115.984, 818.810],
  ["M9", 121.984, 858.810], ["M9", 121.984, 863.810], ["M9", 121.984, 868.810], ["M9", 115.984, 858.810], ["M9", 115.984, 863.810], ["M9", 115.984, 868.810],
  ["M9", 121.984, 908.810], ["M9", 121.984, 913.810], ["M9", 121.984, 918.810], ["M9", 115.984, 908.810], ["M9", 115.984, 913.810], ["M9", 115.984, 918.810],
  ["M9", 121.984, 958.810], ["M9", 121.984, 963.810], ["M9", 121.984, 968.810], ["M9", 115.984, 958.810], ["M9", 115.984, 963.810], ["M9", 115.984, 968.810],
  ["M9", 121.984, 1008.810], ["M9", 121.984, 1013.810], ["M9", 121.984, 1018.810], ["M9", 115.984, 1008.810], ["M9", 115.984, 1013.810], ["M9", 115.984, 1018.810],
  ["M9", 171.984, 8.810], ["M9", 171.984, 13.810], ["M9", 171.984, 18.810], ["M9", 165.984, 8.810], ["M9", 165.984, 13.810], ["M9", 165.984, 18.810],
  ["M9", 171.984, 58.810], ["M9", 171.984, 63.810], ["M9", 171.984, 68.810], ["M9", 165.984, 58.810], ["M9", 165.984, 63.810], ["M9", 165.984, 68.810],
  ["M9", 171.984, 108.810], ["M9", 171.984, 113.810], ["M9", 171.984, 118.810], ["M9", 165.984, 108.810], ["M9", 165.984, 113.810], ["M9", 165.984, 118.810],
  ["M9", 171.984, 158.810], ["M9", 171.984, 163.810], ["M9", 171.984, 168.810], ["M9", 165.984, 158.810], ["M9", 165.984, 163.810], ["M9", 165.984, 168.810],
  ["M9", 171.984, 208.810], ["M9", 171.984, 213.810], ["M9", 171.984, 218.810], ["M9", 165.984, 208.810], ["M9", 165.984, 213.810], ["M9", 165.984, 218.810],
  ["M9", 171.984, 258.810], ["M9", 171.984, 263.810], ["M9", 171.984, 268.810], ["M9", 165.984, 258.810], ["M9", 165.984, 263.810], ["M9", 165.984, 268.810],
  ["M9", 171.984, 308.810], ["M9", 171.984, 313.810], ["M9", 171.984, 318.810], ["M9", 165.984, 308.810], ["M9", 165.984, 313.810], ["M9", 165.984, 318.810],
  ["M9", 171.984, 358.810], ["M9", 171.984, 363.810], ["M9", 171.984, 368.810], ["M9", 165.984, 358.810], ["M9", 165.984, 363.810], ["M9", 165.984, 368.810],
  ["M9", 171.984, 408.810], ["M9", 171.984, 413.810], ["M9", 171.984, 418.810], ["M9", 165.984, 408.810], ["M9", 165.984, 413.810], ["M9", 165.984, 418.810],
  ["M9", 171.984, 458.810], ["M9", 171.984, 463.810], ["M9", 171.984, 468.810], ["M9", 165.984, 458.810], ["M9", 165.984, 463.810], ["M9", 165.984, 468.810],
  ["M9", 171.984, 558.810], ["M9", 171.984, 563.810], ["M9", 171.984, 568.810], ["M9", 165.984, 558.810], ["M9", 165.984, 563.810], ["M9", 165.984, 568.810],
  ["M9", 171.984, 608.810], ["M9", 171.984, 613.810], ["M9", 171.984, 618.810], ["M9", 165.984, 608.810], ["M9", 165.984, 613.810], ["M9", 165.984, 618.810],
  ["M9", 171.984, 658.810], ["M9", 171.984, 663.810], ["M9", 171.984, 668.810], ["M9", 165.984, 658.810], ["M9", 165.984, 663.810], ["M9", 165.984, 668.810],
  ["M9", 171.984, 708.810], ["M9", 171.984, 713.810], ["M9", 171.984, 718.810], ["M9", 165.984, 708.810], ["M9", 165.984, 713.810], ["M9", 165.984, 718.810],
  ["M9", 171.984, 758.810], ["M9", 171.984, 763.810], ["M9", 171.984, 768.810], ["M9", 165.984, 758.810], ["M9", 165.984, 763.810], ["M9", 165.984, 768.810],
  ["M9", 171.984, 808.810], ["M9", 171.984, 813.810], ["M9", 171.984, 818.810], ["M9", 165.984, 808.810], ["M9", 165.984, 813.810], ["M9", 165.984, 818.810],
  ["M9", 171.984, 858.810], ["M9", 171.984, 863.810], ["M9", 171.984, 868.810], ["M9", 165.984, 858.810], ["M9", 165.984, 863.810], ["M9", 165.984, 868.810],
  ["M9", 171.984, 908.810], ["M9", 171.984, 913.810], ["M9", 171.984, 918.810], ["M9", 165.984, 908.810], ["M9", 165.984, 913.810], ["M9", 165.984, 918.810],
  ["M9", 171.984, 958.810], ["M9", 171.984, 963.810], ["M9", 171.984, 968.810], ["M9", 165.984, 958.810], ["M9", 165.984, 963.810], ["M9", 165.984, 968.810],
  ["M9", 171.984, 1008.810], ["M9", 171.984, 1013.810], ["M9", 171.984, 1018.810], ["M9", 165.984, 1008.810], ["M9", 165.984, 1013.810], ["M9", 165.984, 1018.810],
  ["M9", 221.984, 8.810], ["M9", 221.984, 13.810], ["M9", 221.984, 18.810], ["M9", 215.984, 8.810], ["M9", 215.984, 13.810], ["M9", 215.984, 18.810],
  ["M9", 221.984, 58.810], ["M9", 221.984, 63.810], ["M9", 221.984, 68.810], ["M9", 215.984, 58.810], ["M9", 215.984, 63.810], ["M9", 215.984, 68.810],
  ["M9", 221.984, 108.810], ["M9", 221.984, 113.810], ["M9", 221.984, 118.810], ["M9", 215.984, 108.810], ["M9", 215.984, 113.810], ["M9", 215.984, 118.810],
  ["M9", 221.984, 158.810], ["M9", 221.984, 163.810], ["M9", 221.984, 168.810], ["M9", 215.984, 158.810], ["M9", 215.984, 163.810], ["M9", 215.984, 168.810],
  ["M9", 221.984, 208.810], ["M9", 221.984, 213.810], ["M9", 221.984, 218.810], ["M9", 215.984, 208.810], ["M9", 215.984, 213.810], ["M9", 215.984, 218.810],
  ["M9", 221.984, 258.810], ["M9", 221.984, 263.810], ["M9", 221.984, 268.810], ["M9", 215.984, 258.810], ["M9", 215.984, 263.810], ["M9", 215.984, 268.810],
  ["M9", 221.984, 308.810], ["M9", 221.984, 313.810], ["M9", 221.984, 318.810], ["M9", 215.984, 308.810], ["M9", 215.984, 313.810], ["M9", 215.984, 318.810],
  ["M9", 221.984, 358.810], ["M9", 221.984, 363.810], ["M9", 221.984, 368.810], ["M9", 215.984, 358.810], ["M9", 215.984, 363.810], ["M9", 215.984, 368.810],
  ["M9", 221.984, 408.810], ["M9", 221.984, 413.810], ["M9", 221.984, 418.810], ["M9", 215.984, 408.810], ["M9", 215.984, 413.810], ["M9", 215.984, 418.810],
  ["M9", 221.984, 458.810], ["M9", 221.984, 463.810], ["M9", 221.984, 468.810], ["M9", 215.984, 458.810], ["M9", 215.984, 463.810], ["M9", 215.984, 468.810],
  ["M9", 221.984, 508.810], ["M9", 221.984, 513.810], ["M9", 221.984, 518.810], ["M9", 215.984, 508.810], ["M9", 215.984, 513.810], ["M9", 215.984, 518.810],
  ["M9", 221.984, 558.810], ["M9", 221.984, 563.810], ["M9", 221.984, 568.810], ["M9", 215.984, 558.810], ["M9", 215.984, 563.810], ["M9", 215.984, 568.810],
  ["M9", 221.984, 608.810], ["M9", 221.984, 613.810], ["M9", 221.984, 618.810], ["M9", 215.984, 608.810], ["M9", 215.984, 613.810], ["M9", 215.984, 618.810],
  ["M9", 221.984, 658.810], ["M9", 221.984, 663.810], ["M9", 221.984, 668.810], ["M9", 215.984, 658.810], ["M9", 215.984, 663.810], ["M9", 215.984, 668.810],
  ["M9", 221.984, 708.810], ["M9", 221.984, 713.810], ["M9", 221.984, 718.810], ["M9", 215.984, 708.810], ["M9", 215.984, 713.810], ["M9", 215.984, 718.810],
  ["M9", 221.984, 758.810], ["M9", 221.984, 763.810], ["M9", 221.984, 768.810], ["M9", 215.984, 758.810], ["M9", 215.984, 763.810], ["M9", 215.984, 768.810],
  ["M9", 221.984, 808.810], ["M9", 221.984, 813.810], ["M9", 221.984, 818.810], ["M9", 215.984, 808.810], ["M9", 215.984, 813.810], ["M9", 215.984, 818.810],
  ["M9", 221.984, 858.810], ["M9", 221.984, 863.810], ["M9", 221.984, 868.810], ["M9", 215.984, 858.810], ["M9", 215.984, 863.810], ["M9", 215.984, 868.810],
  ["M9", 221.984, 908.810], ["M9", 221.984, 913.810], ["M9", 221.984, 918.810], ["M9", 215.984, 908.810], ["M9", 215.984, 913.810], ["M9", 215.984, 918.810],
  ["M9", 221.984, 958.810], ["M9", 221.984, 963.810], ["M9", 221.984, 968.810], ["M9", 215.984, 958.810], ["M9", 215.984, 963.810], ["M9", 215.984, 968.810],
  ["M9", 221.984, 1008.810], ["M9", 221.984, 1013.810], ["M9", 221.984, 1018.810], ["M9", 215.984, 1008.810], ["M9", 215.984, 1013.810], ["M9", 215.984, 1018.810],
  ["M9", 271.984, 8.810], ["M9", 271.984, 13.810], ["M9", 271.984, 18.810], ["M9", 265.984, 8.810], ["M9", 265.984, 13.810], ["M9", 265.984, 18.810],
  ["M9", 271.984, 58.810], ["M9", 271.984, 63.810], ["M9", 271.984, 68.810], ["M9", 265.984, 58.810], ["M9", 265.984, 63.810], ["M9", 265.984, 68.810],
  ["M9", 271.984, 108.810], ["M9", 271.984, 113.810], ["M9", 271.984, 118.810], ["M9", 265.984, 108.810], ["M9", 265.984, 113.810], ["M9", 265.984, 118.810],
  ["M9", 271.984, 158.810], ["M9", 271.984, 163.810], ["M9", 271.984, 168.810], ["M9", 265.984, 158.810], ["M9", 265.984, 163.810], ["M9", 265.984, 168.810],
  ["M9", 271.984, 208.810], ["M9", 271.984, 213.810], ["M9", 271.984, 218.810], ["M9", 265.984, 208.810], ["M9", 265.984, 213.810], ["M9", 265.984, 218.810],
  ["M9", 271.984, 258.810], ["M9", 271.984, 263.810], ["M9", 271.984, 268.810], ["M9", 265.984, 258.810], ["M9", 265.984, 263.810], ["M9", 265.984, 268.810],
  ["M9", 271.984, 308.810], ["M9", 271.984, 313.810], ["M9", 271.984, 318.810], ["M9", 265.984, 308.810], ["M9", 265.984, 313.810], ["M9", 265.984, 318.810],
  ["M9", 271.984, 358.810], ["M9", 271.984, 363.810], ["M9", 271.984, 368.810], ["M9", 265.984, 358.810], ["M9", 265.984, 363.810], ["M9", 265.984, 368.810],
  ["M9", 271.984, 408.810], ["M9", 271.984, 413.810], ["M9", 271.984, 418.810], ["M9", 265.984, 408.810], ["M9", 265.984, 413.810], ["M9", 265.984, 418.810],
  ["M9", 271.984, 458.810], ["M9", 271.984, 463.810], ["M9", 271.984, 468.810], ["M9", 265.984, 458.810], ["M9", 265.984, 463.810], ["M9", 265.984, 468.810],
  ["M9", 271.984, 508.810], ["M9", 271.984, 513.810], ["M9", 271.984, 518.810], ["M9", 265.984, 508.810], ["M9", 265.984, 513.810], ["M9", 265.984, 518.810],
  ["M9", 271.984, 558.810], ["M9", 271.984, 563.810], ["M9", 271.984, 568.810], ["M9", 265.984, 558.810], ["M9", 265.984, 563.810], ["M9", 265.984, 568.810],
  ["M9", 271.984, 608.810], ["M9", 271.984, 613.810], ["M9", 271.984, 618.810], ["M9", 265.984, 608.810], ["M9", 265.984, 613.810], ["M9", 265.984, 618.810],
  ["M9", 271.984, 658.810], ["M9", 271.984, 663.810], ["M9", 271.984, 668.810], ["M9", 265.984, 658.810], ["M9", 265.984, 663.810], ["M9", 265.984, 668.810],
  ["M9", 271.984, 708.810], ["M9", 271.984, 713.810], ["M9", 271.984, 718.810], ["M9", 265.984, 708.810], ["M9", 265.984, 713.810], ["M9", 265.984, 718.810],
  ["M9", 271.984, 758.810], ["M9", 271.984, 763.810], ["M9", 271.984, 768.810], ["M9", 265.984, 758.810], ["M9", 265.984, 763.810], ["M9", 265.984, 768.810],
  ["M9", 271.984, 808.810], ["M9", 271.984, 813.810], ["M9", 271.984, 818.810], ["M9", 265.984, 808.810], ["M9", 265.984, 813.810], ["M9", 265.984, 818.810],
  ["M9", 271.984, 858.810], ["M9", 271.984, 863.810], ["M9", 271.984, 868.810], ["M9", 265.984, 858.810], ["M9", 265.984, 863.810], ["M9", 265.984, 868.810],
  ["M9", 271.984, 908.810], ["M9", 271.984, 913.810], ["M9", 271.984, 918.810], ["M9", 265.984, 908.810], ["M9", 265.984, 913.810], ["M9", 265.984, 918.810],
  ["M9", 271.984, 958.810], ["M9", 271.984, 963.810], ["M9", 271.984, 968.810], ["M9", 265.984, 958.810], ["M9", 265.984, 963.810], ["M9", 265.984, 968.810],
  ["M9", 271.984, 1008.810], ["M9", 271.984, 1013.810], ["M9", 271.984, 1018.810], ["M9", 265.984, 1008.810], ["M9", 265.984, 1013.810], ["M9", 265.984, 1018.810],
  ["M9", 321.984, 8.810], ["M9", 321.984, 13.810], ["M9", 321.984, 18.810], ["M9", 315.984, 8.810], ["M9", 315.984, 13.810], ["M9", 315.984, 18.810],
  ["M9", 321.984, 58.810], ["M9", 321.984, 63.810], ["M9", 321.984, 68.810], ["M9", 315.984, 58.810], ["M9", 315.984, 63.810], ["M9", 315.984, 68.810],
  ["M9", 321.984, 108.810], ["M9", 321.984, 113.810], ["M9", 321.984, 118.810], ["M9", 315.984, 108.810], ["M9", 315.984, 113.810], ["M9", 315.984, 118.810],
  ["M9", 321.984, 158.810], ["M9", 321.984, 163.810], ["M9", 321.984, 168.810], ["M9", 315.984, 158.810], ["M9", 315.984, 163.810], ["M9", 315.984, 168.810],
  ["M9", 321.984, 208.810], ["M9", 321.984, 213.810], ["M9", 321.984, 218.810], ["M9", 315.984, 208.810], ["M9", 315.984, 213.810], ["M9", 315.984, 218.810],
  ["M9", 321.984, 258.810], ["M9", 321.984, 263.810], ["M9", 321.984, 268.810], ["M9", 315.984, 258.810], ["M9", 315.984, 263.810], ["M9", 315.984, 268.810],
  ["M9", 321.984, 308.810], ["M9", 321.984, 313.810], ["M9", 321.984, 318.810], ["M9", 315.984, 308.810], ["M9", 315.984, 313.810], ["M9", 315.984, 318.810],
  ["M9", 321.984, 358.810], ["M9", 321.984, 363.810], ["M9", 321.984, 368.810], ["M9", 315.984, 358.810], ["M9", 315.984, 363.810], ["M9", 315.984, 368.810],
  ["M9", 321.984, 408.810], ["M9", 321.984, 413.810], ["M9", 321.984, 418.810], ["M9", 315.984, 408.810], ["M9", 315.984, 413.810], ["M9", 315.984, 418.810],
  ["M9", 321.984, 458.810], ["M9", 321.984, 463.810], ["M9", 321.984, 468.810], ["M9", 315.984, 458.810], ["M9", 315.984, 463.810], ["M9", 315.984, 468.810],
  ["M9", 321.984, 508.810], ["M9", 321.984, 513.810], ["M9", 321.984, 518.810], ["M9", 315.984, 508.810], ["M9", 315.984, 513.810], ["M9", 315.984, 518.810],
  ["M9", 321.984, 558.810], ["M9", 321.984, 563.810], ["M9", 321.984, 568.810], ["M9", 315.984, 558.810], ["M9", 315.984, 563.810], ["M9", 315.984, 568.810],
  ["M9", 321.984, 608.810], ["M9", 321.984, 613.810], ["M9", 321.984, 618.810], ["M9", 315.984, 608.810], ["M9", 315.984, 613.810], ["M9", 315.984, 618.810],
  ["M9", 321.984, 658.810], ["M9", 321.984, 663.810], ["M9", 321.984, 668.810], ["M9", 315.984, 658.810], ["M9", 315.984, 663.810], ["M9", 315.984, 668.810],
  ["M9", 321.984, 708.810], ["M9", 321.984, 713.810], ["M9", 321.984, 718.810], ["M9", 315.984, 708.810], ["M9", 315.984, 713.810], ["M9", 315.984, 718.810],
  ["M9", 321.984, 758.810], ["M9", 321.984, 763.810], ["M9", 321.984, 768.810], ["M9", 315.984, 758.810], ["M9", 315.984, 763.810], ["M9", 315.984, 768.810],
  ["M9", 321.984, 808.810], ["M9", 321.984, 813.810], ["M9", 321.984, 818.810], ["M9", 315.984, 808.810], ["M9", 315.984, 813.810], ["M9", 315.984, 818.810],
  ["M9", 321.984, 858.810], ["M9", 321.984, 863.810], ["M9", 321.984, 868.810], ["M9", 315.984, 858.810], ["M9", 315.984, 863.810], ["M9", 315.984, 868.810],
  ["M9", 321.984, 908.810], ["M9", 321.984, 913.810], ["M9", 321.984, 918.810], ["M9", 315.984, 908.810], ["M9", 315.984, 913.810], ["M9", 315.984, 918.810],
  ["M9", 321.984, 958.810], ["M9", 321.984, 963.810], ["M9", 321.984, 968.810], ["M9", 315.984, 958.810], ["M9", 315.984, 963.810], ["M9", 315.984, 968.810],
  ["M9", 321.984, 1008.810], ["M9", 321.984, 1013.810], ["M9", 321.984, 1018.810], ["M9", 315.984, 1008.810], ["M9", 315.984, 1013.810], ["M9", 315.984, 1018.810],
]
sources.VSS = [
  ["M9", 46.984, 8.810], ["M9", 46.984, 13.810], ["M9", 46.984, 18.810], ["M9", 40.984, 8.810], ["M9", 40.984, 13.810], ["M9", 40.984, 18.810],
  ["M9", 46.984, 58.810], ["M9", 46.984, 63.810], ["M9", 46.984, 68.810], ["M9", 40.984, 58.810], ["M9", 40.984, 63.810], ["M9", 40.984, 68.810],
  ["M9", 46.984, 108.810], ["M9", 46.984, 113.810], ["M9", 46.984, 118.810], ["M9", 40.984, 108.810], ["M9", 40.984, 113.810], ["M9", 40.984, 118.810],
  ["M9", 46.984, 158.810], ["M9", 46.984, 163.810], ["M9", 46.984, 168.810], ["M9", 40.984, 158.810], ["M9", 40.984, 163.810], ["M9", 40.984, 168.810],
  ["M9", 46.984, 208.810], ["M9", 46.984, 213.810], ["M9", 46.984, 218.810], ["M9", 40.984, 208.810], ["M9", 40.984, 213.810], ["M9", 40.984, 218.810],
  ["M9", 46.984, 258.810], ["M9", 46.984, 263.810], ["M9", 46.984, 268.810], ["M9", 40.984, 258.810], ["M9", 40.984, 263.810], ["M9", 40.984, 268.810],
  ["M9", 46.984, 308.810], ["M9", 46.984, 313.810], ["M9", 46.984, 318.810], ["M9", 40.984, 308.810], ["M9", 40.984, 313.810], ["M9", 40.984, 318.810],
  ["M9", 46.984, 358.810], ["M9", 46.984, 363.810], ["M9", 46.984, 368.810], ["M9", 40.984, 358.810], ["M9", 40.984, 363.810], ["M9", 40.984, 368.810],
  ["M9", 46.984, 408.810], ["M9", 46.984, 413.810], ["M9", 46.984, 418.810], ["M9", 40.984, 408.810], ["M9", 40.984, 413.810], ["M9", 40.984, 418.810],
  ["M9", 46.984, 458.810], ["M9", 46.984, 463.810], ["M9", 46.984, 468.810], ["M9", 40.984, 458.810], ["M9", 40.984, 463.810], ["M9", 40.984, 468.810],
  ["M9", 46.984, 508.810], ["M9", 46.984, 513.810], ["M9", 46.984, 518.810], ["M9", 40.984, 508.810], ["M9", 40.984, 513.810], ["M9", 40.984, 518.810],
  ["M9", 46.984, 558.810], ["M9", 46.984, 563.810], ["M9", 46.984, 568.810], ["M9", 40.984, 558.810], ["M9", 40.984, 563.810], ["M9", 40.984, 568.810],
  ["M9", 46.984, 608.810], ["M9", 46.984, 613.810], ["M9", 46.984, 618.810], ["M9", 40.984, 608.810], ["M9", 40.984, 613.810], ["M9", 40.984, 618.810],
  ["M9", 46.984, 658.810], ["M9", 46.984, 663.810], ["M9", 46.984, 668.810], ["M9", 40.984, 658.810], ["M9", 40.984, 663.810], ["M9", 40.984, 668.810],
  ["M9", 46.984, 708.810], ["M9", 46.984, 713.810], ["M9", 46.984, 718.810], ["M9", 40.984, 708.810], ["M9", 40.984, 713.810], ["M9", 40.984, 718.810],
  ["M9", 46.984, 758.810], ["M9", 46.984, 763.810], ["M9", 46.984, 768.810], ["M9", 40.984, 758.810], ["M9", 40.984, 763.810], ["M9", 40.984, 768.810],
  ["M9", 46.984, 808.810], ["M9", 46.984, 813.810], ["M9", 46.984, 818.810], ["M9", 40.984, 808.810], ["M9", 40.984, 813.810], ["M9", 40.984, 818.810],
  ["M9", 46.984, 858.810], ["M9", 46.984, 863.810], ["M9", 46.984, 868.810], ["M9", 40.984, 858.810], ["M9", 40.984, 863.810], ["M9", 40.984, 868.810],
  ["M9", 46.984, 908.810], ["M9", 46.984, 913.810], ["M9", 46.984, 918.810], ["M9", 40.984, 908.810], ["M9", 40.984, 913.810], ["M9", 40.984, 918.810],
  ["M9", 46.984, 958.810], ["M9", 46.984, 963.810], ["M9", 46.984, 968.810], ["M9", 40.984, 958.810], ["M9", 40.984, 963.810], ["M9", 40.984, 968.810],
  ["M9", 46.984, 1008.810], ["M9", 46.984, 1013.810], ["M9", 46.984, 1018.810], ["M9", 40.984, 1008.810], ["M9", 40.984, 1013.810], ["M9", 40.984, 1018.810],
  ["M9", 96.984, 8.810], ["M9", 96.984, 13.810], ["M9", 96.984, 18.810], ["M9", 90.984, 8.810], ["M9", 90.984, 13.810], ["M9", 90.984, 18.810],
  ["M9", 96.984, 58.810], ["M9", 96.984, 63.810], ["M9", 96.984, 68.810], ["M9", 90.984, 58.810], ["M9", 90.984, 63.810], ["M9", 90.984, 68.810],
  ["M9", 96.984, 108.810], ["M9", 96.984, 113.810], ["M9", 96.984, 118.810], ["M9", 90.984, 108.810], ["M9", 90.984, 113.810], ["M9", 90.984, 118.810],
  ["M9", 96.984, 158.810], ["M9", 96.984, 163.810], ["M9", 96.984, 168.810], ["M9", 90.984, 158.810], ["M9", 90.984, 163.810], ["M9", 90.984, 168.810],
  ["M9", 96.984, 208.810], ["M9", 96.984, 213.810], ["M9", 96.984, 218.810], ["M9", 90.984, 208.810], ["M9", 90.984, 213.810], ["M9", 90.984, 218.810],
  ["M9", 96.984, 258.810], ["M9", 96.984, 263.810], ["M9", 96.984, 268.810], ["M9", 90.984, 258.810], ["M9", 90.984, 263.810], ["M9", 90.984, 268.810],
  ["M9", 96.984, 308.810], ["M9", 96.984, 313.810], ["M9", 96.984, 318.810], ["M9", 90.984, 308.810], ["M9", 90.984, 313.810], ["M9", 90.984, 318.810],
  ["M9", 96.984, 358.810], ["M9", 96.984, 363.810], ["M9", 96.984, 368.810], ["M9", 90.984, 358.810], ["M9", 90.984, 363.810], ["M9", 90.984, 368.810],
  ["M9", 96.984, 408.810], ["M9", 96.984, 413.810], ["M9", 96.984, 418.810], ["M9", 90.984, 408.810], ["M9", 90.984, 413.810], ["M9", 90.984, 418.810],
  ["M9", 96.984, 458.810], ["M9", 96.984, 463.810], ["M9", 96.984, 468.810], ["M9", 90.984, 458.810], ["M9", 90.984, 463.810], ["M9", 90.984, 468.810],
  ["M9", 96.984, 508.810], ["M9", 96.984, 513.810], ["M9", 96.984, 518.810], ["M9", 90.984, 508.810], ["M9", 90.984, 513.810], ["M9", 90.984, 518.810],
  ["M9", 96.984, 558.810], ["M9", 96.984, 563.810], ["M9", 96.984, 568.810], ["M9", 90.984, 558.810], ["M9", 90.984, 563.810], ["M9", 90.984, 568.810],
  ["M9", 96.984, 608.810], ["M9", 96.984, 613.810], ["M9", 96.984, 618.810], ["M9", 90.984, 608.810], ["M9", 90.984, 613.810], ["M9", 90.984, 618.810],
  ["M9", 96.984, 658.810], ["M9", 96.984, 663.810], ["M9", 96.984, 668.810], ["M9", 90.984, 658.810], ["M9", 90.984, 663.810], ["M9", 90.984, 668.810],
  ["M9", 96.984, 708.810], ["M9", 96.984, 713.810], ["M9", 96.984, 718.810], ["M9", 90.984, 708.810], ["M9", 90.984, 713.810], ["M9", 90.984, 718.810],
  ["M9", 96.984, 758.810], ["M9", 96.984, 763.810], ["M9", 96.984, 768.810], ["M9", 90.984, 758.810], ["M9", 90.984, 763.810], ["M9", 90.984, 768.810],
  ["M9", 96.984, 808.810], ["M9", 96.984, 813.810], ["M9", 96.984, 818.810], ["M9", 90.984, 808.810], ["M9", 90.984, 813.810], ["M9", 90.984, 818.810],
  ["M9", 96.984, 858.810], ["M9", 96.984, 863.810], ["M9", 96.984, 868.810], ["M9", 90.984, 858.810], ["M9", 90.984, 863.810], ["M9", 90.984, 868.810],
  ["M9", 96.984, 908.810], ["M9", 96.984, 913.810], ["M9", 96.984, 918.810], ["M9", 90.984, 908.810], ["M9", 90.984, 913.810], ["M9", 90.984, 918.810],
  ["M9", 96.984, 958.810], ["M9", 96.984, 963.810], ["M9", 96.984, 968.810], ["M9", 90.984, 958.810], ["M9", 90.984, 963.810], ["M9", 90.984, 968.810],
  ["M9", 96.984, 1008.810], ["M9", 96.984, 1013.810], ["M9", 96.984, 1018.810], ["M9", 90.984, 1008.810], ["M9", 90.984, 1013.810], ["M9", 90.984, 1018.810],
  ["M9", 146.984, 8.810], ["M9", 146.984, 13.810], ["M9", 146.984, 18.810], ["M9", 140.984, 8.810], ["M9", 140.984, 13.810], ["M9", 140.984, 18.810],
  ["M9", 146.984, 58.810], ["M9", 146.984, 63.810], ["M9", 146.984, 68.810], ["M9", 140.984, 58.810], ["M9", 140.984, 63.810], ["M9", 140.984, 68.810],
  ["M9", 146.984, 108.810], ["M9", 146.984, 113.810], ["M9", 146.984, 118.810], ["M9", 140.984, 108.810], ["M9", 140.984, 113.810], ["M9", 140.984, 118.810],
  ["M9", 146.984, 158.810], ["M9", 146.984, 163.810], ["M9", 146.984, 168.810], ["M9", 140.984, 158.810], ["M9", 140.984, 163.810], ["M9", 140.984, 168.810],
  ["M9", 146.984, 208.810], ["M9", 146.984, 213.810], ["M9", 146.984, 218.810], ["M9", 140.984, 208.810], ["M9", 140.984, 213.810], ["M9", 140.984, 218.810],
  ["M9", 146.984, 258.810], ["M9", 146.984, 263.810], ["M9", 146.984, 268.810], ["M9", 140.984, 258.810], ["M9", 140.984, 263.810], ["M9", 140.984, 268.810],
  ["M9", 146.984, 308.810], ["M9", 146.984, 313.810], ["M9", 146.984, 318.810], ["M9", 140.984, 308.810], ["M9", 140.984, 313.810], ["M9", 140.984, 318.810],
  ["M9", 146.984, 358.810], ["M9", 146.984, 363.810], ["M9", 146.984, 368.810], ["M9", 140.984, 358.810], ["M9", 140.984, 363.810], ["M9", 140.984, 368.810],
  ["M9", 146.984, 408.810], ["M9", 146.984, 413.810], ["M9", 146.984, 418.810], ["M9", 140.984, 408.810], ["M9", 140.984, 413.810], ["M9", 140.984, 418.810],
  ["M9", 146.984, 458.810], ["M9", 146.984, 463.810], ["M9", 146.984, 468.810], ["M9", 140.984, 458.810], ["M9", 140.984, 463.810], ["M9", 140.984, 468.810],
  ["M9", 146.984, 508.810], ["M9", 146.984, 513.810], ["M9", 146.984, 518.810], ["M9", 140.984, 508.810], ["M9", 140.984, 513.810], ["M9", 140.984, 518.810],
  ["M9", 146.984, 558.810], ["M9", 146.984, 563.810], ["M9", 146.984, 568.810], ["M9", 140.984, 558.810], ["M9", 140.984, 563.810], ["M9", 140.984, 568.810],
  ["M9", 146.984, 608.810], ["M9", 146.984, 613.810], ["M9", 146.984, 618.810], ["M9", 140.984, 608.810], ["M9", 140.984, 613.810], ["M9", 140.984, 618.810],
  ["M9", 146.984, 658.810], ["M9", 146.984, 663.810], ["M9", 146.984, 668.810], ["M9", 140.984, 658.810], ["M9", 140.984, 663.810], ["M9", 140.984, 668.810],
  ["M9", 146.984, 708.810], ["M9", 146.984, 713.810], ["M9", 146.984, 718.810], ["M9", 140.984, 708.810], ["M9", 140.984, 713.810], ["M9", 140.984, 718.810],
  ["M9", 146.984, 758.810], ["M9", 146.984, 763.810], ["M9", 146.984, 768.810], ["M9", 140.984, 758.810], ["M9", 140.984, 763.810], ["M9", 140.984, 768.810],
  ["M9", 146.984, 808.810], ["M9", 146.984, 813.810], ["M9", 146.984, 818.810], ["M9", 140.984, 808.810], ["M9", 140.984, 813.810], ["M9", 140.984, 818.810],
  ["M9", 146.984, 858.810], ["M9", 146.984, 863.810], ["M9", 146.984, 868.810], ["M9", 140.984, 858.810], ["M9", 140.984, 863.810], ["M9", 140.984, 868.810],
  ["M9", 146.984, 908.810], ["M9", 146.984, 913.810], ["M9", 146.984, 918.810], ["M9", 140.984, 908.810], ["M9", 140.984, 913.810], ["M9", 140.984, 918.810],
  ["M9", 146.984, 958.810], ["M9", 146.984, 963.810], ["M9", 146.984, 968.810], ["M9", 140.984, 958.810], ["M9", 140.984, 963.810], ["M9", 140.984, 968.810],
  ["M9", 146.984, 1008.810], ["M9", 146.984, 1013.810], ["M9", 146.984, 1018.810], ["M9", 140.984, 1008.810], ["M9", 140.984, 1013.810], ["M9", 140.984, 1018.810],
  ["M9", 196.984, 8.810], ["M9", 196.984, 13.810], ["M9", 196.984, 18.810], ["M9", 190.984, 8.810], ["M9", 190.984, 13.810], ["M9", 190.984, 18.810],
  ["M9", 196.984, 58.810], ["M9", 196.984, 63.810], ["M9", 196.984, 68.810], ["M9", 190.984, 58.810], ["M9", 190.984, 63.810], ["M9", 190.984, 68.810],
  ["M9", 196.984, 108.810], ["M9", 196.984, 113.810], ["M9", 196.984, 118.810], ["M9", 190.984, 108.810], ["M9", 190.984, 113.810], ["M9", 190.984, 118.810],
  ["M9", 196.984, 158.810], ["M9", 196.984, 163.810], ["M9", 196.984, 168.810], ["M9", 190.984, 158.810], ["M9", 190.984, 163.810], ["M9", 190.984, 168.810],
  ["M9", 196.984, 208.810], ["M9", 196.984, 213.810], ["M9", 196.984, 218.810], ["M9", 190.984, 208.810], ["M9", 190.984, 213.810], ["M9", 190.984, 218.810],
  ["M9", 196.984, 258.810], ["M9", 196.984, 263.810], ["M9", 196.984, 268.810], ["M9", 190.984, 258.810], ["M9", 190.984, 263.810], ["M9", 190.984, 268.810],
  ["M9", 196.984, 308.810], ["M9", 196.984, 313.810], ["M9", 196.984, 318.810], ["M9", 190.984, 308.810], ["M9", 190.984, 313.810], ["M9", 190.984, 318.810],
  ["M9", 196.984, 358.810], ["M9", 196.984, 363.810], ["M9", 196.984, 368.810], ["M9", 190.984, 358.810], ["M9", 190.984, 363.810], ["M9", 190.984, 368.810],
  ["M9", 196.984, 408.810], ["M9", 196.984, 413.810], ["M9", 196.984, 418.810], ["M9", 190.984, 408.810], ["M9", 190.984, 413.810], ["M9", 190.984, 418.810],
  ["M9", 196.984, 458.810], ["M9", 196.984, 463.810], ["M9", 196.984, 468.810], ["M9", 190.984, 458.810], ["M9", 190.984, 463.810], ["M9", 190.984, 468.810],
  ["M9", 196.984, 508.810], ["M9", 196.984, 513.810], ["M9", 196.984, 518.810], ["M9", 190.984, 508.810], ["M9", 190.984, 513.810], ["M9", 190.984, 518.810],
  ["M9", 196.984, 558.810], ["M9", 196.984, 563.810], ["M9", 196.984, 568.810], ["M9", 190.984, 558.810], ["M9", 190.984, 563.810], ["M9", 190.984, 568.810],
  ["M9", 196.984, 608.810], ["M9", 196.984, 613.810], ["M9", 196.984, 618.810], ["M9", 190.984, 608.810], ["M9", 190.984, 613.810], ["M9", 190.984, 618.810],
  ["M9", 196.984, 658.810], ["M9", 196.984, 663.810], ["M9", 196.984, 668.810], ["M9", 190.984, 658.810], ["M9", 190.984, 663.810], ["M9", 190.984, 668.810],
  ["M9", 196.984, 708.810], ["M9", 196.984, 713.810], ["M9", 196.984, 718.810], ["M9", 190.984, 708.810], ["M9", 190.984, 713.810], ["M9", 190.984, 718.810],
  ["M9", 196.984, 758.810], ["M9", 196.984, 763.810], ["M9", 196.984, 768.810], ["M9", 190.984, 758.810], ["M9", 190.984, 763.810], ["M9", 190.984, 768.810],
  ["M9", 196.984, 808.810], ["M9", 196.984, 813.810], ["M9", 196.984, 818.810], ["M9", 190.984, 808.810], ["M9", 190.984, 813.810], ["M9", 190.984, 818.810],
  ["M9", 196.984, 858.810], ["M9", 196.984, 863.810], ["M9", 196.984, 868.810], ["M9", 190.984, 858.810], ["M9", 190.984, 863.810], ["M9", 190.984, 868.810],
  ["M9", 196.984, 908.810], ["M9", 196.984, 913.810], ["M9", 196.984, 918.810], ["M9", 190.984, 908.810], ["M9", 190.984, 913.810], ["M9", 190.984, 918.810],
  ["M9", 196.984, 958.810], ["M9", 196.984, 963.810], ["M9", 196.984, 968.810], ["M9", 190.984, 958.810], ["M9", 190.984, 963.810], ["M9", 190.984, 968.810],
  ["M9", 196.984, 1008.810], ["M9", 196.984, 1013.810], ["M9", 196.984, 1018.810], ["M9", 190.984, 1008.810], ["M9", 190.984, 1013.810], ["M9", 190.984, 1018.810],
  ["M9", 246.984, 8.810], ["M9", 246.984, 13.810], ["M9", 246.984, 18.810], ["M9", 240.984, 8.810], ["M9", 240.984, 13.810], ["M9", 240.984, 18.810],
  ["M9", 246.984, 58.810], ["M9", 246.984, 63.810], ["M9", 246.984, 68.810], ["M9", 240.984, 58.810], ["M9", 240.984, 63.810], ["M9", 240.984, 68.810],
  ["M9", 246.984, 108.810], ["M9", 246.984, 113.810], ["M9", 246.984, 118.810], ["M9", 240.984, 108.810], ["M9", 240.984, 113.810], ["M9", 240.984, 118.810],
  ["M9", 246.984, 158.810], ["M9", 246.984, 163.810], ["M9", 246.984, 168.810], ["M9", 240.984, 158.810], ["M9", 240.984, 163.810], ["M9", 240.984, 168.810],
  ["M9", 246.984, 208.810], ["M9", 246.984, 213.810], ["M9", 246.984, 218.810], ["M9", 240.984, 208.810], ["M9", 240.984, 213.810], ["M9", 240.984, 218.810],
  ["M9", 246.984, 258.810], ["M9", 246.984, 263.810], ["M9", 246.984, 268.810], ["M9", 240.984, 258.810], ["M9", 240.984, 263.810], ["M9", 240.984, 268.810],
  ["M9", 246.984, 308.810], ["M9", 246.984, 313.810], ["M9", 246.984, 318.810], ["M9", 240.984, 308.810], ["M9", 240.984, 313.810], ["M9", 240.984, 318.810],
  ["M9", 246.984, 358.810], ["M9", 246.984, 363.810], ["M9", 246.984, 368.810], ["M9", 240.984, 358.810], ["M9", 240.984, 363.810], ["M9", 240.984, 368.810],
  ["M9", 246.984, 408.810], ["M9", 246.984, 413.810], ["M9", 246.984, 418.810], ["M9", 240.984, 408.810], ["M9", 240.984, 413.810], ["M9", 240.984, 418.810],
  ["M9", 246.984, 458.810], ["M9", 246.984, 463.810], ["M9", 246.984, 468.810], ["M9", 240.984, 458.810], ["M9", 240.984, 463.810], ["M9", 240.984, 468.810],
  ["M9", 246.984, 508.810], ["M9", 246.984, 513.810], ["M9", 246.984, 518.810], ["M9", 240.984, 508.810], ["M9", 240.984, 513.810], ["M9", 240.984, 518.810],
  ["M9", 246.984, 558.810], ["M9", 246.984, 563.810], ["M9", 246.984, 568.810], ["M9", 240.984, 558.810], ["M9", 240.984, 563.810], ["M9", 240.984, 568.810],
  ["M9", 246.984, 608.810], ["M9", 246.984, 613.810], ["M9", 246.984, 618.810], ["M9", 240.984, 608.810], ["M9", 240.984, 613.810], ["M9", 240.984, 618.810],
  ["M9", 246.984, 658.810], ["M9", 246.984, 663.810], ["M9", 246.984, 668.810], ["M9", 240.984, 658.810], ["M9", 240.984, 663.810], ["M9", 240.984, 668.810],
  ["M9", 246.984, 708.810], ["M9", 246.984, 713.810], ["M9", 246.984, 718.810], ["M9", 240.984, 708.810], ["M9", 240.984, 713.810], ["M9", 240.984, 718.810],
  ["M9", 246.984, 758.810], ["M9", 246.984, 763.810], ["M9", 246.984, 768.810], ["M9", 240.984, 758.810], ["M9", 240.984, 763.810], ["M9", 240.984, 768.810],
  ["M9", 246.984, 808.810], ["M9", 246.984, 813.810], ["M9", 246.984, 818.810], ["M9", 240.984, 808.810], ["M9", 240.984, 813.810], ["M9", 240.984, 818.810],
  ["M9", 246.984, 858.810], ["M9", 246.984, 863.810], ["M9", 246.984, 868.810], ["M9", 240.984, 858.810], ["M9", 240.984, 863.810], ["M9", 240.984, 868.810],
  ["M9", 246.984, 908.810], ["M9", 246.984, 913.810], ["M9", 246.984, 918.810], ["M9", 240.984, 908.810], ["M9", 240.984, 913.810], ["M9", 240.984, 918.810],
  ["M9", 246.984, 958.810], ["M9", 246.984, 963.810], ["M9", 246.984, 968.810], ["M9", 240.984, 958.810], ["M9", 240.984, 963.810], ["M9", 240.984, 968.810],
  ["M9", 246.984, 1008.810], ["M9", 246.984, 1013.810], ["M9", 246.984, 1018.810], ["M9", 240.984, 1008.810], ["M9", 240.984, 1013.810], ["M9", 240.984, 1018.810],
  ["M9", 296.984, 8.810], ["M9", 296.984, 13.810], ["M9", 296.984, 18.810], ["M9", 290.984, 8.810], ["M9", 290.984, 13.810], ["M9", 290.984, 18.810],
  ["M9", 296.984, 58.810], ["M9", 296.984, 63.810], ["M9", 296.984, 68.810], ["M9", 290.984, 58.810], ["M9", 290.984, 63.810], ["M9", 290.984, 68.810],
  ["M9", 296.984, 108.810], ["M9", 296.984, 113.810], ["M9", 296.984, 118.810], ["M9", 290.984, 108.810], ["M9", 290.984, 113.810], ["M9", 290.984, 118.810],
  ["M9", 296.984, 158.810], ["M9", 296.984, 163.810], ["M9", 296.984, 168.810], ["M9", 290.984, 158.810], ["M9", 290.984, 163.810], ["M9", 290.984, 168.810],
  ["M9", 296.984, 208.810], ["M9", 296.984, 213.810], ["M9", 296.984, 218.810], ["M9", 290.984, 208.810], ["M9", 290.984, 213.810], ["M9", 290.984, 218.810],
  ["M9", 296.984, 258.810], ["M9", 296.984, 263.810], ["M9", 296.984, 268.810], ["M9", 290.984, 258.810], ["M9", 290.984, 263.810], ["M9", 290.984, 268.810],
  ["M9", 296.984, 308.810], ["M9", 296.984, 313.810], ["M9", 296.984, 318.810], ["M9", 290.984, 308.810], ["M9", 290.984, 313.810], ["M9", 290.984, 318.810],
  ["M9", 296.984, 358.810], ["M9", 296.984, 363.810], ["M9", 296.984, 368.810], ["M9", 290.984, 358.810], ["M9", 290.984, 363.810], ["M9", 290.984, 368.810],
  ["M9", 296.984, 408.810], ["M9", 296.984, 413.810], ["M9", 296.984, 418.810], ["M9", 290.984, 408.810], ["M9", 290.984, 413.810], ["M9", 290.984, 418.810],
  ["M9", 296.984, 458.810], ["M9", 296.984, 463.810], ["M9", 296.984, 468.810], ["M9", 290.984, 458.810], ["M9", 290.984, 463.810], ["M9", 290.984, 468.810],
  ["M9", 296.984, 508.810], ["M9", 296.984, 513.810], ["M9", 296.984, 518.810], ["M9", 290.984, 508.810], ["M9", 290.984, 513.810], ["M9", 290.984, 518.810],
  ["M9", 296.984, 558.810], ["M9", 296.984, 563.810], ["M9", 296.984, 568.810], ["M9", 290.984, 558.810], ["M9", 290.984, 563.810], ["M9", 290.984, 568.810],
  ["M9", 296.984, 608.810], ["M9", 296.984, 613.810], ["M9", 296.984, 618.810], ["M9", 290.984, 608.810], ["M9", 290.984, 613.810], ["M9", 290.984, 618.810],
  ["M9", 296.984, 658.810], ["M9", 296.984, 663.810], ["M9", 296.984, 668.810], ["M9", 290.984, 658.810], ["M9", 290.984, 663.810], ["M9", 290.984, 668.810],
  ["M9", 296.984, 708.810], ["M9", 296.984, 713.810], ["M9", 296.984, 718.810], ["M9", 290.984, 708.810], ["M9", 290.984, 713.810], ["M9", 290.984, 718.810],
  ["M9", 296.984, 758.810], ["M9", 296.984, 763.810], ["M9", 296.984, 768.810], ["M9", 290.984, 758.810], ["M9", 290.984, 763.810], ["M9", 290.984, 768.810],
  ["M9", 296.984, 808.810], ["M9", 296.984, 813.810], ["M9", 296.984, 818.810], ["M9", 290.984, 808.810], ["M9", 290.984, 813.810], ["M9", 290.984, 818.810],
  ["M9", 296.984, 858.810], ["M9", 296.984, 863.810], ["M9", 296.984, 868.810], ["M9", 290.984, 858.810], ["M9", 290.984, 863.810], ["M9", 290.984, 868.810],
  ["M9", 296.984, 908.810], ["M9", 296.984, 913.810], ["M9", 296.984, 918.810], ["M9", 290.984, 908.810], ["M9", 290.984, 913.810], ["M9", 290.984, 918.810],
  ["M9", 296.984, 958.810], ["M9", 296.984, 963.810], ["M9", 296.984, 968.810], ["M9", 290.984, 958.810], ["M9", 290.984, 963.810], ["M9", 290.984, 968.810],
  ["M9", 296.984, 1008.810], ["M9", 296.984, 1013.810], ["M9", 296.984, 1018.810], ["M9", 290.984, 1008.810], ["M9", 290.984, 1013.810], ["M9", 290.984, 1018.810],
]
sources.VDDA = [
  ["M9", 163.576, 529.066], ["M9", 163.576, 532.816], ["M9", 163.576, 536.566], ["M9", 159.376, 529.066], ["M9", 159.376, 532.816], ["M9", 159.376, 536.566],
]
sources.VSSA = [
  ["M9", 178.576, 529.066], ["M9", 178.576, 532.816], ["M9", 178.576, 536.566], ["M9", 174.376, 529.066], ["M9", 174.376, 532.816], ["M9", 174.376, 536.566],
]
