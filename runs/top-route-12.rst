==================================================
Run top-route-12: the top closed to the budgets
==================================================

1. Run
======

The top was laid out three times on the slices of slice-route-4, on eight
threads, and timed flat on OpenROAD's extraction.

2. Causes and fixes
===================

The first run used the slice with its netlist-sized outline and failed its
detailed route (slice-route-4 has the outline held since).

The second run met flat setup and hold, but the top's shares exceeded the
budgets on eleven pin groups of eight instances, the worst by 89 ps::

  TARGET flat.ss.func.slice6.reset.top 629.4 <=540 FAIL
  TARGET flat.ss.func.slice0.record.top 902.3 <=885 FAIL
  TARGET flat.ss.func.slice7.replay.top 771.0 <=730 FAIL

The top had been closed against the slices' own views, so its repair left
any hop that the slice did not fill, and its shares moved by up to 120 ps
from one route to the next. Its layout now times the slices at SS by a view
whose pins are held to the budgets less 20 ps (scripts/slice_budget_view.py):
an input's setup puts its required time at the mean arrival plus the
budget, and an output's delay takes the slice's whole share. Sign-off and
flat timing still use the slices' own views.

The third run kept every share inside its budget but missed hold at FF by
0.6 ps on pause_queue outputs, whose 20 ps of extra port hold the route had
partly taken. The margin rose to 30 ps (top-route-13).

3. Results
==========

=============================== ========== ========== ==========
Figure, flat                    2nd run    3rd run    top-route-13
=============================== ========== ========== ==========
Groups over budget              11         0          0
Setup WNS at SS (ps)            +14.6      +21.3      +9.3
Hold WNS at SS (ps)             +15.7      +31.0      +14.2
Hold WNS at FF (ps)             +11.9      -0.6       +2.2
Skew at SS / FF (ps)            36.4/35.3  35.7/46.6  40.6/50.7
Alarm at SS (ps)                230.8      219.7      204.1
=============================== ========== ========== ==========
