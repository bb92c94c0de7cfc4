Synthesis mapping
=================

The closing notes on ASAP7 at 20,000 cells and more report that the stock adder map (FAx1, HAxp5) and an
early ABC pass left multipliers short of their clock, and that synthesis without them, with ABC's
delay-oriented ``map`` script, closed a faster clock for more area. Our synthesis follows that: ``synth
-noabc -booth`` with Kogge-Stone carry trees, no full-adder cells, LVT only, and one ABC pass
(``flow/abc.script``: ``strash; dch; map -B 0.9`` with sizing and buffering against the 1,000 ps target).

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

We keep the delay script. It is 59 ps faster at placement for 17% more cell area and 30% more cells, and
placement is where the margin for the clock tree and routing has to come from. The cell count (the plan's
52,000 placed cells) depends as much on this choice as on ``MEM_TAPS``: three taps with the ``&nf`` script came
within 5% of it, and two taps with the delay script are expected near 61,000.

Both runs used ideal clocks. The delay script's advantage after the tree and routing is not measured yet.
