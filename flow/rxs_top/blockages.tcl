# ============================================================================
# blockages.tcl : sensor keep-out of rxs_top
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# ---------------------------------------------------------------- cell keep-out
create_blockage -region $keepout

# ---------------------------------------------------------------- wire keep-out
# No signal may cross the sensor below M7. Its abstract blocks M1 to M6 by
# itself, and any of those layers that it leaves open is closed here.
set tech [[ord::get_db] getTech]
set covered {}
foreach obstruction [$sensor_master getObstructions] {
  lappend covered [[$obstruction getTechLayer] getName]
}

# Over the pin shapes of a layer the blockage starts above them, so that the
# south-edge pins stay reachable.
set sensor_box [$sensor_inst getBBox]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  if { [lsearch -exact $covered $layer_name] >= 0 } {
    continue
  }
  set pin_top 0
  foreach mterm [$sensor_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] eq $layer_name } {
          set pin_top [expr { max($pin_top, [$shape yMax]) }]
        }
      }
    }
  }
  utl::warn FLW 913 "Sensor abstract leaves $layer_name open, blocking it in the top."
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$sensor_box xMin] [expr { [$sensor_box yMin] + $pin_top }] \
    [$sensor_box xMax] [$sensor_box yMax]
}
