# ============================================================================
# place_repair.tcl : setup repair of the placed top
# ============================================================================

# Spine wires run up to 950 um within one clock, which the placer's own
# buffering leaves short. The placed netlist is repaired for setup at SS and
# legalized again, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
