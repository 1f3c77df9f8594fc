# ============================================================================
# cts_post.tcl : SRAMs onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- tree nets
# From the clock port through buffers and inverters, but not through clock
# gates, each net of the free-running tree with its polarity and parent.
proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_inverter { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

set root [[$block findBTerm clk] getNet]
set tree [dict create [$root getName] [list 0 ""]]
set queue [list $root]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign [dict get $tree [$net getName]] polarity parent
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![is_repeater $master] } {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        set child [$out getNet]
        dict set tree [$child getName] \
          [list [expr { $polarity ^ [is_inverter $master] }] [$net getName]]
        lappend queue $child
      }
    }
  }
}

# ---------------------------------------------------------------- constraints
# The port delays count from the mean arrival at the flops, which only the
# built tree gives
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM is clocked about 40 ps ahead of the flops, which gives back
# hold at its inputs (50 ps in its Liberty) and time on its read path, and
# costs setup only on the short paths into it. It gets a BUFx12f of its own
# beside the nearest true-polarity leaf driver, fed from the leaf net, from
# the driver's input net or from one of the two buffers ahead of it,
# whichever gives the lead nearest 40 ps. Hung on a tree net directly, the SRAM's clock pin slowed
# every sibling leaf, by up to 95 ps where the net's driver was a BUFx3.
set sram_lead 40.0

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set flop_times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    continue
  }
  lappend flop_times [get_property $pin arrival_max_rise]
}
set flop_mean [expr { [tcl::mathop::+ {*}$flop_times] / [llength $flop_times] }]

set leaves {}
dict for {name entry} $tree {
  lassign $entry polarity parent
  set net [$block findNet $name]
  if { $polarity != 0 || $parent eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend leaves $net
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 962 "no leaf net of the register tree found"
}

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach item $::sram_clock_pins {
  lassign $item iterm old_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set driver [leaf_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }

  set leaf_driver [leaf_driver $best]
  set feeds [list $best]
  set driver $leaf_driver
  foreach level {0 1 2} {
    if { $driver == "NULL" || [is_inverter [$driver getMaster]] } {
      break
    }
    set net [input_net $driver]
    if { $net == "NULL" } {
      break
    }
    lappend feeds $net
    set driver [leaf_driver $net]
  }
  if { [llength $feeds] == 0 } {
    utl::error FLW 964 "leaf [$best getName] has no buffered input net for an SRAM tap"
  }
  set feed [lindex $feeds 0]

  set tap [odb::dbInst_create $block $tap_master "sram_clock_buffer_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  foreach pin [$tap getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $feed
    } elseif { [$pin isOutputSignal] } {
      $pin connect $tap_net
    }
  }
  lassign [$leaf_driver getLocation] x y
  $tap setOrient [$leaf_driver getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  $iterm connect $tap_net

  set tap_input ""
  foreach pin [$tap getITerms] {
    if { [$pin isInputSignal] } {
      set tap_input $pin
    }
  }
  set sram_pin [get_pins [[$iterm getInst] getName]/clk]
  set best_feed $feed
  set best_error 1e18
  foreach candidate $feeds {
    $tap_input disconnect
    $tap_input connect $candidate
    estimate_parasitics -placement
    set lead [expr { $flop_mean - [get_property $sram_pin arrival_max_rise] }]
    if { abs($lead - $sram_lead) < $best_error } {
      set best_feed $candidate
      set best_error [expr { abs($lead - $sram_lead) }]
    }
  }
  $tap_input disconnect
  $tap_input connect $best_feed
  set feed $best_feed
  utl::info FLW 963 [format "%s clock from %s beside %s, %.1f um from it, fed from %s" \
    [[$iterm getInst] getName] [$tap getName] [$leaf_driver getName] [expr { $best_distance / double($dbu) }] \
    [$feed getName]]
  incr index
}
global_connect
estimate_parasitics -placement

set sram_leads {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    lappend sram_leads [format %.1f [expr { $flop_mean - [get_property $pin arrival_max_rise] }]]
  }
}
utl::info FLW 965 [format "SRAM clocks lead the mean flop arrival (%.1f ps) by %s ps" $flop_mean [join $sram_leads ", "]]

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
