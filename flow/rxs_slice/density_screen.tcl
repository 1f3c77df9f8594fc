# ============================================================================
# density_screen.tcl : cell density screen where the read words meet
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x $::env(SLICE_HALO_X)

# ---------------------------------------------------------------- read pins
# SRAMs 2 to 5 hold pools 1 and 2, whose read pins face each other at the
# middle of the stack
set band_lx [$core xMin]
set band_ux [$core xMax]
set read_ly 1e12
set read_uy -1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] == [$core xMin] } {
    set band_lx [expr { max($band_lx, [$box xMax]) }]
  } else {
    set band_ux [expr { min($band_ux, [$box xMin]) }]
  }
  if { ![regexp {\[([2-5])\]} [string map {\\ {}} [$inst getName]]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match {rd_out*} [[$iterm getMTerm] getName]] } {
      set pin [$iterm getBBox]
      set read_ly [expr { min($read_ly, [$pin yMin]) }]
      set read_uy [expr { max($read_uy, [$pin yMax]) }]
    }
  }
}
if { $read_ly > $read_uy } {
  utl::error FLW 940 "no read pins found on SRAMs 2 to 5"
}

# ---------------------------------------------------------------- screen
# Global placement keeps the band at 30% of cells over these pins and the
# 8 um below them, where the trial route of the placed slice overflowed,
# so that the read words cross it on free tracks. The screen is taken
# away before legalization.
set screen_lx [expr { double($band_lx) / $dbu + $halo_x }]
set screen_ux [expr { double($band_ux) / $dbu - $halo_x }]
set screen_ly [expr { double($read_ly) / $dbu - 8.0 }]
set screen_uy [expr { double($read_uy) / $dbu }]
create_blockage -region [list $screen_lx $screen_ly $screen_ux $screen_uy] -max_density 30
utl::info FLW 941 [format "density screen of 30%% over %.1f %.1f %.1f %.1f" \
  $screen_lx $screen_ly $screen_ux $screen_uy]

# ---------------------------------------------------------------- regions
source [file join [file dirname [info script]] place_regions.tcl]
