# ============================================================================
# route_post.tcl : threshold swap and supply pins of the routed top
# ============================================================================

# ---------------------------------------------------------------- threshold swap
# Timing repair reaches for SLVT on the long spine wires, and the routed top
# held 40% SLVT cells against the specification's 32% (top-signoff-2). Each
# SLVT cell whose worst path keeps the setup margin as LVT is swapped, the
# cells with the most slack first, until the share is met. LVT has the same
# footprint and pins, so the routing stays as it is.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_margin $::env(RXS_SETUP_MARGIN)
set vt_share  0.30

set logic_cells {}
set slvt_cells  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![[$inst getMaster] isFiller]
       && ![string match TAPCELL* $master] && ![string match DECAP* $master] } {
    lappend logic_cells $inst
    if { $vt eq "SL" && ![$inst isDoNotTouch] } {
      lappend slvt_cells $inst
    }
  }
}
set limit [expr { int($vt_share * [llength $logic_cells]) }]

# Pin slacks read in the time unit of the constraints (ps)
proc worst_pin_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if { [string is double -strict $slack] && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

set ranked {}
foreach inst $slvt_cells {
  lappend ranked [list [worst_pin_slack $inst] $inst]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

set slvt_count [llength $slvt_cells]
set swapped 0
set kept 0
foreach item $ranked {
  if { $slvt_count <= $limit } {
    break
  }
  lassign $item slack inst
  if { $slack < $vt_margin } {
    break
  }
  set old_name [[$inst getMaster] getName]
  regsub {_SL$} $old_name {_L} lvt_name
  if { [get_lib_cells -quiet */$lvt_name] eq "" } {
    continue
  }
  replace_cell [$inst getName] $lvt_name
  if { [worst_pin_slack $inst] < $vt_margin } {
    replace_cell [$inst getName] $old_name
    incr kept
  } else {
    incr swapped
    incr slvt_count -1
  }
}
utl::info FLW 960 [format "threshold swap: %d SLVT cells to LVT, %d kept, SLVT %d of %d logic cells (%.1f%%)" \
  $swapped $kept $slvt_count [llength $logic_cells] [expr { 100.0 * $slvt_count / [llength $logic_cells] }]]

# ---------------------------------------------------------------- supply pins
# Cells that the hooks added after the grid (repeaters, clock roots, gate
# feeds) had no supply net in the database, which sign-off's drop check
# refused (top-signoff-2).
global_connect
