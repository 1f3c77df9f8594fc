# ============================================================================
# cts_pre.tcl : clk trunk to the slice pairs and register roots
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# ---------------------------------------------------------------- clock wires
# The platform estimates clock wires at 51 ohm/um, while trees are routed
# on M4 to M7
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- trunk cells
# Buffers of the trunk are placed by hand and kept out of every later
# repair. They are spaced so that no stretch of wire exceeds the step.
proc trunk_buffer { name input x y } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(RXS_TRUNK_CELL)]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round(($x - [to_um [$master getWidth]] / 2.0) * $dbu) }] \
    [expr { round(($y - 0.135) * $dbu) }]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::rxs_trunk_cells $name
  return $output
}

# Repeaters along an L-shaped path, up or down first and then across. The
# net that reaches the far end is returned, for the buffer placed there.
proc trunk_wire { name input from to step } {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise   [expr { $y1 - $y0 }]
  set across [expr { $x1 - $x0 }]
  set length [expr { abs($rise) + abs($across) }]
  set count  [expr { int(ceil($length / $step)) }]
  set net $input
  for {set index 1} {$index < $count} {incr index} {
    set walked [expr { $length * $index / $count }]
    if { $walked <= abs($rise) } {
      set x $x0
      set y [expr { $y0 + ($rise < 0 ? -$walked : $walked) }]
    } else {
      set x [expr { $x0 + ($across < 0 ? -1 : 1) * ($walked - abs($rise)) }]
      set y $y1
    }
    set net [trunk_buffer ${name}_$index $net $x $y]
  }
  return $net
}

set ::rxs_trunk_cells {}
set trunk_step $::env(RXS_TRUNK_STEP)

# ---------------------------------------------------------------- sinks
# Slice pins go to the taps. The top's own clk sinks, flops and clock gates
# alike, go to the root of their strip, or to a spine root for the
# registers that stand in the spine between the strips.
set clk_net [[$block findBTerm clk] getNet]
set slice_pins {}
set strip_pins {bottom {} spine {} top {}}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if { [[$inst getMaster] getName] eq "rxs_slice" } {
    dict set slice_pins [$inst getName] [list $iterm [to_um $x] [to_um $y]]
  } elseif { [to_um $y] < $strip_top + 10.0 } {
    dict lappend strip_pins bottom $iterm
  } elseif { [to_um $y] > [lindex $top_strip_box 1] - 10.0 } {
    dict lappend strip_pins top $iterm
  } else {
    dict lappend strip_pins spine $iterm
  }
}
foreach iterm [concat [lmap item [dict values $slice_pins] { lindex $item 0 }] {*}[dict values $strip_pins]] {
  $iterm disconnect
}

# The spine's registers stand in bands up to 550 um apart. One root for
# all of them built a tree 190 ps deeper than the target, so each band,
# split where 40 um of the spine hold no sink, gets a root of its own.
set spine_sinks {}
foreach iterm [dict get $strip_pins spine] {
  lassign [$iterm getAvgXY] found x y
  lappend spine_sinks [list $iterm [to_um $y]]
}
dict unset strip_pins spine
set band -1
set last_y -1e9
foreach sink [lsort -real -index 1 $spine_sinks] {
  lassign $sink iterm y
  if { $y - $last_y > 40.0 } {
    incr band
  }
  dict lappend strip_pins spine$band $iterm
  set last_y $y
}

# ---------------------------------------------------------------- trunk
# The trunk is a two-level H up the spine. It runs up the column left of the
# sensor's keep-out to its middle, splits to the middles of the lower and
# upper pair of pairs, and splits again to a tap between the two clk pins of
# each pair. Every tap is as far from the port as every other, through the
# same cells.
set trunk_x  [expr { $spine_llx + 12.0 }]
set tap_y    {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend tap_y [lindex [dict get $slice_pins u_slice[expr { 2 * $pair }]] 2]
}
set low_y    [expr { ([lindex $tap_y 0] + [lindex $tap_y 1]) / 2.0 }]
set high_y   [expr { ([lindex $tap_y 2] + [lindex $tap_y 3]) / 2.0 }]
set middle_y [expr { ($low_y + $high_y) / 2.0 }]

set port_x [to_um [lindex [[$block findBTerm clk] getFirstPinLocation] 1]]
set net [trunk_buffer clk_trunk_root $clk_net $port_x 1.0]
set net [trunk_wire clk_trunk_up $net [list $port_x 1.0] [list $trunk_x $middle_y] $trunk_step]
set middle [trunk_buffer clk_trunk_middle $net $trunk_x $middle_y]

foreach half {low high} half_y [list $low_y $high_y] pairs {{0 1} {2 3}} {
  set net [trunk_wire clk_trunk_$half $middle [list $trunk_x $middle_y] [list $trunk_x $half_y] $trunk_step]
  set branch [trunk_buffer clk_trunk_$half $net $trunk_x $half_y]
  foreach pair $pairs {
    set y [lindex $tap_y $pair]
    set net [trunk_wire clk_tap${pair}_feed $branch [list $trunk_x $half_y] [list $spine_x $y] $trunk_step]
    set tap [trunk_buffer clk_tap$pair $net $spine_x $y]
    foreach number [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
      [lindex [dict get $slice_pins u_slice$number] 0] connect $tap
    }
  }
}

# ---------------------------------------------------------------- register roots
# The strips' registers share the trunk with the slices up to a branch
# point, the middle of the H for the top strip and the last buffer below
# it for the bottom strip. Fed from the middle, the bottom strip's registers
# came 64 ps after the slices' before any padding. A strip root drives its
# clock gates and one buffer in front of the free-running flops, so that
# each gated and free branch can be balanced on its own after the tree is
# built.
set below_middle [lindex [lsort -dictionary [lsearch -all -inline $::rxs_trunk_cells clk_trunk_up_*]] end]
set below_middle_y [expr { [to_um [lindex [[$block findInst $below_middle] getLocation] 1]] + 0.135 }]
set feeds [dict create bottom [list ${below_middle}_out $below_middle_y] top [list clk_trunk_middle_out $middle_y]]
set trunk_nodes [list [list clk_trunk_low_out $low_y] [list clk_trunk_middle_out $middle_y] \
  [list clk_trunk_high_out $high_y]]
set ::rxs_register_roots {}
foreach strip [dict keys $strip_pins] {
  set count [llength [dict get $strip_pins $strip]]
  if { $count == 0 } {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [dict get $strip_pins $strip] {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr { $x_sum + [to_um $x] }]
    set y_sum [expr { $y_sum + [to_um $y] }]
  }
  set root_x [expr { $x_sum / $count }]
  set root_y [expr { $y_sum / $count }]

  # A spine band's root stands beside the trunk, clear of the sensor's
  # keep-out, and is fed from the nearest node of the trunk
  switch -glob $strip {
    bottom  { set root_y [expr { min($root_y, $strip_top - 1.0) }] }
    top     { set root_y [expr { max($root_y, [lindex $top_strip_box 1] + 1.0) }] }
    spine*  {
      set root_x [expr { $trunk_x + 6.0 }]
      set nearest [lindex [lsort -real -index 0 [lmap node $trunk_nodes {
        list [expr { abs([lindex $node 1] - $root_y) }] {*}$node }]] 0]
      dict set feeds $strip [lrange $nearest 1 2]
    }
  }

  lassign [dict get $feeds $strip] feed feed_y
  set net [trunk_wire clk_${strip}_feed [$block findNet $feed] [list $trunk_x $feed_y] [list $root_x $root_y] $trunk_step]
  set root [trunk_buffer clk_${strip}_root $net $root_x $root_y]

  set free_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set free [odb::dbInst_create $block $free_master clk_${strip}_free]
  $free setLocation [expr { round(($root_x + 2.0) * $dbu) }] [expr { round($root_y * $dbu) }]
  $free setPlacementStatus PLACED
  [$free findITerm A] connect $root
  set free_net [odb::dbNet_create $block clk_${strip}_free_out]
  $free_net setSigType CLOCK
  [$free findITerm Y] connect $free_net

  set gates {}
  foreach iterm [dict get $strip_pins $strip] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $iterm connect $root
      lappend gates [[[$inst findITerm GCLK] getNet] getName]
    } else {
      $iterm connect $free_net
    }
  }
  dict set ::rxs_register_roots $strip [list [$root getName] [$free_net getName] $gates]
  utl::info FLW 930 [format "clk %s root at (%.1f, %.1f) um, %d sinks, %d clock gates" \
    $strip $root_x $root_y $count [llength $gates]]
}

# ---------------------------------------------------------------- axi_clk trunk
# axi_clk crosses with clk at the bottom strip as one clock. Its registers
# hang from a copy of the way that clk takes to the bottom strip: up the
# spine to the branch point's height and down again, through as many trunk
# buffers. Wire and cells then scale alike at every corner on both clocks.
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_pins [$axi_net getITerms]
set x_sum 0.0
set y_sum 0.0
foreach iterm $axi_pins {
  lassign [$iterm getAvgXY] found x y
  set x_sum [expr { $x_sum + [to_um $x] }]
  set y_sum [expr { $y_sum + [to_um $y] }]
  $iterm disconnect
}
set axi_x [expr { $x_sum / [llength $axi_pins] }]
set axi_y [expr { min($y_sum / [llength $axi_pins], $strip_top - 1.0) }]
set axi_port_x [to_um [lindex [[$block findBTerm axi_clk] getFirstPinLocation] 1]]
set turn_x [expr { $trunk_x + 4.0 }]

set net [trunk_buffer axi_trunk_root $axi_net $axi_port_x 1.0]
set net [trunk_wire axi_trunk_up $net [list $axi_port_x 1.0] [list $turn_x $below_middle_y] $trunk_step]
set net [trunk_buffer axi_trunk_turn $net $turn_x $below_middle_y]
set net [trunk_wire axi_trunk_down $net [list $turn_x $below_middle_y] [list $axi_x $axi_y] $trunk_step]
set axi_root [trunk_buffer axi_clk_root $net $axi_x $axi_y]
foreach iterm $axi_pins {
  $iterm connect $axi_root
}

# ---------------------------------------------------------------- fab_clk trunk
# The two fabric stages sit half the die apart, and both take port paths,
# so each must see fab_clk at the mean arrival. A trunk up the spine feeds
# a root at each stage, and the lower stage is padded to the upper one
# after the tree is built. The reset synchronizer hangs on the lower
# stage's root. On the port's own net it was clocked 360 ps before the
# stages, and the hold buffers on its reset fanout then broke setup
# (top-route-4).
set fab_net [[$block findBTerm fab_clk] getNet]
set stage_pins {}
foreach iterm [$fab_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set y [to_um $y]
  if { abs($y - [lindex $fabric_stage_y 1]) < 20.0 } {
    dict lappend stage_pins 2 $iterm
  } else {
    dict lappend stage_pins 1 $iterm
  }
}
set fab_port_x [to_um [lindex [[$block findBTerm fab_clk] getFirstPinLocation] 1]]
set fab_x [expr { $trunk_x + 8.0 }]
set net [trunk_buffer fab_trunk_root $fab_net $fab_port_x 1.0]
set from [list $fab_port_x 1.0]
foreach stage {1 2} {
  set stage_y [lindex $fabric_stage_y [expr { $stage - 1 }]]
  foreach iterm [dict get $stage_pins $stage] {
    $iterm disconnect
  }
  set net [trunk_wire fab_trunk_$stage $net $from [list $fab_x $stage_y] $trunk_step]
  set node [trunk_buffer fab_trunk_$stage $net $fab_x $stage_y]
  set root [trunk_buffer fab_stage${stage}_root $node $spine_x $stage_y]
  foreach iterm [dict get $stage_pins $stage] {
    $iterm connect $root
  }
  set net $node
  set from [list $fab_x $stage_y]
}

# ---------------------------------------------------------------- trunk rules
# Trunk nets get double spacing, except the taps, which end on the slices'
# narrow M4 pins. A double width was drawn at the least width by the router,
# since the kit's cuts cannot follow it, so the estimates that balanced the
# trees priced wire that the route did not have.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach name $::rxs_trunk_cells {
  if { ![string match clk_tap? $name] } {
    assign_ndr -ndr clock_trunk -net ${name}_out
  }
}
# The register roots and their nets are left free, since the register
# trees grow from them and the roots are padded later
set register_roots {^(clk_bottom|clk_spine[0-9]+|clk_top|axi_clk|fab_stage1|fab_stage2)_root$}
set_dont_touch [get_cells [lsearch -all -inline -not -regexp $::rxs_trunk_cells $register_roots]]
foreach name $::rxs_trunk_cells {
  if { ![regexp $register_roots $name] } {
    set_dont_touch [get_nets ${name}_out]
  }
}
utl::info FLW 931 [format "clk trunk: %d buffers, taps at y %s um" [llength $::rxs_trunk_cells] \
  [join [lmap y $tap_y { format %.1f $y }] ", "]]

# ---------------------------------------------------------------- tree nets
# The tree builder builds the register trees only, under the strip roots,
# the free-running buffers, every clock gate and the other three clocks'
# ports. The trunk is left as placed.
set tree_nets {}
dict for {strip roots} $::rxs_register_roots {
  lassign $roots root free gates
  lappend tree_nets $root $free {*}$gates
}
lappend tree_nets axi_clk_root_out fab_stage1_root_out fab_stage2_root_out
foreach port {fab_clk sns_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set tree_args [expr { [info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""
                      ? $::env(CTS_ARGS) : "-sink_clustering_enable -repair_clock_nets" }]
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets $tree_nets]]
