# ============================================================================
# scan_swap.tcl : top flops to scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# The first stage of every synchronizer (instances named u_*_sync) samples a
# foreign clock and stays out of the chains. The reset synchronizers use
# flops with an asynchronous reset, which have no scan twin.
scan::swap_flops scan_en {*_sync.first_stage*}
