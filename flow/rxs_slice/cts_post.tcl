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

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM goes on the parent of the true-polarity leaf net whose driver is
# nearest its clock pin. It is clocked one buffer ahead of the flops beside
# it, which gives back hold at its inputs (50 ps in its Liberty) and time on
# its read path, and costs setup only on the short paths into it.
proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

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
  set parent [lindex [dict get $tree [$best getName]] 1]
  set target [$block findNet $parent]
  if { [lindex [dict get $tree $parent] 0] != 0 } {
    set target $best
  }
  $iterm connect $target
  utl::info FLW 963 [format "%s clock on %s, %.1f um from its leaf driver" \
    [[$iterm getInst] getName] [$target getName] [expr { $best_distance / double($dbu) }]]
}

# ---------------------------------------------------------------- constraints
# The port delays count from the mean arrival at the flops, which only the
# built tree gives
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
