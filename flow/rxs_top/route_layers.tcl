# ============================================================================
# route_layers.tcl : global route capacity of the upper layers
# ============================================================================

# The platform keeps a quarter of every layer's tracks for pin access. No
# cell has a pin above M3, and the straps on M5 to M7 are blocked already,
# so those layers keep less. The first global route overflowed 30 gcell
# edges by one to seven tracks where the pause bus comes down the spine and
# turns under the left column, while every edge there still had free tracks.
set_global_routing_layer_adjustment M5-M7 0.15

# ---------------------------------------------------------------- spaced inputs
# Inputs named by RXS_SPACED_INPUTS run to their registers at twice the
# spacing, from the port through every buffer. Sign-off times a bus with
# its switching neighbours, and a wide bus whose registers stand far from
# its ports can then fail setup and hold together.
if { [info exists ::env(RXS_SPACED_INPUTS)] && $::env(RXS_SPACED_INPUTS) ne "" } {
  set spaced_ports [get_ports $::env(RXS_SPACED_INPUTS)]
  if { [llength $spaced_ports] == 0 } {
    utl::error FLW 997 "RXS_SPACED_INPUTS matches no port"
  }
  create_ndr -name input_spaced -spacing {M2:M7 *2}
  set spaced_nets {}
  foreach pin [get_fanout -from $spaced_ports -flat] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend spaced_nets [get_full_name $net]
    }
  }
  set spaced_nets [lsort -unique $spaced_nets]
  foreach name $spaced_nets {
    assign_ndr -ndr input_spaced -net $name
  }
  utl::info FLW 998 "[llength $spaced_nets] nets of [llength $spaced_ports] inputs at twice the spacing"
}
