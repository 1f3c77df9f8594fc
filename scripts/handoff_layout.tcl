# ============================================================================
# handoff_layout.tcl : abstract, layers in use and pins of a routed level
# ============================================================================

set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
if { ![file exists $::env(HANDOFF_DB)] } {
  utl::error FLW 960 "handoff_layout: missing $::env(HANDOFF_DB)"
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir $out $work

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# ---------------------------------------------------------------- layers in use
# Signal and supply wires, and the pins and obstructions of every placed master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set used([[$box getTechLayer] getName]) 1
      }
    }
  }
  foreach box [$master getObstructions] {
    set used([[$box getTechLayer] getName]) 1
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set used([[$wire getTechLayer] getName]) 1
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set used([[$shape getTechLayer] getName]) 1
    }
  }
}

set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [info exists used([$layer getName])] } {
    lappend routing [$layer getName]
  }
}
set channel [open $work/layers.txt w]
puts $channel $routing
close $channel
utl::info FLW 961 "$name: routing layers in use $routing"

# ---------------------------------------------------------------- pin table
# One line a signal pin, on the edge that its shape touches
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if { [$box yMin] == [$die yMin] } {
    set edge bottom
  } elseif { [$box yMax] == [$die yMax] } {
    set edge top
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  lassign [$bterm getFirstPinLocation] found x y
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $layer $edge \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Along each edge in the direction of its axis
set order {bottom 0 top 1 west 2 east 3 inside 4}
set keyed {}
foreach row $rows {
  lassign $row pin direction layer edge x y
  set along [expr { $edge in {bottom top} ? $x : $y }]
  lappend keyed [list [dict get $order $edge] $along $row]
}

set channel [open $::env(HANDOFF_PINS) w]
puts $channel "# signal pins of $name in its own frame, from the routed database"
puts $channel "pin,direction,layer,edge,x_um,y_um"
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lassign [lindex $item 2] pin direction layer edge x y
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $pin $direction $layer $edge $x $y]
}
close $channel
utl::info FLW 962 "$name: [llength $rows] signal pins written"
