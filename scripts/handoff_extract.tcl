# ============================================================================
# handoff_extract.tcl : parasitics of a routed level from its DEF
# ============================================================================

foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_RC_RULES) $::env(HANDOFF_RC_SETTINGS)] {
  if { ![file exists $file] } {
    utl::error FLW 971 "handoff_extract: missing $file"
  }
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# The LEF gives the cuts no resistance, so each via would count as a short.
# The platform's RC settings give it in kohm a cut.
set channel [open $::env(HANDOFF_RC_SETTINGS)]
set cuts 0
foreach line [split [read $channel] \n] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kohms * 1000.0 }]
    incr cuts
  }
}
close $channel
if { $cuts == 0 } {
  utl::error FLW 972 "handoff_extract: no cut resistance in $::env(HANDOFF_RC_SETTINGS)"
}

read_def $::env(HANDOFF_DEF)

# ---------------------------------------------------------------- extraction
# The kit's rules hold one density model, so this one extraction serves SS,
# TT and FF alike
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF_OUT)
utl::info FLW 973 "handoff_extract: [[ord::get_db_block] getName], $cuts cut layers, written to $::env(HANDOFF_SPEF_OUT)"
