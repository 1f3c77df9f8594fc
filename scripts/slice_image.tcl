# ============================================================================
# slice_image.tcl : picture of the placed slice
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(SLICE_DEF)

# ---------------------------------------------------------------- picture
# Rails and signal wires hide the cells at this scale, so they are left out
set options {}
foreach {control value} {
  Layers/M1           false
  Layers/M2           false
  Layers/M6           false
  Nets/Signal         false
  Nets/Clock          false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.22 {*}$options $::env(SLICE_IMAGE)
