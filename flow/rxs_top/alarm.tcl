# ============================================================================
# alarm.tcl : droop alarm repeaters from the sensor to its port
# ============================================================================

# The alarm has 250 ps from the sensor pin to droop_alarm. Left to repair,
# the 520 um came out as ten small inverters and 382 ps after routing.
# Fixed repeaters down the spine under the alarm pin and a port buffer
# carry it instead, and repair keeps off them. Four repeaters on minimum
# M7 took 260 ps in the flow and 323 ps at sign-off, nearly all of it in
# the wire. On the routed top, a 0.16 um wire (the next width that M7
# allows) at 0.16 um spacing with three repeaters read 169 ps, the best of
# the rules, widths and repeater counts tried (top-route-5).
# Needs floorplan.tcl.
proc alarm_buffer { name input x y {output ""} } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set width  [$master getWidth]
  set x_dbu  [expr { round($x * $dbu) }]
  set y_dbu  [expr { round($y * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] > $y_dbu || $y_dbu >= [$box yMax] || [$box xMin] > $x_dbu || $x_dbu >= [$box xMax] } {
      continue
    }
    # Nearest free place in the row, away from the taps
    set site [[$row getSite] getWidth]
    set start [expr { [$box xMin] + round(($x_dbu - [$box xMin]) / double($site)) * $site }]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set left [expr { $start + $shift * 4 * $site }]
      set taken 0
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if { [$inst getPlacementStatus] ne "NONE" && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
             && [$other xMin] < $left + $width && [$other xMax] > $left } {
          set taken 1
          break
        }
      }
      if { !$taken } {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        if { $output eq "" } {
          set output [odb::dbNet_create $block ${name}_out]
        }
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        return $output
      }
    }
  }
  utl::error FLW 917 "No free row place for the alarm repeater $name at ($x, $y)."
}

# ---------------------------------------------------------------- repeaters
set alarm_pin  [$sensor_inst findITerm alarm]
set port_net   [$alarm_pin getNet]
set alarm_x    [sensor_pin_x $sensor_master $sensor_llx alarm]
set alarm_loads {}
foreach iterm [$port_net getITerms] {
  if { $iterm ne $alarm_pin } {
    lappend alarm_loads $iterm
    $iterm disconnect
  }
}
$alarm_pin disconnect
set net [odb::dbNet_create $block alarm_pin]
$alarm_pin connect $net

set first_y  [expr { [lindex $keepout 1] - 1.0 }]
set step     [expr { ($first_y - 1.0) / 3.0 }]
set alarm_nets [list alarm_pin]
for {set stage 0} {$stage < 3} {incr stage} {
  set net [alarm_buffer alarm_repeater$stage $net $alarm_x [expr { $first_y - $stage * $step }]]
  lappend alarm_nets [$net getName]
}

# The synchronizer and the catch flop of the sticky bit take the alarm from
# a buffer of their own beside the last repeater, so that the port buffer
# drives the port alone and the wide wire has no branch. Fed from the wide
# wire in the bottom strip, the branch to the catch logic bent the wide M7
# wire, which the rules forbid (rxs512-top-route-15).
set status_net [alarm_buffer alarm_status $net [expr { $alarm_x + 2.0 }] [expr { $first_y - 2 * $step }]]
foreach iterm $alarm_loads {
  $iterm connect $status_net
}
alarm_buffer alarm_port $net $alarm_x 1.0 $port_net

set_dont_touch [get_cells {alarm_repeater* alarm_port}]
set_dont_touch [get_nets [concat $alarm_nets [$port_net getName]]]

# ---------------------------------------------------------------- wire rule
create_ndr -name alarm_wide -width {M7 0.16} -spacing {M7 0.16}
foreach name [concat $alarm_nets [$port_net getName]] {
  assign_ndr -ndr alarm_wide -net $name
}
utl::info FLW 918 [format "droop alarm: 3 repeaters %.1f um apart and a port buffer" $step]
