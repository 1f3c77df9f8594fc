# ============================================================================
# check_floorplan.tcl : placed slice against its floorplan and scan plan
# ============================================================================

set db_file $::env(FLOORPLAN_CHECK_DB)
set config_file $::env(FLOORPLAN_CHECK_CONFIG)
foreach file [concat $db_file $config_file] {
  if { ![file exists $file] } {
    puts "check_floorplan: FAIL, missing $file"
    exit 1
  }
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail { text } {
  lappend ::failures $text
  puts "  fail: $text"
}

# The last file that sets the name wins, as in make
proc config_value { files name } {
  foreach file [lreverse $files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { [regexp -line "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value] } {
      return $value
    }
  }
  return ""
}

# ---------------------------------------------------------------- utilization
# Cells, taps and SRAMs over the core. At placement the tree and repair
# growth is not spent yet, so 4 points either side of the plan are allowed.
set planned [config_value $config_file SLICE_UTILIZATION]
set tolerance 0.04
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr { $used + double([$box getDX]) * [$box getDY] }]
}
set utilization [expr { $used / (double([$core dx]) * [$core dy]) }]
puts [format "utilization      %.3f (plan %s, tolerance %.2f)" $utilization $planned $tolerance]
if { $planned eq "" || abs($utilization - $planned) > $tolerance } {
  fail [format "utilization %.3f is not within %.2f of %s" $utilization $tolerance $planned]
}

set aspect [expr { double([$core dy]) / [$core dx] }]
puts [format "aspect ratio     %.3f" $aspect]
if { abs($aspect - 2.0) > 0.04 } {
  fail [format "core height over width is %.3f, not 2" $aspect]
}

# ---------------------------------------------------------------- SRAMs
# Each SRAM stands flush with the east or west core edge, and the mean of its
# signal pins lies on its side towards the band in the middle. The two halves
# of a pool share a row in opposite columns.
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  lappend srams $inst
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]

  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr pins
  }
  set pin_x [expr { $pin_x / $pins }]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]

  set band_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set flush [expr { [$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] }]
  set facing [expr { abs($pin_x - $band_x) < abs($centre_x - $band_x) }]
  puts [format "sram %-32s %-3s at %8.3f %8.3f pins at x %8.3f" $name $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] [expr { $pin_x / $dbu }]]
  if { !$flush } {
    fail "$name is not flush with a core edge"
  }
  if { !$facing } {
    fail "$name has its pins away from the band"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "$name is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is not fixed"
  }
  if { [regexp {\[([0-9]+)\]} $name -> index] } {
    dict set row_of $index [$box yMin]
    dict set column_of $index $orient
  }
}
if { [llength $srams] != 6 } {
  fail "[llength $srams] SRAMs found, 6 expected"
}
for { set pool 0 } { $pool < 3 } { incr pool } {
  set half0 [expr { 2 * $pool }]
  set half1 [expr { 2 * $pool + 1 }]
  if { ![dict exists $row_of $half0] || ![dict exists $row_of $half1] } {
    fail "pool $pool lacks an SRAM"
    continue
  }
  if { [dict get $row_of $half0] != [dict get $row_of $half1] } {
    fail "the halves of pool $pool are not side by side"
  }
  if { [dict get $column_of $half0] eq [dict get $column_of $half1] } {
    fail "the halves of pool $pool stand in one column"
  }
}

# ---------------------------------------------------------------- pins
# Signal pins on M4 or M6 at the east die edge, beside but never level with the
# inner column. Supply pins on M6.
set inner_ly [$core yMax]
set inner_uy [$core yMin]
foreach inst $srams {
  if { [$inst getOrient] eq "R0" } {
    set inner_ly [expr { min($inner_ly, [[$inst getBBox] yMin]) }]
    set inner_uy [expr { max($inner_uy, [[$inst getBBox] yMax]) }]
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $supply } {
        if { $layer ne "M6" } {
          fail "supply pin [$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      if { $layer ni {M4 M6} } {
        fail "pin [$bterm getName] on $layer"
      }
      if { [$box xMax] != [$die xMax] } {
        fail "pin [$bterm getName] is not on the east edge"
      }
      if { [$box yMax] > $inner_ly && [$box yMin] < $inner_uy } {
        fail "pin [$bterm getName] is level with the inner SRAM column"
      }
    }
  }
}
puts "signal pins      $signal_pins on the east edge"

# ---------------------------------------------------------------- routing layers
set top_layer [config_value $config_file MAX_ROUTING_LAYER]
puts "top routing      $top_layer"
if { $top_layer ne "M6" } {
  fail "the top routing layer is $top_layer, not M6"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      fail "net [$net getName] is routed above M6"
      break
    }
  }
}

# ---------------------------------------------------------------- scan chain
# From scan_in each step reaches exactly one SI, through the repeaters that
# repair may have put on the net, and the flop's QN net leads
# on, until the net of scan_out. Every flop must be a scan flop on that chain.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [$master findMTerm D] == "NULL" } {
    continue
  }
  if { [$master findMTerm SI] == "NULL" } {
    fail "flop [$inst getName] ([$master getName]) has no scan twin"
    continue
  }
  incr flops
  if { [[$inst findITerm SE] getNet] == "NULL" } {
    fail "scan flop [$inst getName] has SE open"
  }
}

# A cell with one signal input and one output passes the chain on, whatever
# its name (repair uses BUF, INV and CKINVDC cells alike)
proc is_repeater { master } {
  if { [$master isSequential] || [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc buffered_loads { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend loads $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || ![is_repeater $master] } {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $loads
}

set out_net [[$block findBTerm scan_out] getNet]
set net [[$block findBTerm scan_in] getNet]
set chained 0
set reached 0
set visited [dict create]
while { $net != "NULL" } {
  set next "NULL"
  foreach load [buffered_loads $net] {
    if { $load == $out_net } {
      set reached 1
    }
    foreach iterm [$load getITerms] {
      if { [[$iterm getMTerm] getName] ne "SI" } {
        continue
      }
      set inst [$iterm getInst]
      if { $next != "NULL" } {
        fail "net [$net getName] feeds more than one SI"
      }
      if { ![dict exists $visited [$inst getName]] } {
        dict set visited [$inst getName] 1
        set next [[$inst findITerm QN] getNet]
        incr chained
      }
    }
  }
  if { $reached } {
    break
  }
  set net $next
}
puts "scan chain       $chained of $flops scan flops from scan_in to scan_out"
if { !$reached } {
  fail "the chain does not reach scan_out"
}
if { $chained != $flops } {
  fail "the chain holds $chained of $flops scan flops"
}

# ---------------------------------------------------------------- verdict
if { [llength $failures] > 0 } {
  puts "check_floorplan: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_floorplan: pass"
