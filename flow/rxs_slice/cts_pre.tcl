# ============================================================================
# cts_pre.tcl : clock wire values and SRAM clock pins before the tree
# ============================================================================

# ---------------------------------------------------------------- clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. M5's values keep the builder from sizing for wire it will not
# get.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# Left on the clock, the SRAMs get a macro tree of their own, balanced to
# their Liberty insertion delay and well apart from the flops that feed
# them. They are taken off here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 960 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock"
