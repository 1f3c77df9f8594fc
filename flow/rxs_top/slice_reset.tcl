# ============================================================================
# slice_reset.tcl : slice reset pins onto the nearest reset buffers
# ============================================================================

# The core reset reaches the slices' rst_n pins through the tree that
# repair builds for all of its loads. That tree took u_slice5's reset up
# the spine to the refill band and down again to its pin, 543.9 ps of the
# 540 ps that the top may take (top-route-16). Each slice pin is moved to
# the net of that tree, of its own polarity, that reaches it first.
# A separate branch for the slices would cross the sensor's height a
# second time, and each place tried for it broke the routing there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Latest arrival at a pin, either edge
proc late_arrival { pin } {
  set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  return [expr { max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall]) }]
}

# ---------------------------------------------------------------- tree
# The root is the first cell ahead of the slice pins that is not a
# repeater. Every net below it through repeaters joins the tree with its
# polarity.
set slice_pins {}
set root ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rxs_slice" } {
    continue
  }
  set pin [$inst findITerm rst_n]
  set net [$pin getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      utl::error FLW 991 "reset of [$inst getName] has no driver"
    }
    if { ![is_repeater [[$driver getInst] getMaster]] } {
      break
    }
    set net [[signal_input [$driver getInst]] getNet]
  }
  if { $root ne "" && $net ne $root } {
    utl::error FLW 993 "reset of [$inst getName] comes from [$net getName], not [$root getName]"
  }
  set root $net
  lappend slice_pins $pin
}
if { [llength $slice_pins] == 0 } {
  utl::error FLW 994 "no slice reset pin found"
}

set polarity [dict create [$root getName] 0]
set queue [list $root]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_repeater [$cell getMaster]] } {
      continue
    }
    set output [[output_of $cell] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set inverts [regexp {^INV} [[$cell getMaster] getName]]
    dict set polarity [$output getName] [expr { [dict get $polarity [$net getName]] ^ $inverts }]
    lappend queue $output
  }
}

# ---------------------------------------------------------------- pins
# The six nets of the pin's polarity whose drivers stand nearest to it are
# tried, with the pin's own net, on placement parasitics
estimate_parasitics -placement
set moved 0
foreach pin $slice_pins {
  set own [$pin getNet]
  set own_polarity [dict get $polarity [$own getName]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set by_distance {}
  dict for {name net_polarity} $polarity {
    if { $net_polarity != $own_polarity || $name eq [$own getName] } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    lappend by_distance [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net]
  }
  set candidates [list $own]
  foreach entry [lrange [lsort -real -index 0 $by_distance] 0 5] {
    lappend candidates [lindex $entry 1]
  }

  set best $own
  set best_arrival [late_arrival $pin]
  set first_arrival $best_arrival
  foreach net [lrange $candidates 1 end] {
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $pin]
    if { $arrival < $best_arrival } {
      set best $net
      set best_arrival $arrival
    }
  }
  $pin disconnect
  $pin connect $best
  if { $best ne $own } {
    incr moved
  }
  utl::info FLW 995 [format "slice reset: %s from %s, arrival %.1f ps, was %.1f ps" \
    [[$pin getInst] getName] [$best getName] $best_arrival $first_arrival]

  # Repeaters left without a load go
  set net $own
  while { $net ne $root && [llength [$net getITerms]] == 1 } {
    set cell [[driver_of $net] getInst]
    set input [[signal_input $cell] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}
estimate_parasitics -placement
utl::info FLW 996 "slice reset: $moved of [llength $slice_pins] pins moved"
