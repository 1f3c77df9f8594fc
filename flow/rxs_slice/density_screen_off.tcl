# ============================================================================
# density_screen_off.tcl : screen removed before legalization
# ============================================================================

# Legalization treats a partial blockage as a hard one and fails on the taps
# under it, so every screen goes once global placement is done
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 942 "$removed density screens removed"
