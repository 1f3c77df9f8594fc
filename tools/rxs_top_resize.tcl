# ============================================================================
# rxs_top_alarm.tcl : droop alarm wires held to M7
# ============================================================================

# The alarm runs about 480 um from the sensor pin to droop_alarm within
# 250 ps, which the spine meets only on M7. set_net_routing is laypnr's own
# command. It is stored with the nets, estimates and routers follow it, and
# buffers that repair adds later take it over.
set alarm_nets {}
foreach pin [get_fanout -from [get_pins u_sensor/alarm] -flat] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" } {
    lappend alarm_nets [get_full_name $net]
  }
}
set alarm_nets [lsort -unique $alarm_nets]
set_net_routing -layers M7 [get_nets $alarm_nets]
puts "droop alarm: [llength $alarm_nets] nets held to M7"
