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
set bands {}
set congestion $::env(REPORTS_DIR)/congestion.rpt
if { [file exists $congestion] } {
  set channel [open $congestion]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      dict incr bands [expr { int($y0 / 50.0) * 50 }]
    }
  }
  close $channel
}
set report [open $::env(REPORTS_DIR)/5_1_grt_bands.rpt w]
puts $report [format "%-12s %10s" "band (um)" overflowed]
foreach band [lsort -integer [dict keys $bands]] {
  puts $report [format "%5d to %-5d %10d" $band [expr { $band + 50 }] [dict get $bands $band]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_bands.rpt]
utl::info FLW 950 [format "sensor from %.1f to %.1f um" $sensor_lly $sensor_ury]
