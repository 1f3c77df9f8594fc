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

# Registers whose sources or loads spread along the spine stand in it
# instead, so that no spine wire crosses the die within one clock
# (top-signoff-1 missed setup on all four sets):
#   refill_response   the response broadcast, its gate, the ready flag and
#                     the epoch copy, 226 um below the refill ports and
#                     520 um above the lowest pair's pins in release 1.0
#   register_bus      the slice register requests, the merged answers and
#                     the engine-wide settings, just under the sensor's
#                     keep-out, about 480 um from the bridge and from the
#                     farthest slice pins
#   descriptor_sent   the descriptor broadcast, 411 um from the descriptor
#                     ports, 560 um below the far pair in release 1.0
#   far_pause         the pause bits of slices 4 to 7, 339 um up, between
#                     their pins and the pause ports; at 0.25 of the die the
#                     top took 773 ps of the far pair's cycle, and the pause
#                     ports had 125 ps to spare (top-route-10)
set spine_sets {
  refill_response {^u_refill\.(slice_rsp_|stale_response|refill_rsp_ready|epoch|u_response_gate\.)}
  register_bus    {^u_bridge\.(reg_|answer_|cfg_)}
  descriptor_sent {^u_dispatch\.slice_desc_}
}
set region_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  set region ""
  dict for {set pattern} $spine_sets {
    if { [regexp $pattern $name] } {
      set region $set
    }
  }
  if { [regexp {^u_pause\.pause_queue\\?\[(\d+)\\?\]} $name -> bit] && $bit % 8 >= 4 } {
    set region far_pause
  }
  if { $region eq "" && [dict exists $unit_regions $unit] } {
    set region [dict get $unit_regions $unit]
  }
  if { $region ne "" } {
    dict lappend region_registers $region $inst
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

# The last gate of the record merge, which drives every entry of the
# record queue, joins the foot too. Left free, it stood at mid-die among
# its eight sources, so a record of the lowest pair climbed 480 um and came
# down again, 875 ps of the cycle against 818 ps from the far pair
# (top-route-10).
set merge_roots {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { ![regexp {^u_record_queue\.g_entry\\?\[0\\?\]\.entry\\?\[\d+\\?\]} $name] || ![string match */D $name] } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if { ![dict exists $registers [get_full_name $cell]] } {
      lappend merge_roots [sta::sta_to_db_inst $cell]
    }
  }
}
puts "record merge roots: [llength $merge_roots] cells"
if { [llength $merge_roots] == 0 } {
  utl::error FLW 950 "no record merge gate drives the record queue"
}

make_region spine_foot     [list $spine_foot_box]   [concat [dict get $region_registers spine_foot] $read_multiplexer $merge_roots]
make_region pause_register [list $bottom_left_box]  [dict get $region_registers pause_register]
make_region axi_slave      [list $bottom_right_box] [dict get $region_registers axi_slave]
make_region refill_ports   [list $top_strip_box]    [dict get $region_registers refill_ports]

# A band across the spine for each set, tall enough for its registers at
# half density
proc spine_band { centre_y insts llx urx } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
  set height [expr { max(4.0, $area / (0.5 * ($urx - $llx))) }]
  return [list $llx [snap [expr { $centre_y - $height / 2.0 }] 0.27] $urx [snap [expr { $centre_y + $height / 2.0 }] 0.27]]
}

# Bands that serve an edge interface keep their distance from that edge,
# so a taller die lengthens only their hops to the slices. The distances
# are the places that 0.78, 0.40 and 0.33 of release 1.0's die gave them.
set spine_centres [dict create \
  refill_response [expr { $die_h - 226.08 }] \
  register_bus    [expr { [lindex $keepout 1] - 6.0 }] \
  descriptor_sent 411.05 \
  far_pause       339.11]
dict for {set centre_y} $spine_centres {
  set insts [dict get $region_registers $set]
  set band [spine_band $centre_y $insts [expr { $spine_llx + 6.0 }] [expr { $spine_urx - 6.0 }]]
  make_region $set [list $band] $insts
}

# ---------------------------------------------------------------- fabric stages
# The first stage is what fabric_in reaches, the second what drives
# fabric_out. Each gets a region across the spine at its place in the
# die, tall enough for its registers at half density.
set first_stage {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports fabric_in*] -endpoints_only -flat]] {
  lappend first_stage [sta::sta_to_db_inst [get_property $pin instance]]
}

# The reset synchronizer stands with the first stage, on whose clock root
# it hangs
foreach cell [get_cells -quiet u_fab_reset.*] {
  lappend first_stage [sta::sta_to_db_inst $cell]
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
