# ============================================================================
# place_repair.tcl : setup repair of the placed top
# ============================================================================

# ---------------------------------------------------------------- port buffers
# Every signal port keeps the buffer that the placement step gave it. The
# repair after routing rebuilt the epoch compare and wired five
# refill_rsp_tag inputs straight to its gates (top-route-5), which
# sign-off's check of port buffers fails. The clock ports feed the trees,
# and supply nets must stay open to the global connections.
#
# A port whose first or last cell stands more than 80 um from its pin gets
# a BUFx6f at the pin first. The first cells of fabric_in[454] to [470]
# stood 160 um up the spine, and the ports' own drivers reached them with
# 384 ps of slew against 320 at sign-off (top-route-13). At 20 um, 1,860
# ports took a buffer, and the router no longer converged at the edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk fab_clk sns_clk} } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > 80 * $dbu } {
      set far 1
    }
  }
  if { $far } {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$port_buffers \
      -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }]]
    incr port_buffers
  }
}
utl::info FLW 955 "$port_buffers ports buffered at their pins"

foreach bterm [$block getBTerms] {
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

# ---------------------------------------------------------------- slice reset
source [file join [file dirname [info script]] slice_reset.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
