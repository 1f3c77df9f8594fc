# ============================================================================
# spine_section.tcl : routes across the spine at the sensor's height
# ============================================================================

# Nets whose route guides cross the line through the sensor's middle, within
# the spine, by layer, against the tracks of that layer there. Tracks under
# the keep-out count as taken below M7. Needs floorplan.tcl.
proc spine_section { report_file } {
  upvar 1 block block dbu dbu sensor_lly sensor_lly sensor_ury sensor_ury \
    spine_llx spine_llx spine_urx spine_urx keepout keepout
  set cut_y    [expr { round(($sensor_lly + $sensor_ury) / 2.0 * $dbu) }]
  set cut_low  [expr { round($spine_llx * $dbu) }]
  set cut_high [expr { round($spine_urx * $dbu) }]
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

  set report [open $report_file w]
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
  puts [exec cat $report_file]
}
