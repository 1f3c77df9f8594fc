# ============================================================================
# power_sources.tcl : bump feed points for the sign-off drop check
# ============================================================================

# Each bump of the power grid step feeds the M9 straps of its net that its
# pad covers, at three points along each strap under the pad. The points are
# written as the [power] table of the sign-off configuration.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- straps
# Centre lines of each net's M9 straps, in um
set straps {}
foreach net_name {VDD VSS VDDA VSSA} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      dict lappend straps $net_name [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
}

# ---------------------------------------------------------------- feed points
set lines {}
set counts {}
set channel [open $::env(TOP_BUMPS)]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign $line net x y pad
  set half [expr { $pad / 2.0 }]
  set points {}
  foreach strap [dict get $straps $net] {
    lassign $strap strap_x low high
    if { abs($strap_x - $x) >= $half || $y < $low || $y > $high } {
      continue
    }
    foreach offset [list [expr { -$half / 1.6 }] 0.0 [expr { $half / 1.6 }]] {
      lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr { $y + $offset }]]
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 960 "Bump $net at ($x, $y) covers no M9 strap of its net."
  }
  dict lappend lines $net "  [join $points {, }],"
  dict incr counts $net
}
close $channel

set out [open $::env(TOP_SOURCES) w]
puts $out "\[power\]"
foreach net {VDD VSS VDDA VSSA} {
  puts $out "sources.$net = \["
  puts $out [join [dict get $lines $net] "\n"]
  puts $out "\]"
}
close $out
dict for {net count} $counts {
  utl::info FLW 961 "$net: $count bumps"
}
