# ============================================================================
# scan_stitch.tcl : slice scan chain stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# ---------------------------------------------------------------- first placement
# The pins are fixed from the floorplan, so the flow skips this placement.
# A quick one without timing gives the flop positions that order the chain.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ---------------------------------------------------------------- one chain
set flops [scan::flops {}]
set order [scan::order_by_location $flops scan_in 10.0]
scan::stitch scan_in scan_out $order
