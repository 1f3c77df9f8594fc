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

# ---------------------------------------------------------------- slice outputs
# The slices are closed with 5 fF on each output (set_load in their
# constraints), about 20 um of the top's wire and one gate. A slice output
# whose net reaches a cell or port more than RXS_SLICE_OUTPUT_REACH um from
# its pin gets a buffer at the pin, so that the slice's driver sees the
# stub and the buffer, and the top's side of the hop drives its own wire.
# The stub is kept from later repairs, as the port nets are.
set reach $::env(RXS_SLICE_OUTPUT_REACH)
if { $reach > 0 } {
  set output_buffers 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rxs_slice" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set far 0
      foreach other [$net getITerms] {
        lassign [[$other getInst] getLocation] x y
        if { $other ne $iterm && abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu } {
          set far 1
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu } {
          set far 1
        }
      }
      if { $far } {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
          -buffer_name slice_output_buffer_$output_buffers \
          -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }]]
        [$iterm getNet] setDoNotTouch 1
        incr output_buffers
      }
    }
  }
  utl::info FLW 957 "$output_buffers slice outputs buffered at their pins"
}

# ---------------------------------------------------------------- input spacing
# The cells at the input ports drive the spine's long wires and draw the
# most current of the top's cells. Packed two rows deep under the fabric_in
# pins, they load the first VDD rail beyond what its straps, 10.8 um apart,
# feed within the drop share. Kept RXS_INPUT_PADDING sites apart on each
# side, they spread over four rails.
set input_padding $::env(RXS_INPUT_PADDING)
if { $input_padding > 0 } {
  set input_cells {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
         || [$bterm getName] in {clk axi_clk fab_clk sns_clk} } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        lappend input_cells [[$iterm getInst] getName]
      }
    }
  }
  set_placement_padding -instances [get_cells $input_cells] -left $input_padding -right $input_padding
  utl::info FLW 956 "[llength $input_cells] input cells kept $input_padding sites apart"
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
