# ============================================================================
# handoff_check_flat.tcl : hand-off netlist, SPEF and SDC timed alone
# ============================================================================

set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set dir    $::env(CHECK_DIR)
set sdc    $dir/${level}_${mode}_$corner.sdc

proc check { name status detail } {
  puts "CHECK $::level.$::corner.$::mode.$name $status $detail"
}

foreach file [concat $::env(CHECK_LIBERTY) $dir/$level.v $dir/$level.spef $sdc] {
  if { ![file exists $file] } {
    check inputs FAIL "missing $file"
    exit 1
  }
}

# ---------------------------------------------------------------- stand-alone SDC
# The file must not reach back into the project for its reference registers
set channel [open $sdc]
set text [read $channel]
close $channel
if { [regexp -line {^\s*(source|read_sdc|include)\s} $text] } {
  check sdc.standalone FAIL "$sdc sources another file"
} else {
  check sdc.standalone PASS "no file sourced"
}

# ---------------------------------------------------------------- design
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $dir/$level.v
link_design $level
read_spef $dir/$level.spef
read_sdc $sdc

# ---------------------------------------------------------------- slack
# The worst path of every path group, and the worst of those
foreach side {max min} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if { [llength $slacks] == 0 } {
    check worst_$side FAIL "no constrained path"
    continue
  }
  puts [format "RESULT %s.%s.%s worst_%s %.1f" $level $corner $mode $side [tcl::mathfunc::min {*}$slacks]]
}

# Worst slack through each port, for the comparison with the model. A port
# that starts or ends no constrained path has none. OpenSTA's port slack
# property gives such a port a figure against a required time of zero.
proc port_slack { port side } {
  if { [get_property $port direction] eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set channel [open $::env(CHECK_OUT) w]
puts $channel "port\tdirection\tslack_max\tslack_min"
foreach port [get_ports *] {
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach side {max min} {
    lappend row [port_slack $port $side]
  }
  puts $channel [join $row \t]
}
close $channel

puts "handoff_check: $level $corner $mode done"
