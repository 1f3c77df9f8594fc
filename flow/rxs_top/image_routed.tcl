# ============================================================================
# image_routed.tcl : picture of the routed rxs_top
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

# ---------------------------------------------------------------- picture
# Rails, straps and fill hide the signal wires at this scale
set options {}
foreach {control value} {
  Layers/M1               false
  Nets/Power              false
  Nets/Ground             false
  Instances/Physical/*    false
  "Misc/Instances/Names"  true
  "Misc/Scale bar"        true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.5 {*}$options $::env(TOP_IMAGE)
