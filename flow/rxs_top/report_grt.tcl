# ============================================================================
# report_grt.tcl : congestion and spine cross-section at global route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] spine_section.tcl]

spine_section $::env(REPORTS_DIR)/5_1_grt_spine_section.rpt

# ---------------------------------------------------------------- congestion by band
# Overflowed gcells of the route's congestion report, in 50 um bands of
# height, so that the band through the sensor can be read against the rest
set overflowed {}
set congestion $::env(REPORTS_DIR)/congestion.rpt
if { [file exists $congestion] } {
  set channel [open $congestion]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend overflowed [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
}

set bands {}
foreach box $overflowed {
  dict incr bands [expr { int([lindex $box 1] / 50.0) * 50 }]
}
set report [open $::env(REPORTS_DIR)/5_1_grt_bands.rpt w]
puts $report [format "%-12s %10s" "band (um)" overflowed]
foreach band [lsort -integer [dict keys $bands]] {
  puts $report [format "%5d to %-5d %10d" $band [expr { $band + 50 }] [dict get $bands $band]]
}

# ---------------------------------------------------------------- cuts
# The pause bits turn west into the bottom-left strip, and every spine bus
# passes the sensor. Overflowed gcells that touch each box are counted.
set cuts [dict create \
  pause_turn [list 0.0 0.0 $spine_llx [lindex $bottom_left_box 3]] \
  sensor_cut [list 0.0 [lindex $keepout 1] $die_w [lindex $keepout 3]]]
puts $report ""
puts $report [format "%-12s %-34s %10s" cut "box (um)" overflowed]
dict for {cut area} $cuts {
  lassign $area ax0 ay0 ax1 ay1
  set count 0
  foreach box $overflowed {
    lassign $box x0 y0 x1 y1
    if { $x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0 } {
      incr count
    }
  }
  puts $report [format "%-12s %-34s %10d" $cut [format "%.1f %.1f %.1f %.1f" {*}$area] $count]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_bands.rpt]
utl::info FLW 950 [format "sensor from %.1f to %.1f um" $sensor_lly $sensor_ury]
