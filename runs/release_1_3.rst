Release 1.3 (runs route-15 to route-17)
=======================================

Release 1.3 is built from one commit end to end, and its layout repeats from run to run. Against release 1.2
it changes the flow, the training engine's reset and the view scripts:

- the tree-repair stage no longer runs ``optimize_mirroring``, which mirrored a few cells differently in every
  run (``runs/release_1_2.rst``), and ``make signoff`` is pinned to 8 threads,
- hold repair after the tree keeps the stage's 20 ps setup margin, so that its buffers no longer sit on the
  chain decode that the worst setup path of route-12 shared,
- the ECO's margins are 12 ps of setup and 8 ps of hold, derived in the plan (Timing closure), and its setup
  repair sizes cells only,
- the training engine clears its capture registers at reset (commit 5727c17), so that no capture or result
  RAM write follows edge a + 3 of a reset (``runs/capture_reset.rst``, ``runs/capture_reset_fix.rst``),
- the models' clock-to-output tables are measured on the routed macro at each load.

Runs
----

Every run used 8 threads on this machine, with the other runs listed here beside it.

========  ==============================  =======================================================================
run       commit, command                 outcome
========  ==============================  =======================================================================
route-14  RTL of 2ea40b1, flow of         scratch: route-12's build folder up to the tree, then tree repair to
          db7102c                         GDS without views or sign-off. Setup +15.4 ps at SS and hold +8.3 ps
                                          at FF in the flow's final report, after an ECO that added 4 hold
                                          buffers and resized 1 cell
route-15  59784ec, then df4054a,          fresh clone with empty build and home folders, side by side with
          ``make gds timing-final         route-16. Both stopped in the ECO on RSZ-0074 (below); after the fix
          views``                         (df4054a) both went on from their routed databases. Its views and
                                          record are commit 96617ff
route-16  as route-15                     the repeat of route-15
route-17  96617ff, ``make signoff``       the release run, below
========  ==============================  =======================================================================

Repeatability
-------------

Route-15 and route-16 ran side by side, each in its own build folder. ``make compare-builds`` wrote every
stage database out as DEF and read its global-route guides, and compared those, the netlists, the parasitics,
the GDS and the views (``scripts/compare_builds.py``; the date lines of SPEF and Liberty and the timestamps of
GDS records are masked). The same comparison of route-11 and route-12, release 1.2's pair, is given beside
it.

============================  =========================================  =====================
item                          route-11, route-12                         route-15, route-16
============================  =========================================  =====================
``2_1_floorplan.odb as DEF``  equal                                      equal
``2_2_pdn.odb as DEF``        equal                                      equal
``3_1_global.odb as DEF``     equal                                      equal
``3_2_scan.odb as DEF``       equal                                      equal
``3_3_placed.odb as DEF``     equal                                      equal
``4_1_cts.odb as DEF``        equal                                      equal
``4_2_repaired.odb as DEF``   differs, 4 DEF lines, 4 components         equal
``5_1_grt.odb as DEF``        equal                                      equal
``5_1_grt.odb guides``        differs, 462 of 514224 guides              equal
``5_2_route.odb as DEF``      differs, 375386 DEF lines, 0 components    equal
``5_2_route.odb guides``      differs, 462 of 514224 guides              equal
``5_3_eco.odb as DEF``        differs, 375386 DEF lines, 0 components    equal
``5_3_eco.odb guides``        differs, 462 of 514224 guides              equal
``6_final.odb as DEF``        differs, 375386 DEF lines, 0 components    equal
``6_final.odb guides``        differs, 462 of 514224 guides              equal
``1_synth.v``                 equal                                      equal
``3_3_placed.v``              equal                                      equal
``5_2_route.spef``            differs                                    equal
``5_3_eco.spef``              differs                                    equal
``6_final.spef``              differs                                    equal
``6_final.def``               differs                                    equal
``6_final.v``                 equal                                      equal
``6_final.gds``               differs                                    equal
``views/dpd.gds``             differs                                    equal
``views/dpd.lef``             equal                                      equal
``views/dpd.v``               equal                                      equal
``views/dpd_func.sdc``        equal                                      equal
``views/dpd_shift.sdc``       equal                                      equal
``views/dpd_ss.lib``          differs                                    equal
``views/dpd_ss.spef``         differs                                    equal
``views/dpd_tt.lib``          differs                                    equal
``views/dpd_tt.spef``         differs                                    equal
``views/dpd_ff.lib``          differs                                    equal
``views/dpd_ff.spef``         differs                                    equal
============================  =========================================  =====================

In release 1.2's pair the tree-repair stage mirrored 4 cells differently, the placement was equal again
after global route's legalisation, but 462 guides differed and every stage after it. In release 1.3's pair
every item is equal. The run took 97 s (``make compare-builds``).

The ECO stopped in both runs at the same place (RSZ-0074 on the same net and grid point), and after the fix
both went on from their routed databases, which were byte for byte equal. Route-16's ECO was killed once
when the machine ran out of memory with both ECOs routing at once, and was run again alone. Route-17 then
built everything again from an empty build folder at commit 96617ff.

The capture reset
-----------------

The bench check (``make check-ram-writes``) watches the write pins of the capture and result RAMs and fails
on any write from edge a + 4 of a reset until the next arm. The ``capture_reset`` case drives a one-cycle
reset into the edge at which a feedback pair waits for the capture RAM, and a two-cycle one.

=========================  ====================================================================
RTL                        ``make check-ram-writes``
=========================  ====================================================================
2ea40b1 (release 1.2)      RAM WRITES FAIL: 3 late capture RAM writes, at edges 20926 (the
                           ``errors`` run), 4953 and 5623 (``capture_reset``)
5727c17 (this release)     RAM WRITES PASS: 12 runs, no late write
=========================  ====================================================================

No port shows the late write: a read's first RAM access comes one edge after the write, and the words
written are samples taken before the reset acted (``runs/capture_reset.rst``). The other units were read for
the same pattern, with no further defect found (``runs/capture_reset_fix.rst``). On the release RTL the
default mutant draw catches 28 of 30 mutants and 19 of 20 in control logic, with the same three survivors
as before (one renumbered from 25 to 24), and coverage is unchanged.

The chain input path
--------------------

Route-12's worst setup path ran from ``cfg_in_sop`` through the chain's header decode (``answer_header``) to
``cfg_out_data[9]``. The same decode feeds ``u_config.read_header`` directly, and ``cfg_out_data[9]`` also
takes ``cfg_in_data[9]`` through one OR gate, so short and long paths from the chain inputs meet in that
cone. Hold repair walks a violating path from its start and buffers the first driver whose violating loads
have the setup slack for it. Without a setup margin of its own it took the decode gates, where setup still
looked ample on placement parasitics, and the path lost 63 ps. Repair after the tree now passes the stage's
setup margin (20 ps) to hold repair as well, and the buffers go behind the shared gates.

============================================  ==============  ==============  ==============
figure                                        route-12        route-14        route-15
============================================  ==============  ==============  ==============
hold buffers on the worst path into           3 (63 ps at     2               2
``cfg_out_data[9]``                           SS)
setup of that path at global route (flow)     +1.1 ps         +20.5 ps        +30.2 ps
worst setup from a chain input, sign-off SS   +2.0 ps         not run         +33.4 ps
setup into ``cfg_out_data[9]``, sign-off SS   +2.0 ps         not run         +58.2 ps
worst setup, sign-off SS                      +2.0 ps         not run         +14.0 ps
============================================  ==============  ==============  ==============

In route-15 the two hold buffers on the path into ``cfg_out_data[9]`` sit on ``cfg_in_valid``'s branch, and
the chain inputs are no longer among the worst paths. The worst setup path is now a multiplier of the training
engine (``u_train.op_b_real[10]`` to ``u_train.ir_high[15]``), +14.0 ps at SS, which meets the aim of 10 ps.

ECO margins
-----------

The plan (Timing closure) derives the margins from the release aims and the gaps measured between the flow's
final slack and sign-off's, between two runs, and from the block to the abutted pair: 12 ps of setup and
8 ps of hold, against 2 ps and 4 ps before. In route-12 the ECO did nothing, with +2.2 ps of setup.

=======================================  ==================  ====================  ====================
figure                                   route-12            route-14              route-15
=======================================  ==================  ====================  ====================
ECO margins, setup and hold              2 ps, 4 ps          12 ps, 8 ps           12 ps, 8 ps
flow's slack before the ECO              +2.2 ps, +7.2 ps    +9.1 ps, +5.1 ps      +3.9 ps, +3.3 ps
what the ECO did                         nothing             4 hold buffers, 1     1 cell swapped to
                                                             cell resized          SLVT
signal nets routed again, markers        none                59,151, 0             59,571, 0
flow's slack after the ECO               +2.2 ps, +7.2 ps    +15.4 ps, +8.3 ps     +14.0 ps, +3.3 ps
sign-off's slack, SS setup and FF hold   +2.0 ps, +7.2 ps    not run               +14.0 ps, +3.3 ps
=======================================  ==================  ====================  ====================

Route-15 misses the hold aim of 5 ps at FF on one path, the write enable of tap 0's gain RAM
(``u_predistorter.g_tap[0].u_tap.gain_write_enable`` to ``wen_in`` of its macro). The macro wants 50 ps of
hold, and its clock arrives about 40 ps after the launching register's. Global route read 15 ps of slack on
that path, and extraction 3.3 ps.

The first ECO of route-15 and route-16 stopped in setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3297/Y' and net 'net3297' at grid (72105, 49875): found route to 1 pins, expected 79

The buffering move rebuilds a net's tree from its global route, which a reloaded routed database holds only
as guides. The ECO now repairs setup by sizing and threshold-voltage swaps only (commit df4054a). Hold repair
is unchanged, but on route-15 it inserted no buffer: its one trial buffer on the write enable of tap 0's gain
RAM was taken back, and the net's parasitics were then estimated again from the global route (9.2 ps
instead of 3.3 ps extracted), so the repair saw no violation left.

Model arcs
----------

``write_timing_model`` builds an output's table from its driver alone and puts the port net's capacitance on
the pin, so the wire from the output buffer to the pin gets none of the load's delay. On
``cfg_out_data[14]`` that wire is 91 um (15.8 fF). The view scripts now measure each output's arrival and
slew on the routed macro at the seven table loads and give the output pins no capacitance. On route-12's
database, model minus macro on the clock-to-output arcs:

======  ==================================================  ==========  ==========
corner  worst arc with the old scripts                      old         new
======  ==================================================  ==========  ==========
SS      ``cfg_out_data[14]`` falling, latest                -7.4 ps     -0.1 ps
TT      ``cfg_out_data[14]`` falling, earliest              -8.2 ps     -0.1 ps
FF      ``cfg_out_data[14]`` falling, earliest              -9.0 ps     -0.1 ps
======  ==================================================  ==========  ==========

With 20 fF on the outputs the old models were up to 44 ps early, and the new ones are within 0.5 ps.

``make check-models`` on the release build, against route-12's committed models:

======  ====================================================  ====================================================
corner  route-12, committed models                            route-15, this release
======  ====================================================  ====================================================
SS      -7.4 ps, ``cfg_out_data[14]`` falling, latest         +1.0 ps, clock latency min, rising
TT      -8.2 ps, ``cfg_out_data[14]`` falling, earliest       -0.8 ps, clock latency max, rising
FF      -9.0 ps, ``cfg_out_data[14]`` falling, earliest       -0.8 ps, clock latency max, rising
======  ====================================================  ====================================================

0 of 1,056 figures are beyond 10 ps at any corner, and the worst difference is now the clock latency, which
the output arcs no longer exceed. The model step takes about 130 s a corner instead of 33 s.

The ECO route
-------------

The ECO of this release still routes every signal net again after a change: about 36 minutes of the ECO's
time in route-15 and route-17. Scratch runs on copies of route-12's routed database (eco-05 to eco-09,
4 threads) found the cause of the router's DRT-1231 on a reloaded routed database. Six pins of the database,
each the M2 strap of an ``SDFHx1`` D, SI or SE pin, are met by an M2 wire cut square 3 nm short of every
access point of the pin, and each such end lies exactly on the edge of a router worker's box on the grid of
offset -5 that the later passes use. A worker whose box begins at that edge finds the wire end on the pin
and none of the pin's access points inside its box, and stops. One pass on that grid over the unchanged
database stopped on the first of the six pins (eco-07); with those six nets' wires removed first, 70% of the
same pass ran without the error (eco-08, stopped to free memory). A scratch stage that routes only the
changed nets and also strips the wires of every net that meets a pin away from its access points routed
route-12's database with 65 added hold buffers to 0 markers, its detailed route taking 29.3 minutes on 4
threads (eco-09). That stage is not in the flow of this release; its runs are recorded in
``runs/eco_repair.rst``.

Route-17
--------

``make signoff`` in a fresh clone of commit 96617ff with empty build and home folders, started at 01:49 and
ended after 8,473 s (141 minutes) with make's exit status 0, on a machine shared with route-16's last stages,
a CI run and the ``--release`` run below.

==========================================================  ===============================================
step                                                        result
==========================================================  ===============================================
flow to GDS, views                                          0 router markers; flow's final report setup
                                                            +14.0 ps at SS, hold +3.3 ps at FF
``signoff run`` in ``make signoff``                         SIGNOFF PASS, 30 checks passed (``rebuilt`` 4
                                                            of 4, ``record`` 17 of 17 against route-15's
                                                            record); lock, antenna, levels and faults not
                                                            applicable
own checks in ``make signoff``                              power sources, power breakdown (70.39 mW at TT,
                                                            as sign-off), layout (339 of 339), targets (21
                                                            of 21), abutted row, row geometry, models (every
                                                            corner, worst 1.0 ps), four-state, scan, RAM
                                                            writes: all passed, and each test target failed
                                                            its bad input as expected
``signoff run signoff/dpd.toml --release`` at 96617ff       SIGNOFF PASS, 30 checks passed, 1,181 s
``make compare-builds`` of route-15 and route-17            32 of 34 items equal; the two SDC views differ in
                                                            the order of two lines (Not checked)
``.ci/run`` in a fresh clone of 96617ff, empty build and    ``ci: 17 passed, 0 failed``, 1,099 s
home folders
==========================================================  ===============================================

Sign-off's figures on route-17's database: setup +14.0 ps at SS in mode func, from ``u_train.op_b_real[10]``
to ``u_train.ir_high[15]``; hold +3.3 ps at FF in both modes, into ``wen_in`` of tap 0's gain RAM; setup
+4,526.9 ps at SS in mode shift, on ``scan_en``; port skew 21.3 ps at SS; static IR drop 1.19% on VDD and
0.72% on VSS; 70.4 mW at TT on the workload; 59,618 placed cells, 52,903 logic cells; 61,129 markers in the
15 rules that stock blocks break, none judged. The worst paths are in ``runs/route-17_paths.txt``.

Not checked
-----------

- The build of route-15 began at commit 59784ec and went on at df4054a from its routed database, after the
  ECO fix, so it did not run from an empty build folder at one commit. Route-17 did, at 96617ff, and equals
  it item for item except the two SDC views below.
- Route-17's SDC views (``dpd_func.sdc``, ``dpd_shift.sdc``) hold the same lines as route-15's, but two
  ``set_timing_derate`` lines of ``fakeram_256x64`` come in another order. ``write_sdc`` does not order
  them, and route-15 and route-16 happened to agree. Sign-off's ``rebuilt`` reads the LEF and Liberty only,
  so it passed; the SDC views are not repeatable line for line.
- Runs were compared at 8 threads only.
- The hold aim of 5 ps at FF is missed (+3.3 ps, above). The ECO's hold repair left it, and this was not
  changed after the release build started.
- The extra mutant draws (seeds 11 to 16) were not repeated on the release RTL.
- The lock check was not applicable in the clones outside the project's checkout.
