# ============================================================================
# rxs_top_resize.tcl : laypnr's M7 nets of the top
# ============================================================================

# set_net_routing is stored with the nets, estimates and routers follow it,
# and buffers that repair adds later take it over.
proc nets_of_fanout { from } {
  set names {}
  foreach pin [get_fanout -from $from -flat] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend names [get_full_name $net]
    }
  }
  return [lsort -unique $names]
}

# ---------------------------------------------------------------- droop alarm
# The alarm runs about 480 um from the sensor pin to droop_alarm within
# 250 ps, which the spine meets only on M7.
set alarm_nets [nets_of_fanout [get_pins u_sensor/alarm]]
set_net_routing -layers M7 [get_nets $alarm_nets]
puts "droop alarm: [llength $alarm_nets] nets held to M7"

# ---------------------------------------------------------------- fabric bus
# The three hops of the fabric bus (port to first stage, first to second,
# second to port) cross a third of the die each. The spine was sized for
# them on M7, beside the M3 and M5 wires of the slices.
set first_stage {}
foreach pin [get_fanout -from [get_ports fabric_in*] -endpoints_only -flat] {
  lappend first_stage [get_full_name [get_property $pin instance]]
}
set second_stage {}
foreach pin [get_fanin -to [get_ports fabric_out*] -startpoints_only -flat] {
  lappend second_stage [get_full_name [get_property $pin instance]]
}
set stage_outputs [get_pins -quiet -of_objects [get_cells [lsort -unique [concat $first_stage $second_stage]]] \
  -filter "direction == output"]

set fabric_nets [nets_of_fanout [concat [get_ports fabric_in*] $stage_outputs]]
set_net_routing -layers M7 [get_nets $fabric_nets]
puts "fabric bus: [llength $fabric_nets] nets held to M7"
