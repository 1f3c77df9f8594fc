# ============================================================================
# handoff_check_model.tcl : LEF and Liberty views read back and timed
# ============================================================================

set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set dir    $::env(CHECK_DIR)
set work   $::env(CHECK_WORK)
set lef    $dir/$level.lef
set model  $dir/${level}_$corner.lib
set sdc    $dir/${level}_func_$corner.sdc
set reference $work/reference_func_$corner.tsv
set failed 0

proc check { name status detail } {
  puts "CHECK $::level.$::corner.$name $status $detail"
  if { $status ne "PASS" } {
    set ::failed 1
  }
}

proc compare_sets { name expected found } {
  set missing {}
  set extra {}
  foreach item $expected {
    if { ![dict exists $found $item] } {
      lappend missing $item
    }
  }
  dict for {item value} $found {
    if { $item ni $expected } {
      lappend extra $item
    }
  }
  if { [llength $missing] || [llength $extra] } {
    check $name FAIL "missing [join [lrange $missing 0 4]] ([llength $missing]),\
      unexpected [join [lrange $extra 0 4]] ([llength $extra])"
  } else {
    check $name PASS "[llength $expected] pins"
  }
}

foreach file [concat $::env(CHECK_TECH_LEF) $::env(CHECK_LIBERTY) $lef $model $sdc \
  $work/pins.csv $work/layers.txt $reference] {
  if { ![file exists $file] } {
    check inputs FAIL "missing $file"
    exit 1
  }
}

# ---------------------------------------------------------------- database pins
# Signal pins of the routed database, as the layout session listed them
set pins {}
set channel [open $work/pins.csv]
foreach line [split [read $channel] \n] {
  if { $line eq "" || [string match "#*" $line] || [string match "pin,*" $line] } {
    continue
  }
  lassign [split $line ,] pin direction
  dict set pins $pin $direction
}
close $channel

set channel [open $work/layers.txt]
set used [string trim [read $channel]]
close $channel

# ---------------------------------------------------------------- LEF
read_lef $::env(CHECK_TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  check lef.macro FAIL "no macro $level in $lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check lef.macro PASS [format "%s %.3f x %.3f um, class %s" $level \
  [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] [$master getType]]

set found {}
set supplies {}
set off_edge {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
    continue
  }
  dict set found [$mterm getName] 1
  set box [$mterm getBBox]
  set edges {}
  if { [$box yMin] == 0 } { lappend edges bottom }
  if { [$box yMax] == $height } { lappend edges top }
  if { [$box xMin] == 0 } { lappend edges west }
  if { [$box xMax] == $width } { lappend edges east }
  set on_edge 0
  foreach edge $edges {
    if { $edge in $::env(CHECK_EDGES) } {
      set on_edge 1
    }
  }
  if { !$on_edge } {
    lappend off_edge [$mterm getName]
  }
}
compare_sets lef.pins [dict keys $pins] $found
if { [llength $off_edge] } {
  check lef.edges FAIL "[llength $off_edge] pins off the $::env(CHECK_EDGES) edge, such as [join [lrange $off_edge 0 4]]"
} else {
  check lef.edges PASS "every signal pin on the $::env(CHECK_EDGES) edge"
}
if { [llength $supplies] >= 2 } {
  check lef.supplies PASS [lsort $supplies]
} else {
  check lef.supplies FAIL "supply pins [lsort $supplies]"
}

# Every routing layer in use must be closed over the whole block
set closed {}
foreach box [$master getObstructions] {
  if { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height } {
    lappend closed [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer $used {
  if { $layer ni $closed } {
    lappend open $layer
  }
}
if { [llength $open] } {
  check lef.obstructions FAIL "layers in use but not closed: $open"
} else {
  check lef.obstructions PASS "closed over the block: $used"
}

# ---------------------------------------------------------------- Liberty
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_liberty $model
set library_name [file rootname [file tail $model]]
set cell [get_lib_cells -quiet $library_name/$level]
if { $cell eq "" } {
  check liberty.cell FAIL "no cell $level in library $library_name"
  exit 1
}
check liberty.cell PASS "$library_name/$level"

set found {}
set mismatched {}
foreach lib_pin [get_lib_pins $library_name/$level/*] {
  set name [get_name $lib_pin]
  set direction [get_property $lib_pin direction]
  if { $direction in {internal ground power} } {
    continue
  }
  dict set found $name 1
  if { [dict exists $pins $name] && [dict get $pins $name] ne $direction } {
    lappend mismatched $name
  }
}
compare_sets liberty.pins [dict keys $pins] $found
if { [llength $mismatched] } {
  check liberty.directions FAIL "[llength $mismatched] pins differ in direction, such as [join [lrange $mismatched 0 4]]"
} else {
  check liberty.directions PASS "as in the database"
}

# ---------------------------------------------------------------- wrapper
# One instance of the model, with its ports brought out under their own names
set buses {}
dict for {pin direction} $pins {
  if { [regexp {^(.+)\[([0-9]+)\]$} $pin -> bus index] } {
    dict lappend buses $bus $index
    dict set bus_direction $bus $direction
  } else {
    dict set buses $pin {}
    dict set bus_direction $pin $direction
  }
}
set declarations {}
set connections {}
dict for {bus indices} $buses {
  set range ""
  if { [llength $indices] } {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $bus_direction $bus] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set wrapper [file rootname $::env(CHECK_OUT)].v
set channel [open $wrapper w]
puts $channel "module ${level}_check ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_block (\n[join $connections ,\n]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_check

# ---------------------------------------------------------------- constraints
# The function mode of the hand-off, with each reference register replaced
# by its own clock arrival at this corner. Statements on inner cells and
# pins have no object here and are left out, and the ports that they name
# are not compared. The derates stay, because the model's arcs are written
# without them. Sign-off's timer reads a reference register at its late
# arrival for setup and its early one for hold, on inputs and outputs alike.
set channel [open $reference]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] clock pin at mean early late
  dict set arrival $pin,$at [list $early $late]
}
close $channel

set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set statements {}
set statement ""
foreach line $lines {
  append statement $line
  if { [string index $line end] eq "\\" } {
    set statement [string range $statement 0 end-1]
    continue
  }
  lappend statements $statement
  set statement ""
}

set kept {}
set uncompared {}
foreach statement $statements {
  if { [string match "#*" $statement] } {
    continue
  }
  if { [regexp {get_(cells|pins)} $statement] && ![regexp {^set_(input|output)_delay} $statement] } {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
      dict set uncompared $port 1
    }
    continue
  }
  if { [regexp {^set_(input|output)_delay ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
    $statement -> kind value middle pin rest] } {
    if { ![dict exists $arrival $pin,$corner] } {
      check sdc.reference FAIL "no arrival of $pin at $corner"
      exit 1
    }
    lassign [dict get $arrival $pin,$corner] early late
    set side [expr { [string match "*-max*" $middle] ? "max" : "min" }]
    set at [expr { $side eq "max" ? $late : $early }]
    if { $kind eq "input" } {
      set value [expr { $value + $at }]
    } else {
      set value [expr { $value - $at }]
    }
    set statement "set_${kind}_delay [format %.3f $value] $middle$rest"
  }
  lappend kept $statement
}
set wrapper_sdc [file rootname $::env(CHECK_OUT)].sdc
set channel [open $wrapper_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $wrapper_sdc

# ---------------------------------------------------------------- arcs
# Full paths of the named ports go to the log
foreach port $::env(CHECK_OUTPUTS) {
  report_checks -to [get_ports $port] -path_delay max -digits 1 -format full_clock
}
foreach port $::env(CHECK_INPUTS) {
  report_checks -from [get_ports $port] -path_delay max -digits 1 -format full_clock
  report_checks -from [get_ports $port] -path_delay min -digits 1 -format full_clock
}

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

set channel [open $::env(CHECK_OUT) w]
puts $channel "port\tdirection\tslack_max\tslack_min"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [dict exists $uncompared $name] } {
    continue
  }
  set row [list $name [get_property $port direction]]
  foreach side {max min} {
    set value [get_property $port slack_$side]
    lappend row [expr { [finite $value] ? [format %.2f $value] : "-" }]
  }
  puts $channel [join $row \t]
}
close $channel

puts "handoff_check: $level $corner model done"
exit $failed
