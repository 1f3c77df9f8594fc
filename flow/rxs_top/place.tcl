# ============================================================================
# place.tcl : register regions of rxs_top
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# Each register set is bound to a region, which other cells may enter too
proc make_region { name boxes insts } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-14s %5d cells in %s" $name [llength $insts] \
    [lmap box $boxes { lmap value $box { format %.1f $value } }]]
}

# ---------------------------------------------------------------- strips
# Each unit's registers go over its own pins: the record queue, descriptor
# registers and register bridge at the foot of the spine, the pause register
# under the left column, the AXI slave at the right edge, and the refill
# ports to the top strip. Their logic stays free, so the record merge can sit
# along the spine.
set unit_regions {u_record_queue spine_foot u_dispatch spine_foot u_bridge spine_foot
                  u_pause pause_register u_axi axi_slave u_refill refill_ports}
set region_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set unit [lindex [split [$inst getName] .] 0]
  if { [dict exists $unit_regions $unit] } {
    dict lappend region_registers [dict get $unit_regions $unit] $inst
  }
}
# The record queue's read multiplexer follows its registers into the foot.
# Left free, it spread up the spine above the foot and doubled the wires
# that cross the strip's upper edge.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set output_pins {}
foreach pin [all_registers -data_pins] {
  if { [string match {u_record_queue.rec_data*} [get_full_name [get_property $pin instance]]] } {
    lappend output_pins $pin
  }
}
set read_multiplexer {}
foreach cell [get_fanin -to $output_pins -only_cells -flat] {
  set name [get_full_name $cell]
  if { $name ne "" && ![dict exists $registers $name] } {
    lappend read_multiplexer [sta::sta_to_db_inst $cell]
  }
}
puts "record queue read multiplexer: [llength $read_multiplexer] cells"

make_region spine_foot     [list $spine_foot_box]   [concat [dict get $region_registers spine_foot] $read_multiplexer]
make_region pause_register [list $bottom_left_box]  [dict get $region_registers pause_register]
make_region axi_slave      [list $bottom_right_box] [dict get $region_registers axi_slave]
make_region refill_ports   [list $top_strip_box]    [dict get $region_registers refill_ports]

# ---------------------------------------------------------------- fabric stages
# The first stage is what fabric_in reaches, the second what drives
# fabric_out. Each gets a region across the spine at its third of the die,
# tall enough for its registers at half density.
set first_stage {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports fabric_in*] -endpoints_only -flat]] {
  lappend first_stage [sta::sta_to_db_inst [get_property $pin instance]]
}
set second_stage {}
foreach pin [get_pins -quiet [get_fanin -to [get_ports fabric_out*] -startpoints_only -flat]] {
  lappend second_stage [sta::sta_to_db_inst [get_property $pin instance]]
}

set region_llx [expr { $spine_llx + 6.0 }]
set region_urx [expr { $spine_urx - 6.0 }]
set stage_number 0
foreach stage [list [lsort -unique $first_stage] [lsort -unique $second_stage]] centre_y $fabric_stage_y {
  incr stage_number
  set area 0.0
  foreach inst $stage {
    set master [$inst getMaster]
    set area [expr { $area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
  set height [expr { max(4.0, $area / (0.5 * ($region_urx - $region_llx))) }]
  set lly [snap [expr { $centre_y - $height / 2.0 }] 0.27]
  set ury [snap [expr { $centre_y + $height / 2.0 }] 0.27]
  make_region fabric_stage$stage_number [list [list $region_llx $lly $region_urx $ury]] $stage
}

# ---------------------------------------------------------------- droop alarm
source [file join [file dirname [info script]] alarm.tcl]
