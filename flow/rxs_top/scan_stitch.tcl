# ============================================================================
# scan_stitch.tcl : top scan chains 8 to 11 by clock
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# ---------------------------------------------------------------- first placement
# The pins are fixed from the floorplan, so the flow skips this placement.
# A quick one without timing gives the flop positions that order the chains.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ---------------------------------------------------------------- one chain a clock
# Chains 0 to 7 run through the slices. Every scan flop of the top must fall
# in exactly one of the chains below.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [scan::flops {*_sync.first_stage*}] {
  dict set scan_flops [$inst getName] $inst
}
set chained 0
foreach {chain clock} {8 clk 9 axi_clk 10 fab_clk 11 sns_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [dict exists $scan_flops $name] } {
      lappend flops [dict get $scan_flops $name]
    }
  }
  # Flops behind one clock gate stay together in the chain, which keeps
  # each shift path within one branch of the tree. Across branches the
  # skew between them needed hold buffers on nearly every shift path.
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {branch members} $branches {
    set y_sum 0
    foreach inst $members {
      incr y_sum [lindex [$inst getLocation] 1]
    }
    lappend ranked [list [expr { $y_sum / [llength $members] }] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 $ranked] {
    lappend order {*}[scan::order_by_location [lindex $item 1] "scan_in\[$chain\]" 10.0]
  }
  scan::stitch "scan_in\[$chain\]" "scan_out\[$chain\]" $order
  incr chained [llength $flops]
}
if { $chained != [dict size $scan_flops] } {
  utl::error FLW 916 "$chained of [dict size $scan_flops] scan flops are in a chain."
}
