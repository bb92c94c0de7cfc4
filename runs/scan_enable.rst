Scan enable timed (runs route-05 and route-07)
==============================================

Until release 1.0 ``scan_en`` was timed nowhere. Both sign-off modes fixed it by case analysis (0 in func,
1 in shift), and the flow's constraints false-pathed it, so the net to the 6,522 scan flops and the
training engine's clock gate got slew and capacitance repair only. From commit dcfb493 mode shift times it
like any other input (4 ns outside, 0 ps minimum, 100 MHz), and the flow times it too, with func's north
budget and six cycles for setup (the proof is in the plan, Timing closure).

Timed in mode shift, the routed database of release 1.0 misses hold at FF: the input buffer alone feeds a
scan flop whose clock arrives late in the tree::

     1    5.0   16.0    6.9  164.8 v scan_en (in)
    10   14.4   16.1   18.9  183.7 v input48/Y (BUFx8_ASAP7_75t_L)
                19.4    3.5  187.3 v u_inverse.g_stage[2].u_stage.g_rotator.partial_sum[23]_reg/SE
    ...
                              -7.3   slack (VIOLATED)

The first try timed ``scan_en`` at 1 GHz in the flow without an exception. After the tree it missed setup by
205 ps on 85 endpoints (TNS -542 ns), through up to 20 ``BUFx24`` that repair_design had strung along the
net for slew. That run was stopped at global route. With six cycles for setup, run ``route-07`` met both
checks, and hold repair put three ``BUFx2`` at the input.

Figures are from ``report_checks -from scan_en`` with constraints/shift.sdc on each final database and its
extracted parasitics (a script of the session, not committed):

========================================  ======================  ======================
figure (mode shift)                       route-05 (release 1.0)  route-07
========================================  ======================  ======================
worst setup at SS                         +4,485.5 ps             +4,428.8 ps
worst hold at FF                          -7.3 ps                 +27.3 ps
hold buffers on the scan-enable net       0                       3 (``BUFx2``)
buffers for slew (``BUFx24``)             143                     143
latest arrival at a scan flop, SS         1,367 ps after the pin  1,428 ps after the pin
========================================  ======================  ======================

The setup path of route-07 runs through 17 of the ``BUFx24`` in a chain. At 100 MHz that is no concern, but
it is not a balanced tree, and its latest flop sees ``scan_en`` 1.4 ns after the pin at SS. A tree built for
delay would cut the models' setup arc (1,071 ps at SS) by most of that. It was not tried.

Buffer tree (runs scan8-01 and scan8-03)
----------------------------------------

From commit 6939dba the scan stage gives ``scan_en`` a tree of its own before repair sees the net. The loads
are grouped by location, 32 on a leaf buffer and eight buffers on each buffer above, and every buffer takes
the smallest size that keeps the slew at SS within 100 ps on placement parasitics. Repair finds nothing to
do on it, and the tree is the same after the tree's repair and after global route. The figures below are
at global route, with global-route parasitics in mode shift, and not on a routed database like those
above (``runs/scan_order.rst`` has the rest):

========================================  =====================================  =====================
figure (mode shift, global route)         scan8-01 (release 1.3's flow)          scan8-03
========================================  =====================================  =====================
buffers on the net                        141 ``BUFx24``, up to 15 deep          293 in four levels
hold buffers on the net                   3 ``BUFx2``                            0
area of those buffers                     61.7 um2, and 0.2 um2 of hold buffers  35.3 um2
worst setup to a scan flop at SS          +4,435.5 ps                            +5,485.1 ps
worst hold at FF                          +23.0 ps                               +98.0 ps
latest arrival at a scan flop, SS         1,426 ps after the pin                 407 ps after the pin
worst slew on the net at SS               178.3 ps                               117.6 ps
========================================  =====================================  =====================

In scan8-03 the worst setup from ``scan_en`` is the training engine's clock gate, +5,381.7 ps.
