# ============================================================================
# place_repair.tcl : setup repair of the placed top
# ============================================================================

# ---------------------------------------------------------------- port buffers
# Every signal port keeps the buffer that the placement step gave it. The
# repair after routing rebuilt the epoch compare and wired five
# refill_rsp_tag inputs straight to its gates (top-route-5), which
# sign-off's check of port buffers fails. The clock ports feed the trees.
foreach port [get_ports *] {
  if { [get_full_name $port] in {clk axi_clk fab_clk sns_clk} } {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if { $net ne "" } {
    set_dont_touch $net
  }
}

# ---------------------------------------------------------------- setup repair
# Spine wires run up to 950 um within one clock, which the placer's own
# buffering leaves short. The placed netlist is repaired for setup at SS and
# legalized again, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
