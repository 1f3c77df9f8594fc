# ============================================================================
# pdn.tcl : power grid of rxs_top with the sensor supply
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_sensor$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_sensor$} -pin_pattern {^VSSA$} -ground
global_connect

# ---------------------------------------------------------------- domains
# The sensor's domain is its keep-out. The core grid leaves a hole there on
# every layer, and VDDA and VSSA get straps of their own inside it.
set sensor_region [odb::dbRegion_create $block sensor_supply]
odb::dbBox_create $sensor_region {*}[lmap value $keepout { expr { round($value * $dbu) } }]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SENSOR -region sensor_supply -power VDDA -ground VSSA

# ---------------------------------------------------------------- core grid
# M1 and M2 rails, M5 and M6 straps over the strips and the spine, then M7,
# M8 and M9 over the whole die. M8 and M9 carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The vertical straps (M5, M7) keep their place from the spine's left edge,
# which moves with the slice width, so the slice pins on both spine edges
# and the sensor meet the same straps in both products. The offsets are
# release 1.0's, whose spine starts 117.936 um into the core. Counted from
# the core edge instead, the 64-queue die put an M7 strap 0.2 um from the
# right column's pins, and an M6 strap ran up to it through their densest
# group: the router left 150 violations there and on the alarm wire
# (rxs512-top-route-2).
set spine_shift [expr { round(($spine_llx - $core_llx - 117.936) * $dbu) / double($dbu) }]
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8 -offset [expr { 2.0 + $spine_shift }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset [expr { 4.0 + $spine_shift }]
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8 -offset 4.0

# The VSS strap of M5 next to the spine's left rows falls in the row halo
# beside the slices, where no rail reaches it, so the cells at that edge
# drew their ground 7 to 9 um along the M1 and M2 rails: 2.2% of drop on
# VSS against the top's 2.0% (top-route-13). One more VSS strap stands
# over the first sites of those rows.
set edge_strap_x [expr { $spine_llx + $::env(RXS_ROW_HALO) + 0.7 - $core_llx }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset $edge_strap_x -nets VSS \
  -number_of_straps 1

# M9 is laid out for the bumps. Bump columns are 25 um apart and alternate
# VDD and VSS from the spine's centre line (VDD), so each rail has a bump
# every 50 um across. Under every column run two straps 6 um apart, which a
# 16 um bump pad covers without reaching the next column. Strap offsets give
# the straps' centres.
set bump_column_pitch 25.0
set first_column [expr { $spine_x - 6 * $bump_column_pitch }]
foreach {net shift} {VDD 0.0 VSS 25.0} {
  foreach side {-3.0 3.0} {
    set strap_x [expr { $first_column + $shift + $side - $core_llx }]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset $strap_x -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# Each slice has its supply pins on M6, joined from the M7 straps above.
define_pdn_grid -name slice_pins -macro -cells {rxs_slice} -voltage_domains CORE
add_pdn_connect -grid slice_pins -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- sensor supply
# Two 12 um bumps over the sensor, VDDA on the left half of the keep-out and
# VSSA on the right, each over two M9 straps, fed down M8 and M7 to the
# sensor's M6 pins.
define_pdn_grid -name sensor -voltage_domains SENSOR -pins {M9}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sensor -layer M8 -width 1.6   -pitch 10.8 -offset 2.0
foreach {net offset} {VDDA 5.4 VDDA 9.6 VSSA 20.4 VSSA 24.6} {
  add_pdn_stripe -grid sensor -layer M9 -width 1.6 -pitch 30.0 -offset $offset -nets $net
}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sensor_pins -macro -instances {^u_sensor$} -voltage_domains SENSOR
add_pdn_connect -grid sensor_pins -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- bumps
# Rows of bumps 50 um apart, centred on the die. A bump whose 16 um pad would
# reach into the sensor's keep-out is left out. The list gives each bump's
# centre, and the drop analysis feeds the two M9 straps under its pad.
set bump_rows [expr { int(($die_h - 16.0) / 50.0) + 1 }]
set first_row [expr { ($die_h - 50.0 * ($bump_rows - 1)) / 2.0 }]
set bumps [open $::env(REPORTS_DIR)/bumps.txt w]
puts $bumps [format "%-5s %9s %9s %5s" net x y pad]
for {set column -6} {$column <= 6} {incr column} {
  set x   [expr { $spine_x + $column * $bump_column_pitch }]
  set net [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr { $first_row + 50.0 * $row }]
    if { $x + 8 > [lindex $keepout 0] && $x - 8 < [lindex $keepout 2]
         && $y + 8 > [lindex $keepout 1] && $y - 8 < [lindex $keepout 3] } {
      continue
    }
    puts $bumps [format "%-5s %9.3f %9.3f %5d" $net $x $y 16]
  }
}
set keepout_x [lindex $keepout 0]
set keepout_y [expr { ([lindex $keepout 1] + [lindex $keepout 3]) / 2.0 }]
puts $bumps [format "%-5s %9.3f %9.3f %5d" VDDA [expr { $keepout_x + 7.5 }] $keepout_y 12]
puts $bumps [format "%-5s %9.3f %9.3f %5d" VSSA [expr { $keepout_x + 22.5 }] $keepout_y 12]
close $bumps
