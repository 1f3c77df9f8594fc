# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_DB)

# Cells without a signal pin (taps, fill, decaps) have no logic to compare
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
