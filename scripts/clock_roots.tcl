# ============================================================================
# clock_roots.tcl : top clk flops grouped by their tree root
# ============================================================================

# Each flop of the top on clk is traced up its clock network to the first
# cell of the hand-placed trunk (clk_*_root, clk_*_free, clk_tap*) or to a
# clock gate, and the arrivals of each group are reported against the mean
# of every flop, as the skew target takes it.
foreach file $::env(ROOTS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(ROOTS_NETLIST)
link_design rxs_top
read_spef $::env(ROOTS_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ROOTS_SDC)
set_propagated_clock [all_clocks]

proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if { [get_property $other direction] eq "output" } {
      return $other
    }
  }
  return ""
}

# The root of a flop: the trunk cell or clock gate nearest above it
proc root_of { clock_pin } {
  set pin $clock_pin
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $pin]
    if { $driver eq "" } {
      return port
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if { [regexp {^(clk_(bottom|top|spine[0-9]+)_(root|free)|clk_tap[0-9])$} $name] } {
      return $name
    }
    if { [string match ICG* [get_property $cell ref_name]] } {
      set gate_root [root_of [get_pins $name/CLK]]
      return "$gate_root gate"
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      return $name
    }
    set pin [lindex $inputs 0]
  }
  return unknown
}

set times {}
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property [get_lib_cells -of_objects $cell] is_memory] || [get_property $cell ref_name] eq "rxs_slice" } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set time  [expr { ($early + $late) / 2.0 }]
  lappend times $time
  dict lappend groups [root_of $pin] [list $time [get_full_name $pin]]
}
set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
puts [format "clk: %d flops of the top, mean arrival %.1f ps" [llength $times] $mean]
puts [format "%-28s %6s %9s %9s %9s %s" root flops min_ps mean_ps max_ps "farthest flop (ps from the mean)"]
foreach root [lsort [dict keys $groups]] {
  set values [lmap item [dict get $groups $root] { lindex $item 0 }]
  set far_item [lindex [lsort -real -decreasing -index 0 [lmap item [dict get $groups $root] {
    list [expr { abs([lindex $item 0] - $mean) }] [lindex $item 1] [lindex $item 0] }]] 0]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %s (%+.1f)" $root [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::max {*}$values] [lindex $far_item 1] [expr { [lindex $far_item 2] - $mean }]]
}
