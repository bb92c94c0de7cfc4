Release 1.2 (run route-12)
==========================

Why the layout was built again
------------------------------

Release 1.1's RTL (commit 987737d) lost a result word when a reset fell in the middle of the training
engine's sums. The bench found it: the ``errors`` run ends a training run by a one-cycle reset in the sums
and then reads the result RAM twice, and on release 1.1's RTL the second read returned another word than
the first (``MISMATCH edge 20297``, ``runs/mutants.rst``, section Miss). The engine's pipeline kept a sum's
write through the reset (``stage_kind`` and ``write_pending`` had no reset), and made it at the next chain
read, in the edge of a slot's RAM read. Commit 2ea40b1 resets both registers. The ``errors`` run passes on it
and stays in the bench as the test of that fix. No other RTL file changed, so the layout was built again from
that RTL and released as 1.2.

Runs
----

Four runs built the layout of commit 2ea40b1's RTL, each on 8 threads. Route-10, route-11 and route-12 were
``make signoff`` in a fresh clone with empty build and home folders. Route-09 and route-10 ran on machines
that were replaced afterwards, with their build folders, so only the figures that they printed and the views
committed from them are left.

========  ==========================  ==========================================================================
run       commit, command             outcome
========  ==========================  ==========================================================================
route-09  the RTL of 2ea40b1,         setup +2.2 ps at SS, hold +6.2 ps at FF in the flow's final report (81
          ``make gds timing-final     minutes); its Liberty views were committed in 0ea110d. No sign-off was
          views``                     run on it.
route-10  8da4aba, ``make signoff``   setup +1.3 ps before the ECO, which resized one cell and routed every
                                      net again; +8.2 ps setup and +6.5 ps hold after it. Sign-off had failed
                                      ``rebuilt`` (its views differed from route-09's by a few ps), and the
                                      machine was replaced before sign-off's last checks and our own checks
                                      had ended. Its views were committed in 3150f5a.
route-11  3837f7f, ``make signoff``   the flow printed route-09's figures to the tenth of a ps, the ECO did
                                      nothing, and the Liberty views were byte for byte route-09's. Sign-off:
                                      SIGNOFF FAIL, 29 checks passed and ``rebuilt`` failed against route-10's
                                      committed views; every own check and test passed. Its views and layout
                                      picture were committed in 7c1b175.
route-12  7c1b175, ``make signoff``   the release run, below.
========  ==========================  ==========================================================================

Route-11 and route-12 ran on one machine with the same inputs, and their databases are byte for byte the
same up to the tree (``4_1_cts.odb``). The tree-repair stage (``4_2_repaired.odb``) is the first that
differs: written out as DEF, 4 cells differ, each in its orientation only (``N`` against ``FN``, ``S``
against ``FS``), and the stage's log reads a placed wire length of 189,970.9 um after ``optimize_mirroring`` in
route-11 and 189,971.0 um in route-12. The stage was then repeated in scratch runs from route-11's tree
database, two runs each way, and the databases written out as DEF:

==============================================  ==========================================
stage as run                                    result
==============================================  ==========================================
as in the flow, 8 threads                       the two differ (4 cells)
as in the flow, address randomization off       the two differ (2 cells)
one thread around ``optimize_mirroring``        the two differ (5 cells)
without ``optimize_mirroring``                  the two databases are byte for byte equal
==============================================  ==========================================

So ``optimize_mirroring`` sets a few of the 16,669 cells that it mirrors one way or the other from run to
run. Route-12's hold at FF came out 1 ps better than route-11's, and its Liberty differs from route-11's by
more than sign-off's 1% on some arcs, so a fresh ``make signoff`` fails ``rebuilt`` unless it happens to
mirror as the run whose views are committed. Route-10's departure may have had the same cause; its database
is gone, so that was not checked. Taking ``optimize_mirroring`` out of the flow changes the layout and was
tried only in the scratch run route-13 (below). Until the flow repeats itself, a release is made as this one
was: the release run's own views are committed, and sign-off is run again on that run's database at that
commit.

Route-13: the flow without ``optimize_mirroring`` (scratch)
-----------------------------------------------------------

Route-13 is a clone of commit f6b6f89 with the ``optimize_mirroring`` line taken out of
``flow/cts_repair.tcl`` (not committed), started from a copy of route-12's build folder, so that ``make gds
timing-final THREADS=8`` ran again from the tree-repair stage. Its tree-repair database has 59,187 cells and
8,189.3 um2 of cells (route-12: 59,277 and 8,195.9), and global routing read setup +0.3 ps at SS, hold
+15.0 ps at FF and no overflow (route-12: +0.0 ps, +15.0 ps). Detailed routing ended with 0 markers, the ECO
found every slack within its margins, and the flow's final report read setup +4.8 ps at SS, hold +6.3 ps at
FF and +36.0 ps at SS, the latest clock pin 306.9 ps at SS with 44.7 ps of skew, and port offsets of 13.7 ps
at SS and 15.2 ps at FF (route-12: +2.2 ps, +7.2 ps, 307.8 ps, 45.3 ps, 12.7 ps, 14.1 ps). Taking
``optimize_mirroring`` out therefore cost no timing in this run. No sign-off, views or own checks were run on
route-13, and it was run to the end once, so whether the rest of the flow repeats is not shown.

A second copy, started at the same time, and two stray ``make`` processes of aborted starts of it ran four
detailed routes at once, and the machine ran out of memory; that copy's results are not used.

Route-12
--------

``make signoff THREADS=8`` in a fresh clone of commit 7c1b175 with empty build and home folders, started at
18:23 and ended after 128 minutes (7,650 s) with make's exit status 2, from the sign-off step's failure, on a machine shared with
route-11's sign-off step and own checks, the scratch runs above and the sign-off runs below. The flow's final
report: setup +2.2 ps at SS, hold +7.2 ps at FF and +36.0 ps at SS, 59,277 cells, 8,195.9 um2 of cells,
utilization 53.3%, 1.1% SLVT; the clock tree's latest pin 307.8 ps at SS with 45.3 ps of skew. The ECO found
every slack within its margins and passed the database on unchanged.

==========================================================  ===============================================
step                                                        result
==========================================================  ===============================================
flow to GDS, views                                          done, 0 router markers
``signoff run`` in ``make signoff`` (commit 7c1b175)        SIGNOFF FAIL: 29 checks passed, ``rebuilt``
                                                            failed (1 of 4 items: the three Liberty files
                                                            are route-11's); lock, antenna, levels and
                                                            faults not applicable
own checks in ``make signoff``                              power sources, power breakdown, layout (339 of
                                                            339), targets (21 of 21), abutted row, row
                                                            geometry, models (every corner, worst 9.0 ps),
                                                            four-state, scan: all passed, and each test
                                                            target failed its bad input as expected
route-12's views and picture committed                      commit 9bff271
``signoff run signoff/dpd.toml --release`` at 9bff271       SIGNOFF PASS, 30 checks passed (rebuilt 4 of 4,
                                                            record 17 of 17 against route-07's record);
                                                            1,245 s
``signoff run signoff/dpd.toml --record`` at 9bff271        SIGNOFF PASS, 29 checks passed; its figures
                                                            are committed in 470d299
``signoff run signoff/dpd.toml --release`` at 470d299       SIGNOFF PASS, 30 checks passed (record 17 of
                                                            17 against route-12's own record); 932 s
==========================================================  ===============================================

The lock check is not applicable in a clone outside the project's own checkout, since it has no locked copy
to compare with. ``signoff run signoff/dpd.toml --only lock`` in the project's checkout passed (2 of 2 items) at commit 470d299.

Sign-off's figures on route-12's database: setup +2.0 ps at SS in mode func, from ``cfg_in_sop`` to
``cfg_out_data[9]``; hold +7.2 ps at FF in both modes, a scan shift path from ``u_train.acc_imag[21]`` to the
scan input of ``u_predistorter.g_tap[2].u_tap.gain_real[5]``; setup +4,388.8 ps at SS in mode shift, on
``scan_en``; port skew 12.7 ps at SS; static IR drop 1.19% on VDD and 0.72% on VSS; 70.3 mW at TT on the
workload; 60,792 markers in the 14 rules that stock blocks break, none judged. The worst paths are in
``runs/route-12_paths.txt``. The worst setup path enters at the chain input ``cfg_in_sop`` with 600 ps of
outside delay and passes three hold buffers (63 ps) that the same input's hold at FF needed.

Not checked
-----------

- No clean ``make signoff`` was run at commit 9bff271 or later, so no single run went from an empty build
  folder to SIGNOFF PASS on this release. The views that the release's sign-off compared were built by the
  same run's ``make views``.
- The scratch runs of the tree-repair stage ran two repeats each way; that two runs without
  ``optimize_mirroring`` were equal does not prove the rest of the flow repeatable, and route-13 was run
  once to the end, so it does not show that either.
- Route-13's database had no sign-off, no views and none of our own checks.
- The lock check was not applicable in the clones (above).
