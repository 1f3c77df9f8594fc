# ============================================================================
# flat_timing.tcl : timing of one level, corner and mode
# ============================================================================

set level  $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set mode   $::env(SIGNOFF_MODE)
set tag    "$level.$corner.$mode"

proc target { name value limit } {
  if { $value eq "-" } {
    set status FAIL
  } elseif { $limit eq "none" } {
    set status PASS
  } else {
    regexp {^(<=|>=)(.+)$} $limit -> relation bound
    set status [expr { ($relation eq "<=" ? $value <= $bound : $value >= $bound) ? "PASS" : "FAIL" }]
  }
  if { $value ne "-" } {
    set value [format %.1f $value]
  }
  puts "TARGET $::tag.$name $value $limit $status"
}

# Properties give "" or an infinity where no path reaches a pin
proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

# ---------------------------------------------------------------- inputs
set inputs [concat $::env(TIMING_LIBERTY) $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $::env(TIMING_SDC)]
if { $level eq "flat" } {
  lappend inputs $::env(TIMING_BLOCK_SPEF)
}
if { $mode eq "func" && $level in {flat slice} } {
  lappend inputs $::env(TIMING_BUDGETS)
}
foreach file $inputs {
  if { ![file exists $file] } {
    puts "flat_timing: missing input $file"
    target inputs - present
    exit 1
  }
}

# ---------------------------------------------------------------- budget table
# The pin groups are held to the budgets of the product being timed. The
# table names the product whose constraints it was written from.
if { $mode eq "func" && $level in {flat slice} } {
  set table_product ""
  set channel [open $::env(TIMING_BUDGETS)]
  while { [gets $channel line] >= 0 } {
    regexp {^# product (\S+)$} $line -> table_product
  }
  close $channel
  puts "budget table: $table_product, from $::env(TIMING_BUDGETS)"
  if { $table_product ne $::env(TIMING_PRODUCT) } {
    puts "flat_timing: the budget table is ${table_product}'s, not $::env(TIMING_PRODUCT)'s"
    target budget_table - $::env(TIMING_PRODUCT)
    exit 1
  }
}

foreach file $::env(TIMING_LIBERTY) {
  read_liberty $file
}
foreach file $::env(TIMING_NETLISTS) {
  read_verilog $file
}
link_design $::env(TIMING_DESIGN)

# ---------------------------------------------------------------- parasitics
read_spef $::env(TIMING_SPEF)

set block_name $::env(TIMING_BLOCK)
set blocks {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq $block_name } {
    lappend blocks [get_full_name $cell]
  }
}
if { $level eq "flat" } {
  foreach block $blocks {
    read_spef -path $block $::env(TIMING_BLOCK_SPEF)
  }
}
report_parasitic_annotation

# ---------------------------------------------------------------- constraints
# The port budgets follow the built tree, as they do at sign-off. The SDC
# runs at global level and sets names of its own (mode, period, clock).
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- registers
# Macros are no sinks of a tree. The SRAM's Liberty does not mark it as a
# macro, so the macros are named.
proc is_macro { cell } {
  return [expr { [get_property $cell ref_name] in $::env(TIMING_MACROS) }]
}

proc owner { name } {
  foreach block $::blocks {
    if { [string first "$block/" $name] == 0 } {
      return $block
    }
  }
  return [expr { $::level eq "flat" ? "top" : $::level }]
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}

# ---------------------------------------------------------------- path groups
if { $level eq "flat" } {
  foreach {side delay} {setup max hold min} {
    foreach group [concat $clock_names {{path delay} asynchronous {gated clock}}] {
      set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      if { [llength $ends] == 0 } {
        if { $group in $clock_names } {
          target $side.[string map {" " _} $group].wns - >=0
        }
        continue
      }
      set label [string map {" " _} $group]
      target $side.$label.wns [get_property [lindex $ends 0] slack] >=0

      set tns 0.0
      foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set tns [expr { $tns + [get_property $end slack] }]
      }
      target $side.$label.tns $tns >=0
    }
  }
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}

# ---------------------------------------------------------------- droop alarm
# The alarm must reach its port within 250 ps of the sensor pin. The data
# arrival is the figure, because the pin has no clock. The timer's methods
# give seconds, its properties the library's unit.
if { $level eq "flat" } {
  set ends [find_timing_paths -from [get_pins u_sensor/alarm] -to [get_ports droop_alarm] -path_delay max]
  if { [llength $ends] == 0 } {
    target alarm - <=250
  } else {
    target alarm [expr { [[lindex $ends 0] data_arrival_time] * 1e12 }] <=250
    report_checks -from [get_pins u_sensor/alarm] -to [get_ports droop_alarm] -path_delay max -digits 2
  }
}

# ---------------------------------------------------------------- fabric ports
if { $level eq "flat" } {
  foreach {name direction} {fabric_in -from fabric_out -to} {
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths $direction [get_ports $name*] -path_delay $delay -group_path_count 1]
      if { [llength $ends] == 0 } {
        target $name.$side - >=0
      } else {
        target $name.$side [get_property [lindex $ends 0] slack] >=0
      }
    }
    report_checks $direction [get_ports $name*] -path_delay max -digits 2
  }
}

# ---------------------------------------------------------------- clock arrivals
# Midway between early and late arrival of the rising edge, at every flop
proc arrivals { clock } {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [is_macro [get_cells -of_objects $pin]] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if { [finite $early] && [finite $late] } {
      dict set found [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
    }
  }
  return $found
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# ---------------------------------------------------------------- clock skew
# Skew is the largest distance of a flop's arrival from its clock's mean.
# Sign-off holds the registers on port paths of each level within 5% of
# the period (30 ps at least). The same bound is applied here to every
# flop, and to both levels timed together.
if { $mode eq "func" } {
  foreach clock $clock_names {
    set bound [format %.1f [expr { max(0.05 * [get_property [get_clocks $clock] period], 30.0) }]]
    set found [arrivals $clock]
    if { [dict size $found] == 0 } {
      target insertion.$clock - none
      target skew.$clock - <=$bound
      continue
    }
    set times  [dict values $found]
    set centre [mean $times]
    set far 0.0
    foreach time $times {
      set far [expr { max($far, abs($time - $centre)) }]
    }
    target insertion.$clock $centre none
    target skew.$clock $far <=$bound
    puts [format "clock %-8s %6d flops, arrival %.1f to %.1f ps" $clock [dict size $found] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    if { $level eq "flat" } {
      set by_owner {}
      dict for {pin time} $found {
        dict lappend by_owner [owner $pin] $time
      }
      dict for {name values} $by_owner {
        puts [format "  %-9s %6d flops, mean %.1f ps" $name [llength $values] [mean $values]]
      }
    }
  }
}

# ---------------------------------------------------------------- SRAM clocks
# Every SRAM is clocked ahead of its slice's flops on purpose, by a tap
# chosen for a lead of 40 ps at SS. The lead is the slice's mean flop
# arrival less the SRAM's, held to 40 +/- 30 ps at SS (the plan, section 6)
# and only reported at FF, where every delay is shorter.
set sram_lead_window [expr { $corner eq "ss" ? {>=10 <=70} : {none none} }]
if { $mode eq "func" && $level in {flat slice} } {
  set flops [arrivals clk]
  set leads {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] ne "fakeram7_64x256" } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend leads [owner [get_full_name $pin]] [expr { ($early + $late) / 2.0 }]
  }
  set owners [expr { $level eq "flat" ? $blocks : [list $level] }]
  foreach name $owners {
    set times {}
    dict for {pin time} $flops {
      if { [owner $pin] eq $name } {
        lappend times $time
      }
    }
    set label [expr { $level eq "flat" ? "[string range $name 2 end]." : "" }]
    if { ![dict exists $leads $name] || [llength $times] == 0 } {
      target sram_lead.${label}least - [lindex $sram_lead_window 0]
      target sram_lead.${label}most - [lindex $sram_lead_window 1]
      continue
    }
    set centre [mean $times]
    set values [lmap time [dict get $leads $name] { expr { $centre - $time } }]
    target sram_lead.${label}least [tcl::mathfunc::min {*}$values] [lindex $sram_lead_window 0]
    target sram_lead.${label}most [tcl::mathfunc::max {*}$values] [lindex $sram_lead_window 1]
    puts [format "  %-9s SRAM leads %s ps" $name [join [lmap value $values { format %.1f $value }] " "]]
  }
}

# ---------------------------------------------------------------- slice ports
# Each spine hop is split at the slice pin. The slice constraints give each
# pin group a budget, the top's side of the hop from the slice's mean clock
# arrival, and leave the slice the rest of the period less the setup
# uncertainty. On the worst path to each endpoint through a group's pins,
# the share of the launching side runs from the slice's mean arrival to the
# data at the slice's first or last cell on the path. The capturing side
# takes the rest of the period less the setup uncertainty and the slack.
# Only the clk group is searched.
#
# The paths are read back from the timer's JSON report, one field a line,
# because its path objects were seen to lose their pins after a few
# searches. Times there are in seconds to four digits, so the shares are
# good to about 1 ps.
proc read_checks { file } {
  set checks {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {"type": "(check|output_delay)"} $line] } {
      set section none
      set points {}
      set clock_points {}
      set pin ""
      set net ""
      set fields {}
    } elseif { [regexp {"(source_path|target_clock_path)": \[} $line -> section] } {
    } elseif { [regexp {"pin": "(.*)",?$} $line -> pin] } {
      set net $pin
    } elseif { [regexp {"net": "(.*)",?$} $line -> net] } {
    } elseif { [regexp {"arrival": ([-0-9.eE+]+)} $line -> time] } {
      if { $section eq "source_path" } {
        lappend points [list $pin [expr { $time * 1e12 }] $net]
      } elseif { $section eq "target_clock_path" } {
        lappend clock_points [expr { $time * 1e12 }]
      }
    } elseif { [regexp {"(crpr|margin|required_time)": ([-0-9.eE+]+)} $line -> key time] } {
      dict set fields $key [expr { $time * 1e12 }]
    } elseif { [regexp {"slack": ([-0-9.eE+]+)} $line -> time] } {
      dict set fields slack [expr { $time * 1e12 }]
      dict set fields points $points
      dict set fields capture [lindex $clock_points end]
      lappend checks $fields
    }
  }
  close $channel
  return $checks
}

# The capture clock path starts at the edge, one period after the launch
proc setup_uncertainty { check period } {
  return [expr { $period + [dict get $check capture] + [dict get $check crpr] - [dict get $check margin]
                 - [dict get $check required_time] }]
}

# The worst share of each side over the paths through the given pins, and
# the slice net where it was found
proc port_shares { block pins direction centre budget_time } {
  set file "$::tag.[string map {/ .} $block].$direction.json"
  report_checks -through $pins -path_group clk -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1 -format json > $file
  set checks [read_checks $file]
  file delete $file
  set worst [dict create near {- {}} far {- {}}]
  foreach check $checks {
    set inside {}
    foreach point [dict get $check points] {
      if { $block eq "" || [string first "$block/" [lindex $point 0]] == 0 } {
        lappend inside $point
      }
    }
    if { [llength $inside] == 0 } {
      continue
    }
    lassign [expr { $direction eq "input" ? [lindex $inside 0] : [lindex $inside end] }] pin arrival label
    set near [expr { $arrival - $centre }]
    set far  [expr { $budget_time - $near - [dict get $check slack] }]
    foreach {side share} [list near $near far $far] {
      lassign [dict get $worst $side] value
      if { $value eq "-" || $share > $value } {
        dict set worst $side [list $share $label]
      }
    }
  }
  return $worst
}

# Pin groups and budgets, as the slice constraints apply them
proc read_budgets { file } {
  set groups {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [string match "#*" $line] || [string match "group,*" $line] || $line eq "" } {
      continue
    }
    lassign [split $line ","] group direction budget period ports
    if { $direction ni {input output} || ![string is double -strict $budget] || $ports eq "" } {
      puts "flat_timing: unreadable budget line: $line"
      target budgets - readable
      exit 1
    }
    lappend groups [list $group $direction $budget $ports]
  }
  close $channel
  if { [llength $groups] == 0 } {
    puts "flat_timing: no pin groups in $file"
    target budgets - readable
    exit 1
  }
  return $groups
}

proc clock_uncertainty { period } {
  report_checks -path_group clk -path_delay max -group_path_count 1 -to [all_registers -clock clk -data_pins] \
    -format json > $::tag.clk.json
  set uncertainty [setup_uncertainty [lindex [read_checks $::tag.clk.json] 0] $period]
  file delete $::tag.clk.json
  return $uncertainty
}

# A group's pins: hierarchical pins of a slice instance, or the slice's own
# ports when it is timed alone
proc group_pins { block patterns } {
  set pins {}
  foreach pattern $patterns {
    if { $block eq "" } {
      set found [get_ports -quiet $pattern]
    } else {
      set found [get_pins -quiet $block/$pattern]
    }
    if { [llength $found] == 0 } {
      return {}
    }
    set pins [concat $pins $found]
  }
  return $pins
}

if { $mode eq "func" && $level in {flat slice} } {
  set groups [read_budgets $::env(TIMING_BUDGETS)]
  set clock_period [get_property [get_clocks clk] period]
  set uncertainty [clock_uncertainty $clock_period]
  set budget_time [expr { $clock_period - $uncertainty }]
  puts [format "slice ports: period %.0f ps, uncertainty %.1f ps" $clock_period $uncertainty]

  set flops [arrivals clk]
  set instances [expr { $level eq "flat" ? $blocks : [list ""] }]
  foreach block $instances {
    set slice_name [expr { $block eq "" ? "slice" : [string range $block 2 end] }]
    set times {}
    dict for {pin time} $flops {
      if { $block eq "" || [owner $pin] eq $block } {
        lappend times $time
      }
    }
    foreach row $groups {
      lassign $row group direction budget patterns
      set pins [group_pins $block $patterns]
      set found [dict create near {- {}} far {- {}}]
      if { [llength $times] > 0 && [llength $pins] > 0 } {
        set found [port_shares $block $pins $direction [mean $times] $budget_time]
      }
      set sides [expr { $direction eq "input" ? {near top far slice} : {near slice far top} }]
      foreach {side name} $sides {
        lassign [dict get $found $side] value label
        if { $level eq "slice" && $name eq "top" } {
          continue
        }
        set limit [expr { $name eq "top" ? $budget : round($budget_time - $budget) }]
        target $slice_name.$group.$name $value <=$limit
        if { $value ne "-" } {
          puts [format "  %-8s %-16s %-5s %7.1f ps of %4d at %s" $slice_name $group $name $value $limit $label]
        }
      }
    }
  }
}

# ---------------------------------------------------------------- hold inside slices
# Hold at the flops and SRAMs of each slice, from any start. The slice's own
# session gives the figure alone, to which the flat one is compared.
proc hold_inside { cells } {
  set ends [find_timing_paths -path_delay min -to $cells -group_path_count 1]
  if { [llength $ends] == 0 } {
    return -
  }
  set end [lindex $ends 0]
  puts [format "  hold %-9s %6.1f ps from %s to %s" [owner [get_full_name [get_property $end endpoint]]] \
    [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  return [get_property $end slack]
}

if { $level eq "flat" } {
  set members {}
  foreach cell [all_registers -cells] {
    dict lappend members [owner [get_full_name $cell]] $cell
  }
  foreach block $blocks {
    set cells [expr { [dict exists $members $block] ? [dict get $members $block] : {} }]
    set slack [expr { [llength $cells] ? [hold_inside $cells] : "-" }]
    target [string range $block 2 end].hold_inside $slack >=0
  }
} elseif { $level eq "slice" } {
  target hold_inside [hold_inside [all_registers -cells]] >=0
}

puts "flat_timing: session complete"
