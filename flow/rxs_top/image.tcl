# ============================================================================
# image.tcl : picture of the placed rxs_top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Cells, macros, regions and pins without the supply nets, which would cover
# the spine
set options {}
foreach {control value} {
  "Nets/Power"                    false
  "Nets/Ground"                   false
  "Instances/Physical/*"          false
  "Misc/Instances/Names"          true
  "Misc/Instances/Blockages"      true
  "Misc/Scale bar"                true
  "Misc/Detailed view"           true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.6 {*}$options $::env(TOP_IMAGE)
