# ============================================================================
# synth_block.tcl : gatesyn script for rxs_slice and rxs_top
# ============================================================================

lassign $argv top out_dir rtl_files liberty_files defines sdc_file

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Fractional sizes are barred as in the platform. So are the flops without
# a scan twin (DFFHQx4, DFFLQx4), so that the scan swap finds one for every
# flop, and the scan flops themselves, which come in with the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
read_liberty -dont_use $dont_use {*}$liberty_files

set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# rxs_top takes the slice as a black box, hardened on its own
set boxes {}
if {$top eq "rxs_top"} {
  lappend boxes -blackbox rxs_slice
}

# The product's defines, one option each
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}

read_rtl -top $top {*}$boxes {*}$define_options {*}$rtl_files

# Registers keep their names and are never merged or dropped for being
# constant, because the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                                > $out_dir/results.rpt
report_cell_usage                                             > $out_dir/cells.rpt
report_design_area                                            > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 20 -digits 1  > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1   > $out_dir/hold.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 200 -digits 1                             > $out_dir/setup_internal.rpt
report_wns -digits 1                                          > $out_dir/wns.rpt
report_tns -digits 1                                          > $out_dir/tns.rpt

write_netlist $out_dir/synth.v
