# ============================================================================
# cts_post.tcl : register trees balanced to the slices, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- slice insertion
# Latency from a slice's clk pin to the mean late arrival at its flops at
# SS. The slice writes that mean beside its slow view for an ideal edge,
# and the view's max_clock_tree_path arc adds what the pin's slew costs.
# The midpoint of the view's two clock tree arcs had stood in, but their
# ends are an SRAM tap and the latest leaf, and it put the top's registers
# 35 ps before the slices' in flat timing (top-route-10). RXS_SLICE_INSERTION (ps)
# overrides it.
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
# target. Each buffer's delay is timed, not assumed. The last buffer is
# taken out again where it leaves the arrival further from the target than
# before: at the head of a large branch one BUFx4 added up to 80 ps and
# overshot by 40 ps (top-route-10).
set ::rxs_pad_cell BUFx4_ASAP7_75t_R

# The last buffer drives the net's loads, and the previous driver drives
# the buffer's input net. insert_buffer appends a number to the names it is
# given, so the buffer is found as the driver of the loads.
proc unpad { net_name } {
  set block [ord::get_db_block]
  set loads [$block findNet $net_name]
  set buffer ""
  set feed ""
  foreach iterm [$loads getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }
  global_route -start_incremental
  foreach iterm [$feed getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $loads
    }
  }
  foreach bterm [$feed getBTerms] {
    $bterm disconnect
    $bterm connect $loads
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $feed
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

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
    insert_buffer -buffer_cell $::rxs_pad_cell -net $net_name -buffer_name ${net_name}_pad$added \
      -net_name ${net_name}_padded$added \
      -location [list [to_um $x] [to_um $y]]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set before $arrival
    set arrival [latest_arrival $groups]
    if { abs($arrival - $target) > abs($before - $target) } {
      unpad $net_name
      set arrival $before
      break
    }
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

set ::rxs_slice_view $::env(RXS_SLICE_VIEWS)/rxs_slice_slow.lib
set clock_file [file rootname $::rxs_slice_view].clock
set channel [open $clock_file]
set clock_text [read $channel]
close $channel
if { ![regexp {mean_flop_arrival ([0-9.]+)} $clock_text -> ::rxs_slice_mean]
     || ![regexp {clk_slew ([0-9.]+)} $clock_text -> ::rxs_slice_slew] } {
  utl::error FLW 946 "no mean flop arrival in $clock_file"
}

proc slice_insertion { pin } {
  if { [info exists ::env(RXS_SLICE_INSERTION)] && $::env(RXS_SLICE_INSERTION) ne "" } {
    return $::env(RXS_SLICE_INSERTION)
  }
  set slew [get_property $pin slew_max_rise]
  return [expr { $::rxs_slice_mean + [view_arc $::rxs_slice_view $slew max_clock_tree_path]
                 - [view_arc $::rxs_slice_view $::rxs_slice_slew max_clock_tree_path] }]
}

proc slice_target { } {
  set targets {}
  foreach pin [get_pins u_slice*/clk] {
    lappend targets [expr { [get_property $pin arrival_max_rise] + [slice_insertion $pin] }]
  }
  return [expr { [tcl::mathop::+ {*}$targets] / [llength $targets] }]
}

foreach pin [get_pins u_slice*/clk] {
  utl::info FLW 943 [format "%s tap %.1f ps, insertion %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [slice_insertion $pin]]
}
set target [slice_target]

# Where a strip's registers cannot be clocked that early, the slice taps are
# padded instead, up to the latest strip branch
set natural -1e9
dict for {strip roots} $::rxs_register_roots {
  lassign $roots root free gates
  set natural [expr { max($natural, [latest_arrival [lmap branch [list $free {*}$gates] { clock_sinks $branch }]]) }]
}
set padding 0
if { $natural > $target + 10.0 } {
  foreach pair {0 1 2 3} {
    set pins [get_pins [list u_slice[expr { 2 * $pair }]/clk u_slice[expr { 2 * $pair + 1 }]/clk]]
    set insertion [slice_insertion [lindex $pins 0]]
    incr padding [pad_net clk_tap$pair [list $pins] [expr { $natural - $insertion }]]
  }
  set target [slice_target]
}
utl::info FLW 944 [format "clk register target %.1f ps, strips at least %.1f ps" $target $natural]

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

# The scan inputs are repaired for 15 ps more hold, because scan_in[8]
# into the record queue kept 1.7 ps short at FF at sign-off (top-route-13).
# A margin on every shift path instead put a delay cell on the chain's jump
# between the fabric stages, which function mode times at 1 GHz, and that
# path then missed setup by 7.4 ps (top-route-14).
set chain 0
foreach clock {clk clk clk clk clk clk clk clk clk axi_clk fab_clk sns_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -min -15 [get_ports "scan_in\[$chain\]"]
  incr chain
}
repair_timing_helper -hold
detailed_placement

set ::SIGNOFF_MODE func
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_clock_skew -digits 1

# ---------------------------------------------------------------- port hold margin
# Flat timing counts the top's clk ports from the mean arrival of every
# register, the slices' included. With the trees balanced at SS, that mean
# runs 18 to 20 ps after the top's own at FF, where the top's tree is
# mostly wire and scales less than the slices' (top-route-10 and -12). The
# clk outputs are repaired for 30 ps more hold, since the route took up to
# 10 ps of a 20 ps margin, and the constraints are read again after the
# repair.
set port_hold_offset 30
set clk_outputs [get_ports {desc_ready rec_valid rec_data* pause_queue* refill_req_valid refill_req_qid*
                            refill_req_pool* refill_req_tag* refill_rsp_ready}]
set_output_delay {*}[at_mean_arrival clk] -min [expr { -$port_hold_offset }] $clk_outputs

# ---------------------------------------------------------------- repair
repair_timing_helper
read_sdc $::env(RXS_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
