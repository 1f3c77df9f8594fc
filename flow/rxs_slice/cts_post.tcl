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
# beside a true-polarity leaf driver near it, fed from the leaf net, from
# the driver's input net or from one of the two nets ahead of it.
#
# A tap's input pin also slows every other load of the net that feeds it:
# on a BUFx3 net above the leaves, two taps held the registers below it
# 60 ps late (slice-route-5), and the nearest leaf alone gave one SRAM a
# lead of 117 ps (rxs512-slice-route-5). Every feed of the four nearest
# leaves is therefore tried with three sizes of buffer, whose input loads
# the feed less the smaller it is, and the choice kept gives a lead within
# 25 to 55 ps with the least spread of the flop arrivals around their mean.
set sram_lead      40.0
set lead_tolerance 15.0
set nearest_leaves 4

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

set ::flop_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "fakeram7_64x256" } {
    lappend ::flop_pins $pin
  }
}

# Mean late arrival at the flops and the largest distance from it
proc flop_spread { } {
  set times [lmap pin $::flop_pins { get_property $pin arrival_max_rise }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set far 0.0
  foreach time $times {
    set far [expr { max($far, abs($time - $mean)) }]
  }
  return [list $mean $far]
}
lassign [flop_spread] flop_mean flop_far
utl::info FLW 990 [format "flop clk arrival before the SRAM taps: mean %.1f ps, farthest %.1f ps from it" \
  $flop_mean $flop_far]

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

set tap_masters [lmap name {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R} {
  [ord::get_db] findMaster $name
}]
set index 0
foreach item $::sram_clock_pins {
  lassign $item iterm old_name
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Nearest leaf drivers
  set by_distance {}
  foreach net $leaves {
    set driver [leaf_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] x y
    lappend by_distance [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net $driver]
  }
  set by_distance [lrange [lsort -real -index 0 $by_distance] 0 [expr { $nearest_leaves - 1 }]]

  # Feeds of each: the leaf net and up to three nets ahead of it
  set candidates {}
  foreach entry $by_distance {
    lassign $entry distance net leaf_driver
    set driver $leaf_driver
    lappend candidates [list $net $leaf_driver $distance]
    foreach level {0 1 2} {
      if { $driver == "NULL" || [is_inverter [$driver getMaster]] } {
        break
      }
      set net [input_net $driver]
      if { $net == "NULL" } {
        break
      }
      lappend candidates [list $net $leaf_driver $distance]
      set driver [leaf_driver $net]
    }
  }

  set tap [odb::dbInst_create $block [lindex $tap_masters 0] "sram_clock_buffer_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  set tap_input ""
  foreach pin [$tap getITerms] {
    if { [$pin isInputSignal] } {
      set tap_input $pin
    } elseif { [$pin isOutputSignal] } {
      $pin connect $tap_net
    }
  }
  $iterm connect $tap_net
  $tap setPlacementStatus PLACED
  set sram_pin [get_pins [[$iterm getInst] getName]/clk]

  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate feed leaf_driver distance
    lassign [$leaf_driver getLocation] x y
    $tap setOrient [$leaf_driver getOrient]
    $tap setLocation $x $y
    $tap_input connect $feed
    foreach master $tap_masters {
      $tap swapMaster $master
      estimate_parasitics -placement
      lassign [flop_spread] mean far
      set lead [expr { $mean - [get_property $sram_pin arrival_max_rise] }]
      set cost [expr { $far + 10.0 * max(0.0, abs($lead - $sram_lead) - $lead_tolerance) }]
      if { $cost < $best_cost } {
        set best [list $feed $leaf_driver $distance $master $lead $far]
        set best_cost $cost
      }
    }
    $tap_input disconnect
  }
  lassign $best feed leaf_driver distance master lead far
  lassign [$leaf_driver getLocation] x y
  $tap setOrient [$leaf_driver getOrient]
  $tap setLocation $x $y
  $tap swapMaster $master
  $tap_input connect $feed
  utl::info FLW 963 [format "%s clock from %s (%s) beside %s, %.1f um from it, fed from %s: lead %.1f ps, flops within %.1f ps" \
    [[$iterm getInst] getName] [$tap getName] [$master getName] [$leaf_driver getName] \
    [expr { $distance / double($dbu) }] [$feed getName] $lead $far]
  incr index
}
global_connect
estimate_parasitics -placement

lassign [flop_spread] flop_mean flop_far
set sram_leads {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    lappend sram_leads [format %.1f [expr { $flop_mean - [get_property $pin arrival_max_rise] }]]
  }
}
utl::info FLW 965 [format "SRAM clocks lead the mean flop arrival (%.1f ps) by %s ps, flops within %.1f ps of it" \
  $flop_mean [join $sram_leads ", "] $flop_far]

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
