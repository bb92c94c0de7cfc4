Synthesis mapping
=================

The closing notes on ASAP7 at 20,000 cells and more report that the stock adder map (FAx1, HAxp5) and an
early ABC pass left multipliers short of their clock, and that synthesis without them, with ABC's
delay-oriented ``map`` script, closed a faster clock for more area. Our synthesis first followed that:
``synth -noabc -booth`` with Kogge-Stone carry trees, no full-adder cells, LVT only, and one ABC pass
(``strash; dch; map -B 0.9`` with sizing and buffering against the 1,000 ps target).

To see what the delay script costs here, we synthesized one snapshot of the full RTL (``MEM_TAPS`` = 3) a
second time with an ``&nf`` area-flow script in its place, and took both through placement with the same
floorplan rules, scan insertion and repair.

==========================  ===============  ===============
figure                      ``map`` (delay)  ``&nf`` (area)
==========================  ===============  ===============
synthesized cells           71,378           55,894
synthesized area            8,510.8 um2      7,215.2 um2
placed cells                70,375           54,237
placed cell area            9,060.0 um2      7,722.2 um2
core                        131.3 x 196.6    122.7 x 183.6
setup WNS at SS             +35.9 ps         -23.0 ps
setup TNS at SS             0                -188.6 ps
==========================  ===============  ===============

The worst path of the ``&nf`` netlist ends in the equalizer's product register::

    Startpoint: u_equalizer.product_real[2]_reg ...      -23.0   slack (VIOLATED)

With the delay script the worst path is the gain multiply in tap 0, at +35.9 ps::

    Startpoint: u_predistorter.g_tap[0].u_tap.gain_real[8]_reg
    Endpoint: u_predistorter.g_tap[0].u_tap.i_real_upper[14]_reg

The delay script is 59 ps faster at placement, for 17% more cell area and 30% more cells. The placed cell
count is a requirement of the specification (52,000 placed cells). With three taps only the ``&nf`` script
comes near it, within 5%, while the delay script is 35% over, and even two taps with it placed at 64,584
(run ``place-04``). We therefore map by area flow, with ``MEM_TAPS`` = 3. ``flow/abc.script`` is now the
``&nf`` script above (``&dch``, three rounds of ``&nf`` with ``&syn2``, ``&if -g -K 6`` and ``&synch2``
between them, then buffering and sizing against the 1,000 ps target).

The price is the setup margin at placement. The worst paths of ``place-02`` were the equalizer's product
register to its equalized register and the training multiplier (``ii_middle`` to ``ii_product``). A
restructured RTL shortens both without a change of latency or function (run ``route-03`` in
``first_route.rst``). The rest is left to the SLVT repair after the tree.

The first run of the flow with this script (``place-06``, the RTL of the area-flow commit, without the
restructuring) synthesized 55,876 cells and 7,209.9 um2, and placed 54,480 cells and 7,736.5 um2 in a core of
122.7 x 183.6 um (45.9% utilization). With ideal clocks its slack at the slow corner was -43.6 ps (TNS
-1,952 ps), on more paths than in ``place-02``::

    u_equalizer.product_real[2]_reg -> equalized_real[2]_reg                            -43.6 ps
    u_inverse.g_stage[2].u_stage.g_rotator.partial_carry[2]_reg -> ...pe_real[4]_reg     -41.2 ps
    u_predistorter.g_tap[1].u_tap.product_q[0]_reg -> u_predistorter.sum_q[28]_reg       -35.3 ps
    u_forward.g_stage[2].u_stage.g_rotator.partial_sum[3]_reg -> ...pe_imag[10]_reg      -28.3 ps

Both runs in the table used ideal clocks. After the tree, repair and routing, ``place-06`` met setup by
6.9 ps at the slow corner with 1.6% of its cells in SLVT (run ``route-01``). With the restructured RTL, the
placed slack in the smaller core of ``route-03`` was +23.1 ps (54,545 placed cells). The equalizer left the
20 worst paths, and the training multiplier's worst is now its first stage (``op_b_real`` to ``rr_high``,
+24.3 ps).
