=====================================================================
Run release-3: make signoff from a clean clone, every check passing
=====================================================================

1. Run
======

make signoff was run in a fresh clone of commit 80a1f10 with an empty
build folder and ten sign-off jobs, and make handoff after it in the same
clone. The run took 2 h 11 min of wall time with a peak of 17 GB: layout
of both levels 11 min, the hand-off views 18 min, the slice's sign-off
15 min, the top's 69 min (its DRC on 701 windows, the longest check, ended
after 68 min) and the project's checks 21 min. The first minutes shared
the machine with the end of release-2's DRC.

The final netlists and DEF of both levels equal those of slice-route-4 and
top-route-15 byte for byte (SHA-256), so every layout figure of those runs
stands for this one. Their SHA-256, read from this run's build folder, are
listed below. release-4 rebuilt the same four files.

================================ ==================================================================
File (final folders)             SHA-256
================================ ==================================================================
rxs_slice.def                    ea8bad8863b1865bedab4b372a870df2027359fa1ce2e9180a654a30b2b98252
rxs_slice.v                      7284b599baaf0c9a457257123e0e739bafd5ecd2ed397ac7cb9404a706bcb44f
rxs_top.def                      3394565b3ce962658820f092cbda4ca3218b49d2b3fb7074f5ab8451f77fe9db
rxs_top.v                        01375bc7b2a49de93aa40637c01fde75272dc78fc2ca6c34a9e1432a3e260c70
================================ ==================================================================

2. Hand-off check
=================

On the same layouts the hand-off check had failed 6 of its 153 items,
the worst setup of the slice's hand-off views against its sign-off. The
causes were found by timing the views in OpenROAD and OpenSTA beside the
layout tool.

* The layout tool captures an output at its reference register's early
  arrival. OpenSTA, which sign-off runs, takes the late arrival for setup
  and the early one for hold, on inputs and outputs alike. The reference
  register's two arrivals lie 28.3 ps apart at FF, and the slice's worst
  setup, on an output, moved by 20.1 ps.
* The layout tool's version of the port reference picks the register
  nearest the mean arrival by another measure than sign-off's, and at SS
  chose one whose late arrival is 2.5 ps earlier.
* With the kit's sequential Liberty, OpenSTA passes no edge through an
  ICG whose SE is held at 1. In shift mode it leaves the registers behind
  the slice's clock gates unclocked, and their scan paths untimed (worst
  shift setup 8,861.6 ps against sign-off's 3,725.3 ps at SS).

The hand-off SDCs are now rendered in OpenROAD from the final DEF, and
the check times the views in OpenSTA, both on a run-time copy of the
sequential Liberty without the clock gates' falling-arc condition. The
model check takes a reference register's late arrival for setup and its
early one for hold.

The table below gives the slice's worst setup slack before and after.

================== =============== =============== ===============
Mode, corner       slice-signoff-3 hand-off before hand-off after
================== =============== =============== ===============
func, SS (ps)      35.1            37.5            35.1
func, TT (ps)      140.3           114.5           140.3
func, FF (ps)      173.6           153.5           173.6
shift, SS (ps)     3,725.3         3,692.3         3,725.3
shift, TT (ps)     3,807.2         3,782.7         3,807.2
shift, FF (ps)     3,849.5         3,834.7         3,849.5
================== =============== =============== ===============

3. Results
==========

Both levels give SIGNOFF PASS and every project check passes::

  SIGNOFF PASS rxs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  EQUIVALENT (exit 0)                  placed slice against the RTL
  chain 0 ... 11: 0 wrong              scan shift of the slice and of the top's 12 chains
  x-check: 710 clk edges checked, 32 records, 6 AXI responses, 0 unknown outputs
  counter carry: 4 starts, 64 reads, 0 errors
  flat-timing: 610 passed, 0 failed
  targets-layout: 12 passed, targets-netlist: 5 passed, targets-clocks: 72 passed, targets-bench: 4 passed
  handoff-check: 153 passed, 0 failed

Every figure of both sign-off reports equals that of slice-signoff-3 and
top-signoff-5, apart from the bench's simulation time, and the record
checks passed against runs/signoff.csv (16 and 18 items). The figures in
the README and the integration notes are those of this run.

The table below compares the run with the earlier runs on the same layouts.

========================== ========================== ==========================
Check                      before (slice-signoff-3,   release-3
                           top-signoff-5, own checks)
========================== ========================== ==========================
Slice sign-off             PASS, 29 checks            PASS, 29 checks
Top sign-off               PASS, 29 checks            PASS, 30 checks (record)
Flat timing                610 passed                 610 passed
Targets                    93 passed                  93 passed
Hand-off check             147 of 153                 153 of 153
Built from a clean clone   no                         yes
========================== ========================== ==========================

make handoff, run after make signoff in the same clone, took 23.5 min and
wrote every view again (15 files of the slice, 14 of the top and 7 of the
sensor, each folder with its manifest). It also laid out the top again,
because final-slice and views-slice write the slice's abstract and views
again at every call and the top's stages follow their dates. The new top
is byte for byte the signed-off one (DEF, netlist and database). Commits
fa289bd and 087702a, after the release, give such files their old date
back when the content is unchanged. Tried in this build, place-top and
route-top then found nothing to redo.

The flow also draws its pictures into ``doc/images``, and their bytes
differ from run to run, so the build leaves those four files changed in
the clone, and the manifests name them as changed files of the commit.
The pictures committed with this record are those of release-3.

4. Not checked
==============

The sign-off was run without --release. Its release bars differ from a
plain run in that nothing may be open, and signoff/pending was empty. The
hand-off fault check (make handoff-check-fault) is not part of make
signoff. It was run on the hand-off views of slice-route-4 and
top-route-15 in a separate build before the run, and found all 17 planted
faults. Dynamic IR drop and electromigration are not analysed.
