# ============================================================================
# scan_swap.tcl : slice flops to scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# The stock scan replacement crashes on this platform, so the swap is done in
# the database. The slice has no synchronizer stage to leave out.
scan::swap_flops scan_en {}
