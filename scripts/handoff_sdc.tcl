# ============================================================================
# handoff_sdc.tcl : constraints of one mode and corner on the routed level
# ============================================================================

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_out $::env(HANDOFF_SDC_OUT)
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) \
  $::env(HANDOFF_LIBERTY)] {
  if { ![file exists $file] } {
    utl::error FLW 963 "handoff_sdc: missing $file"
  }
}

# ---------------------------------------------------------------- design
# One corner a session, as in sign-off, so each file holds the reference
# register that sign-off picks at its corner. With all corners loaded the
# pick is a compromise, which moved the top's fab_clk ports 6 ps from
# sign-off at SS. The level is read from its DEF in OpenROAD, whose timer
# picks the register as sign-off does.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------- constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reference registers
# Early and late arrival of the rising clock at a register pin, read from
# report_arrival as the port reference does
proc clock_arrival { clock pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 964 "handoff_sdc: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set notes {}
set table [open $::env(HANDOFF_REFERENCE) w]
puts $table "clock\tpin\tcorner\tmean\tearly\tlate"
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if { $index < 0 } {
    utl::error FLW 965 "handoff_sdc: $clock has no reference register, so the clock tree is not seen"
  }
  set pin [lindex $words $index+1]
  set mean [mean_clock_arrival $clock]
  lassign [clock_arrival $clock $pin] early late
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $clock [get_full_name $pin] $corner $mean $early $late]
  lappend notes [format "%s port delays count from %s, %+.1f ps off the mean arrival of %.1f ps" \
    $clock [get_full_name $pin] [expr { ($early + $late) / 2 - $mean }] $mean]
}
close $table

# ---------------------------------------------------------------- write
write_sdc -digits 4 $sdc_out.raw

# Driving cells name no library, so that the file reads at any corner.
# Statements repeated for each copy of a library are written once.
set channel [open $sdc_out.raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $sdc_out.raw

set statements {}
set statement {}
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line "" line
  }
  lappend statement $line
  if { [string index $line end] ne "\\" } {
    lappend statements $statement
    set statement {}
  }
}

set channel [open $sdc_out w]
puts $channel "# [file tail $sdc_out] : [dict get {func function shift shift} $mode] mode of $design at\
  [string toupper $corner], on its routed clock tree"
foreach note $notes {
  puts $channel "# $note"
}
set seen [dict create]
foreach statement $statements {
  set text [join $statement \n]
  if { ![string match "#*" $text] && $text ne "" } {
    if { [dict exists $seen $text] } {
      continue
    }
    dict set seen $text 1
  }
  puts $channel $text
}
close $channel

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 966 "handoff_sdc: $design $mode [string toupper $corner] written to $sdc_out"
