# ============================================================================
# layout_targets.tcl : floorplan targets of the slice and top layouts
# ============================================================================

set level $::env(LAYOUT_LEVEL)
set def   $::env(LAYOUT_DEF)

proc target { name value limit } {
  if { $value eq "-" } {
    set status FAIL
  } elseif { [regexp {^(.+)\+-(.+)$} $limit -> centre tolerance] } {
    set status [expr { abs($value - $centre) <= $tolerance + 1e-9 ? "PASS" : "FAIL" }]
  } else {
    regexp {^(<=|>=|=)(.+)$} $limit -> relation bound
    switch $relation {
      "<=" { set passed [expr { $value <= $bound + 1e-9 }] }
      ">=" { set passed [expr { $value >= $bound - 1e-9 }] }
      "="  { set passed [expr { $value == $bound }] }
    }
    set status [expr { $passed ? "PASS" : "FAIL" }]
  }
  if { $value ne "-" && ![string is integer -strict $value] } {
    set value [format %.3f $value]
  }
  puts "TARGET $::level.$name $value $limit $status"
}

# The last file that sets the name wins, as in make
proc config_value { files name } {
  foreach file [lreverse $files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { [regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value] } {
      return $value
    }
  }
  return ""
}

foreach file [concat $::env(LAYOUT_LEFS) $def] {
  if { ![file exists $file] } {
    puts "layout_targets: missing input $file"
    target inputs - present
    exit 1
  }
}
foreach file $::env(LAYOUT_LEFS) {
  read_lef $file
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc is_signal { bterm } {
  return [expr { [$bterm getSigType] ni {POWER GROUND} }]
}

proc overlaps { box xl yl xh yh } {
  return [expr { [$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl }]
}

# ============================================================================
# Slice
# ============================================================================

if { $level eq "slice" } {
  set config $::env(LAYOUT_CONFIG)

  # ---------------------------------------------------------------- utilization
  # Cells, taps and SRAMs over the core, with fillers and decaps left out.
  # The tolerance is the one that the floorplan check allows.
  set used 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    set used [expr { $used + double([$box getDX]) * [$box getDY] }]
  }
  set utilization [expr { $used / (double([$core dx]) * [$core dy]) }]
  target utilization $utilization "[config_value $config SLICE_UTILIZATION]+-0.04"

  set aspect [expr { double([$core dy]) / [$core dx] }]
  target aspect $aspect "[config_value $config SLICE_ASPECT_RATIO]+-0.04"

  # ---------------------------------------------------------------- pin edge
  # Every signal pin on the east edge, which is the long one and faces the
  # spine in both columns of the top
  set off_edge 0
  set pins 0
  foreach bterm [$block getBTerms] {
    if { ![is_signal $bterm] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if { [$box xMax] != [$die xMax] } {
          incr off_edge
          puts "  pin [$bterm getName] is off the east edge"
        }
      }
    }
  }
  puts "signal pin shapes $pins"
  target pins_off_east_edge $off_edge =0
  target east_edge_is_long [expr { [$die dy] > [$die dx] }] =1
}

# ============================================================================
# Top
# ============================================================================

if { $level eq "top" } {
  set routed $::env(LAYOUT_ROUTED)
  set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]

  set slices {}
  set sensors {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master eq "rxs_slice" } {
      lappend slices $inst
    } elseif { $master eq "supply_sensor" } {
      lappend sensors $inst
    }
  }
  target slices [llength $slices] =8
  target sensors [llength $sensors] =1

  # ---------------------------------------------------------------- slice pins
  # The pin edge of each slice faces the spine, which lies at the middle of
  # the die between the two columns
  set off_edge 0
  foreach inst $slices {
    set box [$inst getBBox]
    set facing_west [expr { ([$box xMin] + [$box xMax]) / 2.0 > $die_centre_x }]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin_box [$iterm getBBox]
      if { ($facing_west && [$pin_box xMin] != [$box xMin]) || (!$facing_west && [$pin_box xMax] != [$box xMax]) } {
        incr off_edge
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is off the edge that faces the spine"
      }
    }
    if { [$box dy] <= [$box dx] } {
      puts "  [$inst getName] stands with its short edge to the spine"
      incr off_edge
    }
  }
  target slice_pins_off_spine_edge $off_edge =0

  # ---------------------------------------------------------------- port edges
  # The bottom edge takes descriptors, records, pause, control, clocks,
  # resets, test, the droop alarm and fabric_in. The top edge takes the
  # refill ports and fabric_out.
  set bottom_ports {desc_* rec_* pause_queue* s_axi_* clk axi_clk fab_clk sns_clk rst_n axi_rst_n fab_rst_n sns_rst_n
                    scan_en test_mode scan_in* scan_out* droop_alarm fabric_in*}
  set top_ports {refill_* fabric_out*}
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if { ![is_signal $bterm] } {
      continue
    }
    set name [$bterm getName]
    set edge none
    foreach pattern $bottom_ports {
      if { [string match $pattern $name] } {
        set edge bottom
      }
    }
    foreach pattern $top_ports {
      if { [string match $pattern $name] } {
        set edge top
      }
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set on_bottom [expr { [$box yMin] == [$die yMin] }]
      set on_top    [expr { [$box yMax] == [$die yMax] }]
      if { ($edge eq "bottom" && !$on_bottom) || ($edge eq "top" && !$on_top) || $edge eq "none" } {
        incr misplaced
        puts "  port $name is not on its edge ($edge)"
      }
    }
  }
  target ports_off_their_edge $misplaced =0

  # ---------------------------------------------------------------- channels
  # Gaps between slices above each other in a column, and between each
  # column and the die edge beside it. The spine between the columns is no
  # channel.
  set column_gap 0.0
  set edge_gap 0.0
  foreach side {west east} {
    set column {}
    foreach inst $slices {
      set box [$inst getBBox]
      set west [expr { ([$box xMin] + [$box xMax]) / 2.0 < $die_centre_x }]
      if { ($side eq "west") == $west } {
        lappend column [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    set column [lsort -integer -index 0 $column]
    for { set index 1 } { $index < [llength $column] } { incr index } {
      set gap [um [expr { [lindex $column $index 0] - [lindex $column [expr { $index - 1 }] 1] }]]
      set column_gap [expr { max($column_gap, $gap) }]
    }
    foreach entry $column {
      lassign $entry lly ury llx urx
      set gap [um [expr { $side eq "west" ? $llx - [$die xMin] : [$die xMax] - $urx }]]
      set edge_gap [expr { max($edge_gap, $gap) }]
    }
  }
  target channel_between_slices_um $column_gap <=12
  target channel_to_side_edge_um $edge_gap <=12

  # ---------------------------------------------------------------- sensor keep-out
  # Read only from the routed layout, where the tree and repair cells and
  # the wires are final
  if { !$routed || [llength $sensors] != 1 } {
    puts "layout_targets: the top has no routed DEF yet, so its sensor keep-out is not judged"
    target cells_in_sensor_halo - =0
    target signal_wires_over_sensor - =0
  } else {
    set sensor [lindex $sensors 0]
    set box [$sensor getBBox]
    set halo [expr { round(5.0 * $dbu) }]
    set xl [expr { [$box xMin] - $halo }]
    set yl [expr { [$box yMin] - $halo }]
    set xh [expr { [$box xMax] + $halo }]
    set yh [expr { [$box yMax] + $halo }]
    set intruders 0
    foreach inst [$block getInsts] {
      if { $inst ne $sensor && ![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $xl $yl $xh $yh] } {
        incr intruders
        puts "  cell [$inst getName] lies in the sensor halo"
      }
    }
    target cells_in_sensor_halo $intruders =0

    # The sensor's own nets must reach its pins, so they are left out
    set own {}
    foreach iterm [$sensor getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend own [[$iterm getNet] getName]
      }
    }
    set m7 [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    set crossings 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $own } {
        continue
      }
      set wire [$net getWire]
      if { $wire eq "NULL" } {
        continue
      }
      set crossing ""
      $paths begin $wire
      while { $crossing eq "" && [$paths getNextPath $path] } {
        while { [$paths getNextShape $segment] } {
          set shape [$segment cget -shape]
          set layer [$segment cget -layer]
          if { [$shape isVia] || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $m7 } {
            continue
          }
          if { [overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
            set crossing [$layer getName]
          }
        }
      }
      if { $crossing ne "" } {
        incr crossings
        puts "  net [$net getName] crosses the sensor on $crossing"
      }
    }
    target signal_wires_over_sensor $crossings =0
  }
}

puts "layout_targets: $level done"
