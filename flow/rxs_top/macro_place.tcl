# ============================================================================
# macro_place.tcl : slices and supply sensor of rxs_top
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# ---------------------------------------------------------------- slices
dict for {name place} $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ---------------------------------------------------------------- sensor
place_macro -macro_name u_sensor -location [list $sensor_llx $sensor_lly] -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
