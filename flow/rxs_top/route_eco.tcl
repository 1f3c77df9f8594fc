# ============================================================================
# route_eco.tcl : drive strength and hold ECO of the routed top
# ============================================================================

# Sign-off's extraction reads the long spine hops 20 to 60 ps slower than
# the flow's, most where the wires are driven weakly and run beside busy
# neighbours. On every path that keeps less than RXS_ECO_SLACK in the
# flow's timing, inverters and buffers of drive 1 to 3 whose output slew
# exceeds RXS_ECO_SLEW get drive 4 of the same threshold voltage, then the
# changed cells are legalized and their nets routed again. Hold buffers
# keep their size, since they are there for their delay.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_slack $::env(RXS_ECO_SLACK)
set eco_slew  $::env(RXS_ECO_SLEW)

proc stronger_master { master_name } {
  if { ![regexp {^(INV|BUF)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind drive suffix vt] } {
    return ""
  }
  if { $drive >= 4 } {
    return ""
  }
  foreach candidate [list ${kind}x4${suffix}_$vt ${kind}x4f_$vt ${kind}x4_$vt] {
    if { [get_lib_cells -quiet */$candidate] ne "" } {
      return $candidate
    }
  }
  return ""
}

# ---------------------------------------------------------------- late cells
set late_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $eco_slack -group_path_count 400 \
                    -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [catch { get_cells -quiet -of_objects $pin } cell] || $cell eq ""
         || [get_property $pin direction] ne "output" } {
      continue
    }
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [string match hold* $name]
         || [get_property $pin slew_max] <= $eco_slew } {
      continue
    }
    set stronger [stronger_master [[$inst getMaster] getName]]
    if { $stronger ne "" } {
      dict set late_cells $name $stronger
    }
  }
}

# ---------------------------------------------------------------- hold
# Ends under RXS_ECO_HOLD_MARGIN (ps) get hold buffers, routed together
# with the resized cells.
set hold_margin $::env(RXS_ECO_HOLD_MARGIN)
set hold_worst [sta::worst_slack -min]
utl::info FLW 975 [format "route ECO: %d cells to drive 4 on paths under %s ps, slew over %s ps, worst hold %.1f ps" \
  [dict size $late_cells] $eco_slack $eco_slew $hold_worst]

# ---------------------------------------------------------------- resize and route
# One round resizes the given cells, sizes cells of ends under the setup
# margin and adds hold buffers, as asked, then legalizes. The wires of every
# net on a changed, moved or new cell are taken out, so the router lays
# them again from the new pins.
proc route_eco_round { late_cells setup_repair hold_repair } {
  set block [ord::get_db_block]
  global_route -start_incremental

  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  dict for {name master} $late_cells {
    replace_cell $name $master
  }
  if { $setup_repair } {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $::env(RXS_ECO_SETUP_MARGIN) -sequence {size vt_swap}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
        dict set late_cells $name [[$inst getMaster] getName]
      }
    }
  }
  if { $hold_repair } {
    repair_timing -hold -hold_margin $::env(RXS_ECO_HOLD_MARGIN) -skip_cell_moves
  }
  detailed_placement

  set touched [dict keys $late_cells]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] } {
      lappend touched $name
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 976 [format "route ECO: %d cells moved or changed, %d nets routed again" \
    [llength [lsort -unique $touched]] [llength $nets]]

  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_worst_slack -min
}

if { [dict size $late_cells] > 0 || $hold_worst < $hold_margin } {
  route_eco_round $late_cells 0 [expr { $hold_worst < $hold_margin }]
}

# ---------------------------------------------------------------- setup
# Ends that the first round's routing left under RXS_ECO_SETUP_MARGIN (ps)
# get their cells sized, without new cells or moves, in a second round. The
# port delays count from the mean clock arrival, which this step's
# constraints took from the tree before routing; read again on the routed
# tree, as the reports and sign-off read them, the refill response's valid
# bit into its clock gate had 6.6 ps less (top-route-32). A margin of 0
# leaves setup to the repair before the ECO.
set setup_margin $::env(RXS_ECO_SETUP_MARGIN)
if { $setup_margin > 0 } {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $::env(RXS_TOP_SDC)
  set_propagated_clock [all_clocks]
  set setup_worst [sta::worst_slack -max]
  utl::info FLW 977 [format "route ECO: worst setup %.1f ps, cells sized up to %s ps" $setup_worst $setup_margin]
  if { $setup_worst < $setup_margin } {
    route_eco_round {} 1 0
  }
}
