# ============================================================================
# rxs_top_resize.tcl : laypnr's repair settings and M7 nets of the top
# ============================================================================

# ---------------------------------------------------------------- repair settings
# These settings are stored in the database, so every later step keeps them.
# The cures of nets over and into the slices against switching neighbours
# answer no limit of the specification, and at the first global route they
# added 25,852 buffers.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own. Later repairs joined four AXI data
# inputs straight to logic, which sign-off's check of port buffers fails.
set_opt_config -keep_port_buffers 1

# The core has ten times its cells' area free, so area costs little here.
# At the default price repair drove 300 to 900 um of spine wire with INVx1
# and INVx2, at slews of 100 to 270 ps.
set_opt_config -area_per_period 20

# Sign-off times the spine's long wires with their switching neighbours,
# 50 to 70 ps slower than the flow read them (top-route-4). Setup repair on
# the global route keeps the next tracks free beside long late nets.
set_opt_config -wide_late_nets 1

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
