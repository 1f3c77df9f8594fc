# ============================================================================
# floorplan.tcl : slice outline sized from the netlist
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- netlist area
# Flops are counted at the size of their scan twins, which replace them next
set cell_area 0.0
set macro_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq "fakeram7_64x256" } {
      incr sram_count
    }
    continue
  }
  set twin [scan::twin_of [$master getName]]
  if { $twin != "" } {
    set area [expr { double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) }]
  }
  set cell_area [expr { $cell_area + $area }]
}
if { $sram_count != 6 } {
  utl::error FLW 910 "the slice holds $sram_count SRAMs, the floorplan expects 6"
}

# ---------------------------------------------------------------- outline
# The outline was sized at RTL freeze from the cell area of that netlist:
# core = (cells with scan + growth for tree and repair + SRAMs) /
# utilization, as a 2:1 rectangle standing upright, with the width on a
# 0.432 um step (site, M3 and M5 pitches) and the height on two rows. It is
# held since then, because the top's floorplan, pins and routing rest on
# it. Each netlist is checked against it.
set growth $::env(SLICE_GROWTH)
set utilization $::env(SLICE_UTILIZATION)
set width_step 0.432
set height_step 0.54
lassign $::env(SLICE_CORE_SIZE) core_width core_height
if { abs($core_width / $width_step - round($core_width / $width_step)) > 1e-6
     || abs($core_height / $height_step - round($core_height / $height_step)) > 1e-6 } {
  utl::error FLW 913 "slice core $core_width x $core_height is off the 0.432 x 0.54 um grid"
}
set planned [expr { ($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height) }]
if { $planned > $utilization + 0.02 } {
  utl::error FLW 914 [format "the netlist fills %.1f%% of the frozen core, more than %.0f%% planned" \
    [expr { 100.0 * $planned }] [expr { 100.0 * $utilization }]]
}

# The die keeps two width steps and four rows around the core for endcaps
# and pins.
set margin_x [expr { 2 * $width_step }]
set margin_y [expr { 2 * $height_step }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# ---------------------------------------------------------------- band check
set sram_width 33.25
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band [expr { $core_width - 2 * $sram_width - 2 * $halo_x }]
if { $band < 20.0 } {
  utl::error FLW 911 [format "logic band between the SRAM columns is %.1f um" $band]
}

utl::info FLW 912 [format "slice: cells %.0f um2 with scan, SRAMs %.0f um2, core %.3f x %.3f um (%.1f%% planned), band %.1f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height) }] $band]
