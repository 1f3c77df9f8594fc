====
Runs
====

1. Layout runs
==============

Every layout run that decided something is listed below, with its record in
this folder. Slack is in ps at SS with the SDC's derates and uncertainty,
overflow counts gcell edges of a global route, and area is the core in um2.

================ ================= ====== ====== ====== ======== ==== =======
Run              Stage reached     WNS    TNS    Hold   Overflow DRC  Area
================ ================= ====== ====== ====== ======== ==== =======
slice-place-1    detailed place    +22.9  0      +18.9  158      --   27,831
slice-place-2    detailed place    +8.9   0      +16.6  77       --   27,831
slice-place-3    detailed place    +38.8  0      +21.2  763      --   27,831
top-place-1      detailed place    +148.5 0      --     37       --   334,539
================ ================= ====== ====== ====== ======== ==== =======

WNS is the function mode's. Hold is read with ideal clocks before the tree
is built. Overflow at placement comes from a trial global route, whose
final figure depends on when it stops rerouting.
