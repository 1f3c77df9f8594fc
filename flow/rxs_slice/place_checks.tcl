# ============================================================================
# place_checks.tcl : constraints, macros and supplies after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(PLACE_CHECK_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "  fail: $text"
}

# ---------------------------------------------------------------- constraints
# A pattern that matches nothing only warns while the SDC is read, so the
# reading is captured and any warning counts.
tee -variable sdc_text [list read_sdc $::env(PLACE_CHECK_SDC)]
foreach line [split $sdc_text "\n"] {
  if { [string match -nocase "*warning*" $line] } {
    fail "constraints: $line"
  }
}

estimate_parasitics -placement
tee -variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
foreach line [split $setup_text "\n"] {
  if { [string trim $line] ne "" } {
    fail "setup: $line"
  }
}

# ---------------------------------------------------------------- macros
# Inside the core, on the manufacturing grid, fixed and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  fail "no macro found"
}

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if { $open_supplies > 10 } {
  fail "$open_supplies supply pins are open"
}
# Cells are not legal yet at this point, so the grid is checked as a floorplan
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail "grid $net_name: $message"
  }
}

# ---------------------------------------------------------------- verdict
if { [llength $failures] > 0 } {
  puts "place checks: FAIL, [llength $failures] faults"
  exit 1
}
puts "place checks: pass"
