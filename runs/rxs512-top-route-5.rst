==================================================================
Run rxs512-top-route-5: placements of the core reset, not kept
==================================================================

1. Run
======

Three changes to the top's placement script were tried on the layout of
rxs512-top-route-4, each laid out again from the placement. None was
kept, and the script is as before.

2. Trials
=========

The figures below are the flow's at the stage named, at SS.

=============================== ========================== ====================================
Trial                           Reset at the far slices    Other result
=============================== ========================== ====================================
Synchronizer in a spine band    u_slice7/rst_n -107.1 ps,  router left 72,437 violations and
midway between the slices'      global route               stopped
rst_n pins (y = 466 um)
Band with the bypass gate too   not reached                rst_n to the synchronizer's RESETN
                                                           -149.7 ps after the tree; stopped
Fixed repeaters up the spine,   u_slice6/rst_n -82.6 ps,   router left 66,422 violations and
one at each pair's pin height,  global route               stopped
synchronizer band 60 um below
the feed
=============================== ========================== ====================================

3. Diagnosis
============

The synchronizer must stay within about 150 ps of wire of rst_n at the
bottom edge, because its release counts one period from the slices' mean
clock arrival (constraints of the top, resets). Alone in the middle band
it lost 110 ps to the way down to its bypass gate and back, and with the
gate in the band the port's path missed. The fixed repeaters, 244 um
apart, took 186 ps and 133 ps a stage, slower than repair's own chain.
Geometry does not shorten the way to the far pair, which is about 580 um
from the synchronizer wherever the tree splits.

The two router stops began like rxs512-top-route-4's route (73,000
violations after the first pass) but grew on the second pass, after
which the router stopped. rxs512-top-route-4 had grown too and then
closed; the spine's M7 stays the place where the router's starts are
decided.

4. Outcome
==========

The reset group's budget was raised instead (rxs512-top-route-6).
