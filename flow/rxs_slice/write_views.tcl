# ============================================================================
# write_views.tcl : slice timing view of one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view got the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is read without port drivers (RXS_NO_PORT_DRIVERS), whose delay
# would otherwise be counted into every arc of the view
if { ![info exists ::env(RXS_NO_PORT_DRIVERS)] } {
  utl::error FLW 980 "RXS_NO_PORT_DRIVERS must be set for the views"
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir [file dirname $::env(VIEW_FILE)]
write_timing_model -library_name rxs_slice_$corner $::env(VIEW_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------- clock insertion
# The top balances its registers to the slices' mean flop arrival, which the
# view's clock tree arcs do not give (their ends are an SRAM tap and the
# latest leaf). The late arrival at the flops, with an ideal edge at clk, is
# written beside the view.
set late_times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    continue
  }
  lappend late_times [get_property $pin arrival_max_rise]
}
set clock_file [file rootname $::env(VIEW_FILE)].clock
set channel [open $clock_file w]
puts $channel "# mean late clk arrival at the slice's flops, ps, ideal edge at clk ($corner)"
puts $channel [format "mean_flop_arrival %.2f" [expr { [tcl::mathop::+ {*}$late_times] / [llength $late_times] }]]
puts $channel "clk_slew 0"
close $channel
