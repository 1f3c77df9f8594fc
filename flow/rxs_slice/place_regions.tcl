# ============================================================================
# place_regions.tcl : input registers beside their pins
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The pins above the SRAM stack, and the top of the stack with its halo
set sram_top [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    set sram_top [expr { max($sram_top, [[$inst getBBox] yMax]) }]
  }
}
set sram_top [expr { $sram_top + round($::env(SLICE_HALO_Y) * $dbu) }]

proc pin_span { block pattern } {
  set low 1e12
  set high -1e12
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low [expr { min($low, [$box yMin]) }]
      set high [expr { max($high, [$box yMax]) }]
    }
  }
  if { $low > $high } {
    utl::error FLW 945 "no pins match $pattern"
  }
  return [list $low $high]
}

# A region 40 um deep along the spine edge, from one y to another
proc pin_region { block name pattern low high } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend members $inst
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 946 "no registers match $pattern"
  }
  set right [$core xMax]
  set left [expr { $right - round(40.0 * $dbu) }]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 947 [format "region %s: %d registers in %.1f %.1f %.1f %.1f" $name [llength $members] \
    [expr { double($left) / $dbu }] [expr { double($low) / $dbu }] \
    [expr { double($right) / $dbu }] [expr { double($high) / $dbu }]]
}

# ---------------------------------------------------------------- regions
# The refill response register captures the broadcast as it stands. The
# placer put half of it beside the SRAMs that it writes, up to 160 um from
# its pins, and the input paths then took 330 ps of the slice's 281 ps
# share (slice-route-4). The descriptor input register, with the replay
# select ahead of it, sat 60 to 80 um down the logic band and missed by
# 3 ps. Both stand beside their pins, above the SRAM stack, and their loads
# take the long wires inside the cycle.
lassign [pin_span $block desc_*] desc_low desc_high
lassign [pin_span $block refill_rsp_*] refill_low refill_high
set boundary [expr { ($desc_high + $refill_low) / 2 }]

pin_region $block descriptor_input {^u_input\.in_} \
  [expr { max($sram_top, $desc_low - round(6.0 * $dbu)) }] $boundary
pin_region $block refill_response {^u_refill\.(response_data|response_pool|port_qid|port_valid)} \
  $boundary [expr { min([$core yMax], $refill_high + round(6.0 * $dbu)) }]
