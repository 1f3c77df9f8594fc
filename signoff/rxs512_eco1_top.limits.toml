# rxs512_eco1_top: limits from the Khatanga-RXS specification, the top of eight slices of 64 queues (512 queues in all) after its first ECO, the same as rxs512_top

kind = "block"
kit  = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

# Clocks, function mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "sns_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, function mode
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "pause_*"
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "refill_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name      = "fabric_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# The top routes to M7, and M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The 3% static IR-drop limit per rail, VDDA included, shared out as 2.0% in the top and 1.0% in the slice
[limits]
ir_drop_pct = 2.0

# The supply sensor draws 1.5 mW from VDDA
[power]
macro_mw.supply_sensor = 1.5

# Throughput: one packet of up to two buffers per clock, 850 Mpps.
# From the line 'FIGURE mpps N' of the sustained workload: records delivered per microsecond at the bench's clk period.
[[goal]]
figure = "bench_mpps"
min    = 850.0

# Latency: at most 11 cycles from descriptor in to record out, any slice.
# From the lines 'FIGURE latency N': the longest such latency in cycles that a run saw.
[[goal]]
figure = "bench_max_latency"
max    = 11


# Outline after the first synthesis at 64 queues: two columns of four slices, the spine and the edge strips, about 341 x 1,041 um die
[[goal]]
figure = "die_area_um2"
max    = 356000
