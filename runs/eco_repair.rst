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

Changes to the stage
--------------------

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
