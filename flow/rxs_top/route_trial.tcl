# ============================================================================
# route_trial.tcl : trial global route and spine cross-section
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] floorplan.tcl]

# The route only reads the congestion and is not saved
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_route_trial.rpt

# ---------------------------------------------------------------- cross-section
# Nets whose route guides cross the line through the sensor's middle, within
# the spine, by layer, against the tracks of that layer there. Tracks under
# the keep-out and the supply straps count as taken.
set cut_y     [expr { round(($sensor_lly + $sensor_ury) / 2.0 * $dbu) }]
set cut_low   [expr { round($spine_llx * $dbu) }]
set cut_high  [expr { round($spine_urx * $dbu) }]
set crossings {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [$box yMin] <= $cut_y && [$box yMax] > $cut_y
         && [$box xMax] > $cut_low && [$box xMin] < $cut_high } {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr crossings $layer
  }
}

set report [open $::env(REPORTS_DIR)/3_place_spine_section.rpt w]
puts $report [format "%-6s %8s %8s %8s" layer nets tracks use]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  if { [$tech_layer getDirection] ne "VERTICAL" } {
    continue
  }
  set pitch  [$tech_layer getPitch]
  set tracks [expr { ($cut_high - $cut_low) / $pitch }]
  if { $layer ne "M7" } {
    set keepout_width [expr { round(([lindex $keepout 2] - [lindex $keepout 0]) * $dbu) }]
    set tracks [expr { $tracks - $keepout_width / $pitch }]
  }
  set nets [expr { [dict exists $crossings $layer] ? [dict get $crossings $layer] : 0 }]
  puts $report [format "%-6s %8d %8d %7.0f%%" $layer $nets $tracks [expr { 100.0 * $nets / $tracks }]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_spine_section.rpt]
