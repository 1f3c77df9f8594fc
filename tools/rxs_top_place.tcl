# ============================================================================
# rxs_top_place.tcl : laypnr's repair settings of the top
# ============================================================================

# These settings are stored in the database, so every later step keeps
# them. They are given before the global placement, whose timing-driven
# repair already acts on them.

# The cures of nets over and into the slices against switching neighbours
# answer no limit of the specification, and at the first global route they
# added 25,852 buffers.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own. Given only before the resize step,
# the timing-driven placement had already wired the eight refill_rsp_tag
# inputs straight to the epoch compare (top-route-6), which sign-off's
# check of port buffers fails.
set_opt_config -keep_port_buffers 1

# The core has ten times its cells' area free, so area costs little here.
# At the default price repair drove 300 to 900 um of spine wire with INVx1
# and INVx2, at slews of 100 to 270 ps.
set_opt_config -area_per_period 20

# Sign-off times the spine's long wires with their switching neighbours,
# 50 to 70 ps slower than the flow read them (top-route-4). Setup repair on
# the global route keeps the next tracks free beside long late nets, unless
# the layout's settings turn it off.
set_opt_config -wide_late_nets $::env(RXS_WIDE_LATE_NETS)
