# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

namespace eval scan {}

# ---------------------------------------------------------------- scan twins
# DFFHQNxN and DFFLQNxN keep drive and threshold voltage in SDFHxN and SDFLxN.
# DFFHQNx3 has no SDFHx3 twin in some libraries, so the twin is looked up.
proc scan::twin_of { master_name } {
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if { $twin == "NULL" } {
    return ""
  }
  return $twin
}

proc scan::excluded { inst_name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $inst_name] } {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- port nets
# A scan port that the RTL leaves unused has no net yet
proc scan::port_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "scan port $port_name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- swap
# Each flop is rebuilt under its own name with the twin master, keeping D, CLK
# and QN, and its SE goes to the enable net. SI stays open until stitching.
proc scan::swap_flops { enable_port exclude_patterns } {
  set block [ord::get_db_block]
  set enable_net [scan::port_net $enable_port]
  set swapped 0
  set skipped 0

  foreach inst [$block getInsts] {
    set twin [scan::twin_of [[$inst getMaster] getName]]
    if { $twin == "" } {
      continue
    }
    set name [$inst getName]
    if { [scan::excluded $name $exclude_patterns] } {
      incr skipped
      continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if { $status != "NONE" } {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  utl::info FLW 902 "scan: $swapped flops swapped to scan flops, $skipped excluded"
  return $swapped
}

# ---------------------------------------------------------------- scan flops
proc scan::flops { exclude_patterns } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    if { [scan::excluded [$inst getName] $exclude_patterns] } {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# ---------------------------------------------------------------- chain order
# The chain climbs the half nearer the input port in bands and comes down the
# other half, so both ends lie near the ports. Bands run in alternate
# directions. Tcl sorts are stable, so sorting by key and then by band works.
proc scan::order_by_location { flops in_port band_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { round($band_um * $dbu) }]
  set die [$block getDieArea]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set port_x [lindex [[$block findBTerm $in_port] getFirstPinLocation] 1]
  set port_first_half [expr { $port_x < $middle }]

  set up {}
  set down {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { ($row % 2) ? -$x : $x }]
    if { ($x < $middle) == $port_first_half } {
      lappend up [list $row $key $inst]
    } else {
      lappend down [list $row [expr { -$key }] $inst]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -decreasing -index 0 $down]

  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 2]
  }
  return $order
}

# ---------------------------------------------------------------- stitch
# The output port leaves its tie cell, which goes if it drives nothing else, and
# joins the last flop's QN net. ASAP7
# scan flops have only QN, so every stage inverts the shifted data.
proc scan::stitch { in_port out_port flops } {
  set block [ord::get_db_block]
  set previous [scan::port_net $in_port]

  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if { $old_net != "NULL" } {
    $out_bterm disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_bterm connect $previous

  utl::info FLW 903 "scan: chain $in_port to $out_port holds [llength $flops] flops"
}
