# ============================================================================
# floorplan.tcl : die geometry shared by the rxs_top hooks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# ---------------------------------------------------------------- outline
set die       [$block getDieArea]
set die_w     [to_um [$die xMax]]
set die_h     [to_um [$die yMax]]
set core      [$block getCoreArea]
set core_llx  [to_um [$core xMin]]
set core_lly  [to_um [$core yMin]]
set core_urx  [to_um [$core xMax]]
set core_ury  [to_um [$core yMax]]

set slice_master [[ord::get_db] findMaster rxs_slice]
set slice_w      [to_um [$slice_master getWidth]]
set slice_h      [to_um [$slice_master getHeight]]

set spine_w       $::env(RXS_SPINE_WIDTH)
set slice_channel $::env(RXS_SLICE_CHANNEL)
set bottom_strip  $::env(RXS_BOTTOM_STRIP)

# Spine between the inner edges of the two columns
set spine_llx [expr { $core_llx + $slice_w }]
set spine_urx [expr { $spine_llx + $spine_w }]
set spine_x   [expr { ($spine_llx + $spine_urx) / 2.0 }]

# ---------------------------------------------------------------- slice places
# Pair k holds u_slice(2k) on the left (R0) and u_slice(2k+1) on the right
# (MY), so every pin edge faces the spine. Pair 0 is nearest the bottom
# strip. Slices sit on a 0.192 um grid in y, the common pitch of the M4 and
# M6 tracks, so the abstract's pins stay on the top's tracks.
set slice_pitch_y [expr { $slice_h + $slice_channel }]
set slice_places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rxs_slice" } {
    continue
  }
  if { ![regexp {(\d+)$} [$inst getName] -> number] } {
    utl::error FLW 911 "Slice [$inst getName] has no number in its name."
  }
  set pair [expr { $number / 2 }]
  set y    [snap [expr { $bottom_strip + $pair * $slice_pitch_y }] 0.192]
  if { $number % 2 == 0 } {
    dict set slice_places [$inst getName] [list $core_llx $y R0]
  } else {
    dict set slice_places [$inst getName] [list $spine_urx $y MY]
  }
}
if { [dict size $slice_places] != 8 } {
  utl::error FLW 912 "Found [dict size $slice_places] slices, expected 8."
}

# ---------------------------------------------------------------- strips
# Rows end 5 um short of the slices (the row halo)
set row_halo      $::env(RXS_ROW_HALO)
set first_row_y   [snap $bottom_strip 0.192]
set last_row_top  [expr { [snap [expr { $bottom_strip + 3 * $slice_pitch_y }] 0.192] + $slice_h }]
set strip_top     [expr { $first_row_y - $row_halo }]
set top_strip_box [list $core_llx [expr { $last_row_top + $row_halo }] $core_urx $core_ury]

# The foot of the spine holds the record queue over its pins, from the
# spine's left edge to 80 um into the right column. The rest of the bottom
# strip lies on either side.
set spine_foot_box   [list $spine_llx $core_lly [expr { $spine_urx + 80.0 }] $strip_top]
set bottom_left_box  [list $core_llx $core_lly $spine_llx $strip_top]
set bottom_right_box [list [expr { $spine_urx + 80.0 }] $core_lly $core_urx $strip_top]

# ---------------------------------------------------------------- sensor place
# Mid-spine, centred in the channel between pairs 1 and 2, pins facing down.
# Its origin goes on the 0.048 um grid, which puts its M4 pins on the M4
# tracks and under M5 tracks.
set sensor_inst   [$block findInst u_sensor]
set sensor_master [$sensor_inst getMaster]
set sensor_w      [to_um [$sensor_master getWidth]]
set sensor_h      [to_um [$sensor_master getHeight]]
set sensor_halo   $::env(RXS_SENSOR_HALO)

set channel_mid_y [expr { $bottom_strip + 2 * $slice_h + 1.5 * $slice_channel }]
set sensor_llx    [snap [expr { $spine_x - $sensor_w / 2.0 }] 0.048]
set sensor_lly    [snap [expr { $channel_mid_y - $sensor_h / 2.0 }] 0.048]
set sensor_urx    [expr { $sensor_llx + $sensor_w }]
set sensor_ury    [expr { $sensor_lly + $sensor_h }]

set keepout [list [expr { $sensor_llx - $sensor_halo }] [expr { $sensor_lly - $sensor_halo }] \
                  [expr { $sensor_urx + $sensor_halo }] [expr { $sensor_ury + $sensor_halo }]]

# Centre of a sensor pin in the die, from the master's pin shapes
proc sensor_pin_x { master llx pin_name } {
  set mterm [$master findMTerm $pin_name]
  set box   [$mterm getBBox]
  return [expr { $llx + [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
}

# ---------------------------------------------------------------- fabric stages
# The two fab_clk stages sit in the spine where the three hops share the
# die height in proportion to their time. The port hops keep 495 ps (in)
# and 475 ps (out) of the 1 ns period after the 450 ps port delay, the
# uncertainty and the register, and the middle hop 900 ps. At thirds of the
# die the input hop missed by 60 ps at sign-off (top-signoff-1).
set fabric_stage_y [list [expr { 0.265 * $die_h }] [expr { 0.745 * $die_h }]]
