# ============================================================================
# flat_timing_estimate.tcl : top netlist and estimated parasitics from placement
# ============================================================================

# The wire values are in Liberty's units, so the libraries come first
foreach file $::env(ESTIMATE_LIBERTY) {
  read_liberty $file
}
read_db $::env(ESTIMATE_DB)

# ---------------------------------------------------------------- netlist
# Taps, fillers and decaps carry no signal and have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]] ||
         $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)

# ---------------------------------------------------------------- parasitics
# Clock wires as the tree was built, on M5
source $::env(ESTIMATE_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

write_def $::env(ESTIMATE_DEF)
