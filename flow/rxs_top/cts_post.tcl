# ============================================================================
# cts_post.tcl : register trees balanced to the slices, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- slice insertion
# Latency from a slice's clk pin to its registers at SS, taken midway
# between the min_clock_tree_path and max_clock_tree_path arcs of the
# slice's slow view at the pin's slew. The slice's registers spread over
# 147 ps, and balanced to the latest of them the top's registers came
# about 80 ps after the slices' mean in flat timing, where the port
# budgets count from the mean of all registers (top-route-5).
# RXS_SLICE_INSERTION (ps) overrides it.
proc view_arc { file slew timing_type } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern "timing_type : $timing_type;"
  append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if { ![regexp $pattern $text -> template values] } {
    utl::error FLW 940 "No $timing_type in $file"
  }
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> index
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr { $i - 1 }]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr { $i - 1 }]]
  set d1 [lindex $delays $i]
  return [expr { $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0) }]
}

# ---------------------------------------------------------------- register sinks
# Register clock pins below a net, through buffers, inverters and clock
# gates
proc clock_sinks { net_name } {
  set sinks {}
  set queue [list [[ord::get_db_block] findNet $net_name]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc latest_arrival { groups } {
  set latest -1e9
  foreach pins $groups {
    set latest [expr { max($latest, [mean_arrival $pins]) }]
  }
  return $latest
}

# ---------------------------------------------------------------- padding
# Buffers go in one at a time after the driver of the net, until the pins'
# mean arrival (or the latest group's) comes within half a buffer of the
# target. Each buffer's delay is timed, not assumed.
proc pad_net { net_name groups target } {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set step 20.0
  set added 0
  set arrival [latest_arrival $groups]
  while { $target - $arrival > $step / 2.0 } {
    global_route -start_incremental
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net_name -buffer_name ${net_name}_pad$added \
      -net_name ${net_name}_padded$added \
      -location [list [to_um $x] [to_um $y]]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set before $arrival
    set arrival [latest_arrival $groups]
    set step [expr { max(5.0, $arrival - $before) }]
    incr added
    if { $added > 40 } {
      utl::error FLW 941 "$net_name needs more than 40 buffers to reach [format %.1f $target] ps"
    }
  }
  utl::info FLW 942 [format "%-40s %2d buffers, %7.1f ps against %7.1f" $net_name $added $arrival $target]
  return $added
}

# A gated branch is padded ahead of its clock gate. Padded behind it, the
# gate saw the edge 335 ps before its registers did, and the enable from
# refill_rsp_valid lost that time (top-route-5 at the global route). The
# gate's clock pin gets a net of its own, which pad_net then lengthens.
proc gate_feed { gated_net index } {
  set block [ord::get_db_block]
  set gate ""
  foreach iterm [[$block findNet $gated_net] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  lassign [$gate getLocation] x y
  global_route -start_incremental
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$gate getName]/CLK] \
    -buffer_name clk_gate_feed$index -net_name clk_gate_feed$index \
    -location [list [to_um $x] [to_um $y]]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  return [[[$gate findITerm CLK] getNet] getName]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ---------------------------------------------------------------- clock wires
# The trunk is mostly wire, which the placement's estimate prices well
# below what the routed layers give. The clock arrivals are read on a
# global route, which the global route step makes again.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# ---------------------------------------------------------------- balance
# The top's clk registers must see the edge when the slices' registers do:
# at a tap's arrival plus the slice's insertion. Each strip root is padded
# until its latest branch reaches that. The gated branches come out of the
# tree builder with latencies up to 70 ps apart, so every branch of both
# strips is then padded up to the latest one, which keeps the registers on
# port paths together.

set slice_pins [get_pins u_slice*/clk]
set slice_view [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *rxs_slice_slow.lib] 0]
set targets {}
foreach pin $slice_pins {
  if { [info exists ::env(RXS_SLICE_INSERTION)] && $::env(RXS_SLICE_INSERTION) ne "" } {
    set insertion $::env(RXS_SLICE_INSERTION)
  } else {
    set slew [get_property $pin slew_max_rise]
    set insertion [expr { ([view_arc $slice_view $slew min_clock_tree_path]
                           + [view_arc $slice_view $slew max_clock_tree_path]) / 2.0 }]
  }
  lappend targets [expr { [get_property $pin arrival_max_rise] + $insertion }]
  utl::info FLW 943 [format "%s tap %.1f ps, insertion %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $insertion]
}
set target [expr { [tcl::mathop::+ {*}$targets] / [llength $targets] }]
utl::info FLW 944 [format "clk register target %.1f ps, taps %.1f to %.1f ps" $target \
  [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets]]

set padding 0
set branches {}
dict for {strip roots} $::rxs_register_roots {
  lassign $roots root free gates
  set groups [lmap branch [list $free {*}$gates] { clock_sinks $branch }]
  incr padding [pad_net $root $groups $target]
  foreach branch [list $free {*}$gates] pins $groups {
    dict set branches $branch $pins
  }
}
set level [expr { max($target, [latest_arrival [dict values $branches]]) }]
set gate_index 0
dict for {branch pins} $branches {
  if { [mean_arrival $pins] > $level - 10.0 } {
    continue
  }
  if { [string match *_free_out $branch] } {
    incr padding [pad_net $branch [list $pins] $level]
  } else {
    set feed [gate_feed $branch $gate_index]
    incr gate_index
    incr padding [expr { 1 + [pad_net $feed [list $pins] $level] }]
  }
}

# axi_clk is padded at the root of its tree
set bottom_pins [clock_sinks [lindex [dict get $::rxs_register_roots bottom] 0]]
set axi_target [mean_arrival $bottom_pins]
incr padding [pad_net axi_clk_root_out [list [clock_sinks axi_clk_root_out]] $axi_target]

# The lower fabric stage is padded to the upper one
set upper [mean_arrival [clock_sinks fab_stage2_root_out]]
incr padding [pad_net fab_stage1_root_out [list [clock_sinks fab_stage1_root_out]] $upper]

utl::info FLW 945 "clock balance: $padding buffers"
detailed_placement

# ---------------------------------------------------------------- constraints
# Port delays count from the mean arrival at the registers, which only the
# built tree gives. From here on the steps work in the sign-off modes. The
# SDC's flow mode bounds scan_en and test_mode by a period less that mean
# arrival, about 170 ps for wires that cross the die, and with those ends
# far out of reach repair spent little on the rest. The shift mode is read
# first and its hold repaired, which covers the scan paths. The function
# mode read after it replaces its clocks, port delays and case analysis,
# and stays for setup and hold in every later step.
set ::clock_tree_built 1
global_route -congestion_iterations 30 -allow_congestion

set ::SIGNOFF_MODE shift
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement

set ::SIGNOFF_MODE func
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_clock_skew -digits 1

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
