# ============================================================================
# macro_place.tcl : address cache SRAMs in two facing columns
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27

# ---------------------------------------------------------------- find SRAMs
# SRAM 2p+h holds pool p and ring half h. The index is the first number in the
# instance name, which the generate loop of the cache unit gives.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  if { ![regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index] } {
    utl::error FLW 920 "no SRAM index in [$inst getName]"
  }
  dict set srams $index $inst
}
if { [lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5} } {
  utl::error FLW 921 "SRAM indices are [dict keys $srams], expected 0 to 5"
}

set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr { double([$sram_master getWidth]) / $dbu }]
set sram_height [expr { double([$sram_master getHeight]) / $dbu }]

# ---------------------------------------------------------------- columns
# The pins of a fakeram lie on its west edge. The inner column (half 1) stands
# R0 against the east core edge, which faces the spine, so its pins face west
# into the band. The outer column (half 0) is mirrored against the west edge,
# so its pins face east. Both sit flush, since a row beside them would be
# shorter than a tap needs.
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]

set outer_x $core_lx
set inner_x [expr { $core_ux - $sram_width }]

# ---------------------------------------------------------------- rows of pools
# One pool per row, so its two halves face each other across the band and a
# read of either half meets in the middle. Pool 0 is at the top, next to the
# descriptor pins. Rows are two row heights apart, which the halo fills.
set gap [expr { 2 * $row_height }]
set stack [expr { 3 * $sram_height + 2 * $gap }]
set stack_ly [expr { $core_ly + floor(($core_uy - $core_ly - $stack) / 2.0 / $row_height) * $row_height }]

# Read pins lie in the bottom quarter of an SRAM. Pool 2 stands upside down,
# so its read pins face those of pool 1 and the read words of all three
# pools meet in the middle of the band. Upright, it drew the read logic
# below pool 1, and the words of pools 0 and 1 overflowed the band there.
set orients { {MY R0} {MY R0} {R180 MX} }

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

for { set pool 0 } { $pool < 3 } { incr pool } {
  set y [expr { $stack_ly + (2 - $pool) * ($sram_height + $gap) }]
  foreach half {0 1} x [list $outer_x $inner_x] orient [lindex $orients $pool] {
    set inst [dict get $srams [expr { 2 * $pool + $half }]]
    $inst setOrient $orient
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]

    # The router reaches a pin only on a track of its layer, so the SRAM
    # moves down until its M4 pins sit on the M4 tracks
    set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set offset [expr { ($pin_y - $m4_origin) % $m4_step }]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) - $offset }]
    $inst setPlacementStatus FIRM
    utl::info FLW 922 [format "%-40s pool %d half %d at %8.3f %8.3f %s" \
      [$inst getName] $pool $half $x [expr { double([lindex [$inst getLocation] 1]) / $dbu }] $orient]
  }
}
