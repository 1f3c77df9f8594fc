# ============================================================================
# place_repair.tcl : setup repair of the placed top
# ============================================================================

# ---------------------------------------------------------------- port buffers
# Every signal port keeps the buffer that the placement step gave it. The
# repair after routing rebuilt the epoch compare and wired five
# refill_rsp_tag inputs straight to its gates (top-route-5), which
# sign-off's check of port buffers fails. The clock ports feed the trees,
# and supply nets must stay open to the global connections.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk fab_clk sns_clk} } {
    continue
  }
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    $net setDoNotTouch 1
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
