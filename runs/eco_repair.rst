Routed ECO on route-05's database (runs eco-01 to eco-04)
=========================================================

Until these runs the routed ECO (``flow/eco.tcl``) reloaded the routed database, repaired timing on its
extracted parasitics, legalised the new and resized cells with every other cell locked, removed the wires of
the nets it touched and routed them again incrementally. It had never finished a repair: on route-01's and
route-05's databases its detailed route left 20 to 36 markers (``runs/closure.rst``). These runs look for the
cause on route-05's routed database and try the stage on a hold violation put into a copy of it.

Eco-01 to eco-03 used 4 threads and the flow of commit dcfb493, with ``constraints/`` and ``flow/grt.tcl``
taken from commit 1a875d5, the inputs that built route-05, so that make found every stage before the ECO up to
date. Note that with the constraints of commit dcfb493, which time scan enable in the flow, route-05's
database shows -1,014.5 ps of setup and -7.3 ps of hold on scan-enable paths; a database built with them gets
those repaired before the ECO.

=======  ======================================================================  =====================
run      what it did                                                             result
=======  ======================================================================  =====================
eco-01   reload of route-05's routed database and incremental route, no change   stopped, DRT-1231
eco-02   as eco-01, with the nets of non-default rules routed again              stopped, DRT-1231
eco-03   the new stage on route-05 with a hold violation put in                  stopped, 15 markers
eco-04   as eco-03, every signal net routed again from its guides                repaired, 0 markers
=======  ======================================================================  =====================

Eco-04 ran on 8 threads with the flow and constraints of commit 85eac79, so scan enable was timed as well.

Cause of the rail markers
-------------------------

Eco-01 made no change at all, and the router's first pass still counted markers::

  Completing 20% with 0 violations.
  Completing 30% with 19 violations.
  ...
  Completing 80% with 20 violations.

In route-05's own ECO these were ``Metal Spacing`` between the clock root nets and the M1 and M2 rails, with
gaps of 18 to 27 nm, at or above the default spacing of 18 nm and under the rule's 36 nm::

  violation type: Metal Spacing
      srcs: net:core_clk net:VSS
      bbox = (56.5020, 89.6490) - (56.5380, 89.6670) on Layer M1

The clock tree builder gives its eight root nets a non-default rule (``CTS_NDR_0`` to ``CTS_NDR_2``, double
spacing: 36 nm on M1 to M3, 48 nm on M4 and M5). The router tapers such a net to the default rule near its
pins and writes the tapered paths without the rule, so route-05's routed database holds both kinds:

================================  ========  ===========  ===========
net                               rule      paths        with rule
================================  ========  ===========  ===========
``core_clk``                      NDR_0     26           19
``clknet_0_core_clk``             NDR_0     17           9
``core_clk_regs``                 NDR_1     16           9
``clknet_0_core_clk_regs``        NDR_1     27           17
``clknet_1_0_0_core_clk_regs``    NDR_1     38           22
``clknet_1_1_0_core_clk_regs``    NDR_1     42           22
``u_train.engine_clk``            NDR_2     8            3
``clknet_0_u_train.engine_clk``   NDR_2     58           42
================================  ========  ===========  ===========

When it reloads a routed database the router reads every path of these nets without its rule, so it holds
the tapered ends at the pins, and the vias on them, to the rule's double spacing, and every one next to a
rail becomes a marker. The stage's own edits play no part, which is why the markers came in the first
pass, away from the new cells. Since the router knows the taper only of paths that it draws itself, a
reroute that ended clean would also have written these nets back with the rule on every path, so that
sign-off holds their pin ends to double spacing (not seen in a run, since none ended).

A second effect of the reload: eco-01 and eco-02 both stopped at 90% of the first pass on a scan-enable
pin that no change came near, as route-05's ECO had::

  [ERROR DRT-1231] Pin u_predistorter.g_tap\[1\].u_tap.i_real_upper\[7\]_reg/SE does not have access point

We did not find its cause. The stage's retry (the net ``net4455`` loses its wires and the route runs again)
gets past it, at the cost of a second pin access and first pass, about 20 minutes on 4 threads.

A stage that routes only what changed
-------------------------------------

This stage ran as a scratch copy of ``flow/eco.tcl``. It is not in the flow of release 1.3, whose ECO still
routes every signal net again, and it goes into the flow with the next layout.

- The stage repairs any slack under its margins (2 ps setup, 4 ps hold, ``flow/settings/repair.tcl``), not
  only violations.
- After the repair, the legalisation and the incremental global route, every signal net loses its wires and
  is routed again from its guides, the touched nets from their new ones. Eco-02 first routed only the rule
  nets again with the touched nets, which took the first pass from 20 markers to 10, and eco-03 still
  ended with 15 (below). A complete detailed route draws every rule net's taper itself and meets no wire of
  the old route, and the pin without an access point did not come back.
- The make rule of the ECO extracts ``5_3_eco.odb`` in a session of its own (``extract_route.tcl`` with
  ``CHECKPOINT=5_3_eco``), which adds the figures after the reroute to ``5_3_eco_report.txt`` and stops the
  flow if a slack is negative there.
- ``signoff/dpd.toml`` has a ``[frozen]`` table: from ``build/dpd/5_2_route.odb``, the logic, ports, clock
  tree, pins, pin order and outline must stay.

Eco-03: a hold violation
------------------------

Six cells of route-05's routed database were swapped for their SLVT twins, whose layouts differ only in the
implant layers, so no wire changed: the framer's ``sample_word[0]`` register, ``hold5486``, ``_084660_``,
``hold5487`` and ``place3348`` on its path into the framer RAM, and ``input46`` on the ``inst_id[1]`` strap.
With route-05's parasitics, hold at FF became -2.4 ps at ``u_framer.u_ram.u_macro/wdata_in[32]``, -1.4 ps
at ``wdata_in[0]`` and -0.7 ps at ``inst_id_q[1]_reg/D``. ``make final`` then ran the extraction and the ECO.

=============================  ===============  ================  =========================
figure                         route-05         eco-03 start      eco-03 after its repair
=============================  ===============  ================  =========================
setup WNS at SS                +18.6 ps         +18.6 ps          no setup repair needed
hold WNS at FF                 +2.1 ps          -2.4 ps           +8.0 ps, routed SPEF only
cells added, removed                                              2, 0
cells resized, moved                                              0, 0
nets routed again                                                 13 (4 touched, 8 with a
                                                                  rule, 1 after DRT-1231)
router markers                 0                                  15
run time, memory                                                  59 min, 21.7 GB peak
=============================  ===============  ================  =========================

The hold figure after the repair comes from the routed SPEF, in which the two new buffers' nets have no
parasitics. The route stopped at DRT-1231 once, then went from 39 markers after the first pass to 16, and
stayed at 15 from the third pass until the router gave up after the 61st. Ten of them are on the clock
root nets that were routed again, against signal nets (M3 and M4) and against themselves (M5 and V4)::

  violation type: Metal Spacing
      srcs: net:clknet_0_core_clk_regs net:coef_write_imag\[11\]
      bbox = (67.7460, 67.3200) - (67.8720, 67.3440) on Layer M4

The other five are at two places near the north edge, where the net of a new buffer (``net8160``) or a
net of the repaired framer path meets untouched neighbours. Route-05's ECO left a short in the same
place, on the net of its own new buffer::

  violation type: Short
      srcs: net:net4993 net:net8160
      bbox = (43.8430, 176.7960) - (43.9430, 176.8140) on Layer M2

The incremental route therefore fails on its own edits as well as on the reload, and the stage stopped on
its markers, so no ``5_3_eco.odb`` was kept and no final database came from eco-03.

Eco-04: the repair
------------------

Eco-04 took eco-03's database (route-05 with the six SLVT swaps) through the stage of commit 85eac79, with the
constraints of that commit, which time ``scan_en`` in the flow. Before the ECO, hold at FF was -7.3 ps on a
scan-enable path and -2.4 ps on the framer path, 11 endpoints in all (TNS -50.1 ps). The repair added four
hold buffers, the incremental global route gave the eight touched nets new guides, and the detailed route
of every signal net went from 16,988 markers after the first pass to 0 after the eighth::

  ECO: repair: hold -7.3 ps, under the 4 ps margin
  ECO: 4 cells added, 0 removed, 0 resized, 0 moved; 8 nets touched
  ECO: every signal net routed again from its guides (58724 with wires)
  ECO: detailed route left 0 markers
  ECO after extraction: setup 19.2 ps at SS, hold 2.6 ps at FF, 0 electrical violations

=============================  ===============  ===============  ==========================
figure                         route-05         eco-04 start     eco-04 after extraction
=============================  ===============  ===============  ==========================
setup WNS at SS                +18.6 ps         +18.6 ps         +19.2 ps
hold WNS at FF                 +2.1 ps          -7.3 ps          +2.6 ps
cells added, removed                                             4, 0
cells resized, moved                                             0, 0
nets touched, routed again                                       8, 58,724
router markers                 0                                 0
run time, memory                                                 49 min on 8 threads, 22.8 GB
=============================  ===============  ===============  ==========================

Hold at FF ended 2.6 ps, under the 4 ps margin but not violated: the repair worked on the routed SPEF, and
the new route and extraction took back part of what it gained. The final stage and the GDS were then run
on the ECO's database, and ``signoff run signoff/dpd.toml --only timing,routing,frozen`` on it passed every
check it ran (SIGNOFF PARTIAL, 10 passed): slack 36 of 36 (setup +19.2 ps at SS in func, hold +2.6 ps at
FF in shift on ``scan_en``), routing 6 of 6 with no violation, short or open, and frozen 6 of 6 with 0
changes to logic, ports, clock tree, pins, pin order and outline. Sign-off counted 4 cells added, none
removed, resized or moved, and 21,074 nets rerouted.

Frozen check
------------

``signoff run signoff/dpd.toml --only frozen``:

==============================================================  =========================================
final database                                                  verdict
==============================================================  =========================================
route-05's ``6_final.odb`` (its ECO passed it on unchanged)     PASS, 6 of 6 items, 0 changes
the same with ``clkbuf_0_core_clk_regs`` resized to BUFx16f     FAIL clock_tree: ``clkbuf_0_core_clk_regs
                                                                (was BUFx12_ASAP7_75t_SL ..., is
                                                                BUFx16f_ASAP7_75t_SL ...)``
the same with ``u_config.active_set_reg`` renamed               FAIL logic and clock_tree
==============================================================  =========================================

Not done
--------

- The repair path has run on this one database. The release run (route-08) found every slack within the
  margins, so its ECO passed the routed database on unchanged.
- Routing every signal net again costs a whole detailed route, about 50 minutes on 8 threads, however small
  the change. Keeping untouched wires would need the rule nets' paths written back with their taper, which
  the router does not do on reload.
- The cause of DRT-1231 on reload is not known; routing every net again did not meet it.

Routed ECO on route-12's database (runs eco-05 to eco-09)
=========================================================

The stage above routes every signal net again because an incremental route had stopped with DRT-1231 on a
reloaded routed database. These runs find the cause on route-12's database and make the stage route only
what it changed. All ran on 4 threads with OpenROAD 26Q2, from copies of route-12's ``5_2_route.odb`` and
``5_2_route.spef``. Route-12's own ECO changed nothing (setup 2.2 ps, hold 7.2 ps, both within the 2 ps and
4 ps margins), so eco-05, eco-06 and eco-09 ran scratch copies of the stage with the margins raised to 10 ps
for setup and 14 ps for hold. The repair then swapped one cell to SLVT (``place4129``) and added 65 hold
buffers, and 132 nets lost their wires.

=======  =======================================================================  ===========================
run      what it did                                                              result
=======  =======================================================================  ===========================
eco-05   stage of commit 5dfec80, routing only the 132 touched nets               0 markers, no DRT-1231
eco-06   stage of commit 5dfec80 as it stands, every signal net routed again      0 markers, route 61.2 min
eco-07   route-12 reloaded with no change, one router pass on the offset -5 grid  stopped, DRT-1231
eco-08   as eco-07, with the wires of six nets removed first                      whole pass, no DRT-1231
eco-09   the new stage below (scratch copy of the stage)                          0 markers, route 29.3 min
=======  =======================================================================  ===========================

Cause of DRT-1231
-----------------

When the router starts on a routed database, each worker reads the wires in its box and looks for the pins
they reach: a via whose bottom lies on a pin, or a wire end cut square on a pin. For each such pin it keeps
the pin's access points that lie inside its box, and with none it stops with DRT-1231. A pin is safe as long
as its wires meet it at one of its access points.

The access points were not stale. ``pin_access`` run on the reloaded database gave the same 12,162 access
points that the first route had stored in it, and no cell of the database had moved. 205,734 pins are
reached by a wire, 187,275 of them by a via on M1 and the others by a via or a wire end on M2, and all but
six meet it at an access point. Each of the six is the D, SI or SE pin of an ``SDFH`` scan flop, which the
cell library draws with an M2 strap, and each is met by an M2 wire cut square on that strap, 3 nm short of
an access point:

=========  =================  =================  ==============================================================
net        wire end (um)      access point (um)  pin
=========  =================  =================  ==============================================================
_003099_   45.030, 103.563    45.027, 103.563    ``equalized_imag[6]_reg/SI``
_004966_   80.940, 10.683     80.937, 10.683     ``u_train.product_real[15]_reg/SI``
_009216_   96.900, 29.583     96.903, 29.583     ``u_train.acc_imag[27]_reg/D``
net4167    37.050, 71.235     37.053, 71.235     ``u_forward.g_stage[4].u_stage.g_exchange.buffer_imag[2][2]_reg/SE``
net4264    92.910, 162.495    92.907, 162.495    ``u_inverse.g_stage[3].u_stage.g_exchange.buffer_imag[0][13]_reg/SE``
net4232    104.880, 37.215    104.877, 37.215    ``u_predistorter.g_tap[2].u_tap.i_real_upper[15]_reg/SE``
=========  =================  =================  ==============================================================

Every one of these ends lies exactly on an edge of the router's boxes on the grid of its third pass: 7
gcells of 0.570 um, offset by -5 gcells, so that the edges fall at multiples of 3.990 um less 2.850 um. For
the first five pins the access point lies 3 nm beyond the edge, and so does every other access point of the
pin, so a worker whose box begins at that edge finds the wire end on the pin and none of its access points.
The sixth pin has another access point inside that box.

Eco-07 shows it on the unchanged database. It reloaded ``5_2_route.odb``, prepared the router with
``detailed_route -single_step_dr`` and ran one incremental pass on the offset -5 grid
(``drt::detailed_route_step_drt 7 -5 3 8 0 8 0.95 3 1``). A first pass on offset -5 stops the router on
an assertion, so an empty pass in marker mode on offset 0 went first. 43 seconds in, the pass stopped on the
first pin of the table::

  [ERROR DRT-1231] Pin equalized_imag\[6\]_reg/SI does not have access point

Eco-07 made no change, ran no global route and let the router run its own pin access, so new or moved
cells, new guides and a missing ``pin_access`` play no part in it.

Eco-08 removed the six nets' wires first and ran the same pass. It went through every worker of the block
in 10.9 minutes without DRT-1231.

An ECO meets this only on a pass whose grid has such an edge. Its first two passes run over the whole block
on the grids of offset 0 and -2, and route-12's database has no stray end on their edges (eco-05 went
through both). The later passes work only around markers, on offset -5 and others, so a stray end stops the
route only when a marker falls near it. That is why the stops came on nets that the ECO had not touched,
near its changes and some minutes into the route. On route-05's database the route stopped in the first
pass of a reload with no change (eco-01), so there the stray end must have lain on an edge of offset 0; that
database is gone, and we could not look at it.

A stage that routes only what changed
-------------------------------------

This stage ran as a scratch copy of ``flow/eco.tcl``. It is not in the flow of release 1.3, whose ECO still
routes every signal net again, and it goes into the flow with the next layout.

- Only the nets whose pins changed or moved lose their wires and are routed again. Every other wire stays.
- Before its detailed route the stage reads every remaining wire, and every net that meets a pin away from
  all of the pin's access points (a square wire end or a via bottom, compared with the access points that
  the first route stored in the database) loses its wires as well. On route-12 it finds the six nets above,
  in 29 seconds.
- ``5_3_eco_report.txt`` gives those nets as ``nets_off_access``, and ``nets_rerouted`` counts them with
  the touched nets.

Figures
-------

The route times below are the router's own, from the start of its pin access to its last pass. Other jobs
shared the machine during every run, so they compare only roughly.

===============================  ============  ==============  ==================  ==============
figure                           route-12      eco-05          eco-06              eco-09
===============================  ============  ==============  ==================  ==============
setup WNS at SS                  +2.2 ps       +11.7 ps        +12.7 ps            +11.7 ps
hold WNS at FF                   +7.2 ps       +13.9 ps        +13.2 ps            +13.9 ps
cells added, resized                           65, 1           65, 1               65, 1
nets that lost their wires                     132             59,181 (all)        138
markers after the first passes                 153, 47, 40     16,580, 2,742,      252, 53, 41
                                                               2,154
router markers at the end                      0 after 4       0 after 10          0 after 4
detailed route                                 27.6 min        61.2 min            29.3 min
whole stage                                    29.1 min        62.8 min            31.1 min
peak memory                                    21.7 GB         21.7 GB             22.4 GB
===============================  ============  ==============  ==================  ==============

The slack figures after the ECO come from ``extract_route.tcl`` on its database. Routing only what changed
halved the detailed route and kept slack within 1 ps of the full reroute. Eco-06 routed every net from its
guides and needed ten passes to clear 16,580 markers, where eco-09 cleared 252 in four. Eco-06's first
attempt, with other jobs on
the machine, was stopped by the kernel for memory in its fourth pass, 56 minutes in. The figures are from
its second attempt, which had the machine almost to itself, while eco-09 shared it with an 8-thread route,
so the gain is if anything larger than the table shows.

Eco-05 counted 153 markers after its first pass, 47 after the second and 40 after the third, among them
10 ``Metal Spacing`` on M1 in each, and none after the fourth; eco-09 went the same way. The first three
passes leave every untouched wire in place, and the fourth may move them. In both runs the router changed
the wires of all nine clock root nets that carry a non-default rule, though the ECO had touched none of
them, which fits the rail markers of route-05's ECO above; we did not look at which nets the 10 markers were
on. Sign-off found no violation on eco-09's wires.

Sign-off passed on eco-09's database after the final stage and the GDS
(``signoff run signoff/dpd.toml --only routing,frozen,slack``, SIGNOFF PARTIAL, 3 passed): routing 6 of 6
with no violation, open or short, frozen 6 of 6 with 0 changes to logic, ports, clock tree, pins, pin order
and outline, and slack 36 of 36 (setup +11.4 ps at SS and hold +13.9 ps at FF, both in func). Sign-off
counted 65 cells added, 1 resized and 155 nets rerouted.

Not checked
-----------

- One change on one database. Another database can hold stray ends on other grids; the stage finds them
  wherever they lie, but only route-12's six were seen.
- Route-05's DRT-1231 is explained by the same cause only by reasoning; its database is gone.
- The check trusts the access points stored by the first route. On route-12 a fresh ``pin_access`` gave the
  same ones; a database routed with another version of the router was not tried.
- Sign-off ran only its routing, frozen and slack checks on eco-09's database. DRC, LVS, antennas and the
  other checks did not run on it.
- The stage ran on 4 threads only, not on the Makefile's 8.

Routed ECO on route-17's database (runs eco8-01 to eco8-06)
===========================================================

Release 1.3's ECO routed every signal net again, and its hold repair left +3.3 ps at FF on ``wen_in`` of
tap 0's gain RAM, under the aim of 5 ps (``runs/release_1_3.rst``). These runs take the stage of eco-09 into
the flow with main's sizing-only setup repair (commit 19035f4), and add a hold pass that works on the
extraction of the ECO's own database (commit 13474e3). They ran on 4 threads with OpenROAD 26Q2, in a
build folder holding a copy of route-17's build up to ``5_2_route.odb`` and ``5_2_route.spef``, with its
stage keys. Make found every stage before the ECO up to date except the extraction of the routed database,
whose script had changed. It wrote the same SPEF again, apart from its date line.

=======  =======================================================================  ===========================
run      what it did                                                              result
=======  =======================================================================  ===========================
eco8-01  repair pass of commit 19035f4, ``openroad flow/eco.tcl``                 stopped after hold repair
eco8-02  ``make eco`` at commit 13474e3: repair pass, extraction, hold pass,      hold +9.1 ps at FF, setup
         extraction                                                               +14.0 ps at SS, 0 markers
eco8-03  SDC views of route-17's final database, three times each with the        old and new each repeat,
         ``views_sdc.tcl`` of 13474e3 and of 533e863                              new equal for any order
eco8-04  ``make gds`` on eco8-02, then ``signoff run signoff/dpd.toml --only      SIGNOFF PARTIAL, 3 passed
         routing,slack,frozen``
eco8-05  the hold pass of 13474e3 again on eco8-02's database                     nothing to do, database
                                                                                  left as it was
eco8-06  the SDC views of eco8-04's final database, built twice at 533e863 into   equal, func and shift
         two views folders
=======  =======================================================================  ===========================

Eco8-01 stopped with ``Error: eco.tcl, 97 extra characters after close-brace`` 93 seconds in. The script
was edited for the hold pass while the session was running it, and the error shows that the session read
part of the edited file. It says nothing about the stage. Eco8-02 ran with the flow left alone until it
ended.

The repair pass
---------------

The repair pass did what route-17's ECO did. It swapped one cell on a path of the training engine to SLVT,
which took the worst setup from +3.9 ps to +14.0 ps at SS by repair's own count (now into
``u_train.ir_high[15]_reg/D``). Hold repair tried one buffer on ``wen_in`` of tap 0's gain RAM, took it back
and then read the net at 9.2 ps, as in route-15 and route-17::

  ECO: repair: setup 3.9 ps, under the 12 ps margin; hold 3.3 ps, under the 8 ps margin
  ECO: 0 cells added, 0 removed, 1 resized, 0 moved; 2 nets touched
  ECO: net4450 meets u_timebase.accept_delay\[127\]_reg/SE away from its access points and is routed again

Route-17's routed database holds five nets whose wires meet a pin away from its access points, each on the
SI or SE pin of a scan flop (``_006881_``, ``net5841``, ``net4396``, ``net4450``, ``net4480``). With the two
touched nets, 7 nets lost their wires, and the detailed route ended with 0 markers after 4 passes. The
extraction then read +13.9 ps of setup at SS and, as expected, +3.3 ps of hold at FF.

The hold pass
-------------

The hold pass read that extraction, found one load under the 8 ps margin and put a ``BUFx2`` in front of it.
Its own estimate was 11.8 ps, and the extraction after its route gave 12.8 ps::

  ECO: repair: hold 3.3 ps on the extracted ECO, under the 8 ps margin on the loads of 1 nets
  ECO: eco_hold8301 before 1 loads of net6129: hold 3.3 ps, now 11.8 ps, setup 731.5 ps
  ECO: 1 cells added, 0 removed, 0 resized, 0 moved; 2 nets touched
  ECO after extraction: setup 14.0 ps at SS, hold 9.1 ps at FF, 0 electrical violations

``net4450`` met its pin away from the access points again, although the repair pass had routed it afresh:
the router itself leaves such ends, so every pass has to look for them. The worst hold is now a scan path
into ``dac_i[1]_reg`` (+9.1 ps at FF), which no pass touched.

Figures
-------

Route-17's ECO ran on 8 threads and eco8-02 on 4, so the router's CPU time compares better than its elapsed
time. The route times are the router's own, pin access included. Other jobs shared the machine throughout.

===============================  ===================  ==================  ==================
figure                           route-17's ECO       eco8-02 repair      eco8-02 hold pass
                                                      pass
===============================  ===================  ==================  ==================
threads                          8                    4                   4
cells added, resized             0, 1                 0, 1                1, 0
nets touched, off access         2, none looked for   2, 5                2, 1
nets that lost their wires       59,571 (all)         7                   3
markers after each pass          16,713, 2,493,       146, 33, 28, 0      54, 11, 11, 1, 1, 0
                                 1,903, 95, 10, 9,
                                 9, 0
router markers at the end        0                    0                   0
detailed route, elapsed          35.4 min             25.9 min            28.9 min
detailed route, CPU              4 h 14 min           1 h 38 min          1 h 49 min
whole session                    37.3 min             28.1 min            31.0 min
peak memory (router)             24.2 GB              21.3 GB             21.4 GB
setup WNS at SS after            +14.0 ps             +13.9 ps            +14.0 ps
hold WNS at FF after             +3.3 ps              +3.3 ps             +9.1 ps
hold at tap 0's gain RAM         +3.3 ps              +3.3 ps             +12.8 ps
``wen_in`` at FF
===============================  ===================  ==================  ==================

``make eco`` took 62.9 minutes in all, with the two extractions (1.6 and 1.5 minutes) and the extraction of
the routed database, and its largest process peaked at 21,918,824 KB resident (``/usr/bin/time``). The
figures after each pass come from ``extract_route.tcl`` on the pass's database, with both corners loaded.
The new buffer sits at (12.798, 77.760) um, beside the RAM's pin edge. Clock insertion at SS reads 313.5 ps and skew 48.8 ps against
310.9 ps and 47.9 ps after route-17's ECO, which had routed the clock nets again as well. Here they keep
the wires of the routed database.

Eco8-05 ran the hold pass once more on eco8-02's database. It found every hold at or above the margin, wrote
no database and appended ``hold_action none`` to the report in 66 s. ``5_3_eco.odb`` kept its checksum,
and the Makefile's test for a second extraction came out false.

Sign-off
--------

Eco8-04 ran the final stage and the GDS on eco8-02's database (38 s), then ``signoff run signoff/dpd.toml
--only routing,slack,frozen --out build/signoff_eco``, which ended SIGNOFF PARTIAL with 3 checks passed in
439 s:

- slack 36 of 36. Setup +14.0 ps at SS in mode func (``u_train.op_b_real[10]`` to ``u_train.ir_high[15]``),
  hold +9.1 ps at FF in both modes (``u_train.op_b_real[13]`` to ``dac_i[1]_reg/SI``), setup +4,524.7 ps at
  SS in mode shift on ``scan_en``. Sign-off times one corner in a session, and its path list gives
  ``wen_in`` of tap 0's gain RAM +12.8 ps of hold at FF in both modes and +729.5 ps of setup at SS.
- routing 6 of 6, with no violation, open or short, and nothing above M7.
- frozen 6 of 6, with 0 changes to logic, ports, clock tree, pins, pin order and outline. Sign-off counted
  1 cell added, 1 resized and 27 nets rerouted. The passes routed 9 nets again (``net4450`` in both), and the
  router changed the wires of the others while it worked, as in eco-09.

===============================  ===================  ===================
figure (sign-off)                route-17             eco8-04
===============================  ===================  ===================
setup at SS, func                +14.0 ps             +14.0 ps
hold at FF, func and shift       +3.3 ps              +9.1 ps
hold at ``wen_in``, tap 0 RAM    +3.3 ps              +12.8 ps
setup at SS, shift               +4,526.9 ps          +4,524.7 ps
===============================  ===================  ===================

Both release aims hold on this database, setup with +14.0 ps against 10 ps at SS and hold with +9.1 ps
against 5 ps at FF.

Repeatable SDC views (run eco8-03)
----------------------------------

Route-15 and route-17 wrote the SDC views of one commit with two ``set_timing_derate`` lines of
``fakeram_256x64`` in other places (``runs/release_1_3.rst``). ``write_sdc`` writes each macro's derates
once for each corner's copy of its library, and the order of those copies is not fixed. ``views_sdc.tcl``
now sorts those lines where they stand (commit 533e863). Eco8-03 wrote both views from route-17's final
database three times with the old script and three times with the new one:

==========================================  ====================================================
views                                       result
==========================================  ====================================================
old script, three runs                      equal to each other and to route-15's views, not to
                                            route-17's own
new script, three runs                      equal to each other, and the same lines as the old
route-15's and route-17's views, put        both equal to the new script's views, func and shift
through the new script's sorting
==========================================  ====================================================

The old script happened to repeat itself three times here, so these runs do not show its order changing.
Route-17 against route-15 does. The new views cannot depend on that order, since every order of the same
lines sorts to one file.

Eco8-06 built the SDC views twice from eco8-04's final database with the Makefile's targets
(``VIEWS_DIR=build/views_a`` and ``build/views_b``, the SS and FF parasitics of each built afresh). Both
modes' files were equal byte for byte. Against route-17's views they name another reference register for
the port delays (``u_inverse.g_stage[4].u_stage.g_trivial.rotate_real[0]_reg/CLK`` for
``u_inverse.g_stage[1].u_stage.g_exchange.buffer_imag[1][4]_reg/CLK``), since the ECO moved the clock
arrivals by a picosecond or two and the register nearest the mean arrival is another one.

Not checked
-----------

- The stage ran on one database and one change, on 4 threads, not on the Makefile's 8. No ``make signoff``
  was run with it.
- The hold pass has repaired one load. Its other branches (up to three buffers on a net, a buffer taken out
  again for setup, a short output port) did not run on a database. The removal was tried once in a scratch
  session, where ``remove_buffers`` put the net back as it was.
- Sign-off ran only its routing, slack and frozen checks on eco8-04's database. DRC, LVS, antennas, clocks,
  electrical and the other checks did not run on it, and no views were written from it.
- The SDC views were compared as files only, and ``make compare-builds`` was not run on two whole builds
  with the new script.
