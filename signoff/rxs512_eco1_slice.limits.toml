# rxs512_eco1_slice: limits from the Khatanga-RXS specification, the slice of 64 queues (512 queues in all) after its first ECO, the same as rxs512_slice

kind = "block"
kit  = "asap7"

# Twice the planned 27,000 cells of one slice of 64 queues
cells = 54000

# Core clock, function mode: 850 MHz at SS, 0.63 V, 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Slices route to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# The 3% static IR-drop limit per rail, shared out as 1.0% in the slice and 2.0% in the top
[limits]
ir_drop_pct = 1.0

# The specification's 4 mW for each 64x256 SRAM, added to the power that its Liberty gives
[power]
macro_mw.fakeram7_64x256 = 4.0


# Outline after the first synthesis at 64 queues: a 2:1 rectangle at 53% utilization, about 119.7 x 238.1 um die
[[goal]]
figure = "die_area_um2"
max    = 28600
