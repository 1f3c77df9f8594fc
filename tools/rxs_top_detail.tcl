# ============================================================================
# rxs_top_detail.tcl : laypnr's router effort on the top
# ============================================================================

# The router rests once two starts in a row leave no fewer violations
# (DRT-9976). At the sensor's corners the top's first starts leave 50,000
# or more, and a route that rested there after its third start kept them.
# The higher effort keeps it starting anew, at two to six times the time.
set_effort high
