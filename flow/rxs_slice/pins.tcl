# ============================================================================
# pins.tcl : slice pins on the spine edge, pin order, abstract
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# ---------------------------------------------------------------- pin order
# Each list runs away from the inner SRAM column. Above it: descriptor
# broadcast, pause, register bus, refill and settings. Below it: records and
# the test ports. Pause bits and register replies come from the queue state,
# which the descriptor feeds, so they stand next to the descriptor pins.
set above {
  clk
  desc_valid desc_replay desc_qid* desc_len* desc_tag*
  pause_queue*
  reg_valid reg_write reg_slice* reg_index* reg_wdata* reg_ack reg_rdata*
  refill_rsp_valid refill_rsp_qid* refill_rsp_pool* refill_rsp_addr* refill_rsp_full
  refill_req_valid refill_req_grant refill_req_queue* refill_req_pool*
  slice_id* cfg_small_size* cfg_medium_size* cfg_large_size* cfg_watermark*
}
set below {
  rst_n scan_en test_mode scan_in scan_out
  rec_valid rec_data* credit_return replay_request
}

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc ports_in_order { block patterns taken_name } {
  upvar $taken_name taken
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [info exists taken($name)] || [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [string match $pattern $name] || [string match "$pattern\\\[*" $name] } {
        lappend matched [list [bit_index $name] $name]
      }
    }
    if { $matched == {} } {
      utl::error FLW 930 "no slice port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $matched] {
      set taken([lindex $item 1]) 1
      lappend ports [lindex $item 1]
    }
  }
  return $ports
}

set above_ports [ports_in_order $block $above taken]
set below_ports [ports_in_order $block $below taken]
foreach bterm [$block getBTerms] {
  if { ![info exists taken([$bterm getName])] && [$bterm getSigType] ni {POWER GROUND} } {
    utl::error FLW 931 "slice port [$bterm getName] has no place in the pin order"
  }
}

# ---------------------------------------------------------------- stretches
# The inner column is the one against the east core edge
set column_ly 1e9
set column_uy -1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < [[$block getCoreArea] xMax] } {
    continue
  }
  set column_ly [expr { min($column_ly, double([$box yMin]) / $dbu) }]
  set column_uy [expr { max($column_uy, double([$box yMax]) / $dbu) }]
}

# Pins keep 1 um off the corners and 2 um off the column's ends
set edge_x [expr { double([$die xMax]) / $dbu }]
set above_from [expr { $column_uy + 2.0 }]
set above_to [expr { double([$die yMax]) / $dbu - 1.0 }]
set below_from [expr { $column_ly - 2.0 }]
set below_to [expr { double([$die yMin]) / $dbu + 1.0 }]

# ---------------------------------------------------------------- free tracks
# The flow sources this file inside a procedure, so shared state is global.
# M6 signal pins keep clear of the M6 supply straps, which end on the same edge
set ::strap_spans {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M6" } {
        continue
      }
      if { [$wire xMax] < [$die xMax] - 10 * $dbu } {
        continue
      }
      lappend ::strap_spans [list [expr { double([$wire yMin]) / $dbu - 0.1 }] \
        [expr { double([$wire yMax]) / $dbu + 0.1 }]]
    }
  }
}

proc track_grid { tech layer_name } {
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$grid getGridPatternY 0] origin count step
  return [list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]]
}

proc free_track { layer y direction } {
  lassign $::pin_grids($layer) origin step
  set k [expr { round(($y - $origin) / $step) }]
  for { set tries 0 } { $tries < 200 } { incr tries } {
    set track_y [expr { $origin + $k * $step }]
    set blocked [info exists ::pin_used($layer,$k)]
    if { $layer eq "M6" } {
      foreach span $::strap_spans {
        if { $track_y >= [lindex $span 0] && $track_y <= [lindex $span 1] } {
          set blocked 1
        }
      }
    }
    if { !$blocked } {
      set ::pin_used($layer,$k) 1
      return $track_y
    }
    incr k $direction
  }
  utl::error FLW 932 "no free $layer track near $y"
}

set ::pin_grids(M4) [track_grid $tech M4]
set ::pin_grids(M6) [track_grid $tech M6]

# ---------------------------------------------------------------- placement
# Pins spread evenly over each stretch and alternate between M4 and M6, so
# neighbours on one layer stand two steps apart.
set pin_order {}
foreach ports [list $above_ports $below_ports] from [list $above_from $below_from] \
  to [list $above_to $below_to] {
  set count [llength $ports]
  set step [expr { ($to - $from) / $count }]
  set direction [expr { $step > 0 ? 1 : -1 }]
  if { abs($step) < 0.05 } {
    utl::error FLW 933 [format "stretch of %.1f um is too short for %d pins" [expr { abs($to - $from) }] $count]
  }
  set i 0
  foreach port $ports {
    set layer [expr { $i % 2 ? "M6" : "M4" }]
    set y [free_track $layer [expr { $from + ($i + 0.5) * $step }] $direction]
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    lappend pin_order [list $port $layer $y]
    incr i
  }
}

# ---------------------------------------------------------------- hand-off
file mkdir $::env(SLICE_HANDOFF_DIR)
set csv [open $::env(SLICE_HANDOFF_DIR)/pin_order.csv w]
puts $csv "# pin_order.csv : slice pins in the slice frame, written by flow/rxs_slice/pins.tcl"
puts $csv "pin,direction,layer,edge,x_um,y_um"
foreach item [lsort -real -decreasing -index 2 $pin_order] {
  lassign $item port layer y
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x_dbu y_dbu
  puts $csv [format "%s,%s,%s,east,%.3f,%.3f" $port [string tolower [$bterm getIoType]] $layer \
    [expr { double($x_dbu) / $dbu }] [expr { double($y_dbu) / $dbu }]]
}
close $csv

write_abstract_lef -bloat_occupied_layers $::env(SLICE_HANDOFF_DIR)/rxs_slice.lef
utl::info FLW 934 "slice: [llength $above_ports] pins above the inner column, [llength $below_ports] below"
