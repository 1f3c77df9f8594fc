# ============================================================================
# pins.tcl : port placement of rxs_top
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# Spreads the ports evenly over x_low to x_high of the edge at height y, in
# the order given, each on the nearest free track of the layer.
proc place_group { names layer y x_low x_high } {
  set count [llength $names]
  set step  [expr { ($x_high - $x_low) / double($count) }]
  set pitch [to_um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  if { $step < 2 * $pitch } {
    utl::error FLW 914 "$count pins do not fit in [format %.1f [expr { $x_high - $x_low }]] um of $layer."
  }
  set index 0
  foreach name $names {
    set x [expr { $x_low + ($index + 0.5) * $step }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc bus { args } {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set left_low   [expr { $core_llx + 1.0 }]
set right_high [expr { $die_w - $core_llx - 1.0 }]

# ---------------------------------------------------------------- bottom edge
# Pause bits under the left column
place_group [bus pause_queue*] M5 0.0 $left_low [expr { $spine_llx - 1.0 }]

# Fabric input under the spine, below the first fabric stage
place_group [bus fabric_in*] M5 0.0 [expr { $spine_llx + 2.0 }] [expr { $spine_urx - 2.0 }]

# Clocks, resets and test controls on M7 in the spine, clear of the
# sensor's shadow so the alarm keeps its own straight track
place_group [bus clk axi_clk fab_clk sns_clk rst_n axi_rst_n fab_rst_n sns_rst_n scan_en test_mode] \
  M7 0.0 [expr { $spine_llx + 8.0 }] [expr { $spine_llx + 20.0 }]

# Droop alarm straight under the sensor's alarm pin
set alarm_x [sensor_pin_x $sensor_master $sensor_llx alarm]
place_pin -pin_name droop_alarm -layer M7 -location [list $alarm_x 0.0] -force_to_die_boundary

# Under the right column, from the spine outwards: descriptors, records
# under the record queue, scan, then the AXI slave
place_group [bus desc_valid desc_ready desc_qid* desc_len* desc_tag*] \
  M5 0.0 [expr { $spine_urx + 1.0 }] [expr { $spine_urx + 10.0 }]
place_group [bus rec_valid rec_ready rec_data*] \
  M5 0.0 [expr { $spine_urx + 10.0 }] [expr { $spine_urx + 76.0 }]
place_group [bus scan_in* scan_out*] \
  M5 0.0 [expr { $spine_urx + 76.0 }] [expr { $spine_urx + 82.0 }]
place_group [bus s_axi_*] M5 0.0 [expr { $spine_urx + 82.0 }] $right_high

# ---------------------------------------------------------------- top edge
place_group [bus fabric_out*] M5 $die_h [expr { $spine_llx + 2.0 }] [expr { $spine_urx - 2.0 }]

place_group [bus refill_req_* refill_rsp_valid refill_rsp_ready refill_rsp_qid* \
                 refill_rsp_pool* refill_rsp_tag*] \
  M5 $die_h [expr { $spine_llx - 24.0 }] [expr { $spine_llx - 1.0 }]

place_group [bus refill_rsp_addr*] M5 $die_h [expr { $spine_urx + 1.0 }] [expr { $spine_urx + 80.0 }]

# ---------------------------------------------------------------- completeness
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 915 "Ports without a place: [lrange $missing 0 9]"
}
