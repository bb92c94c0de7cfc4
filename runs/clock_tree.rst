Clock tree
==========

The tree is built by ``flow/cts.tcl`` on the placed database and judged by ``report_clock_figures``
(``flow/common.tcl``), which takes the clock arrival at every register and macro clock pin at each corner,
midway between early and late, as sign-off does. The targets are an insertion delay of at most 350 ps at
the slow corner, at most 80 ps of skew over all registers and macro clock pins, registers on port paths
within 30 ps of the registers' mean, and at most 60 ps of slew at the clock pins at the typical corner
(the flow loads the slow and fast corners only, so it reports the slow slew, which is the larger).

The tree builder starts from ``core_clk`` at the north centre (x = 63.5 um). Two trunk buffers stand on the
centre line, at y = 175.5 and 103.1 um, and feed the root of the register H-tree at (58.6, 93.7) um, in the
middle of the core between the macro columns. The training engine's clock gate, low in the core at (69.5,
35.4) um, hangs on the same trunk through one buffer, and the engine's registers have their own tree below
it.

Three versions of the tree were tried on the placed two-tap database of run ``place-05`` (65,947 cells), with
placement parasitics and the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``):

=========================================  ==============  ==============  ==============
figure at the slow corner                  LVT, macros on  LVT, macro      SLVT, macro
                                           a leaf          leaf buffers    leaf buffers
=========================================  ==============  ==============  ==============
insertion delay                            389.3 ps        384.4 ps        340.6 ps
skew, registers and macros                 74.8 ps         69.9 ps         53.7 ps
registers' mean arrival                    336.3 ps        336.2 ps        302.1 ps
macros' mean arrival                       372.8 ps        369.4 ps        327.9 ps
port registers, worst from the mean        46.5 ps         21.3 ps         17.1 ps
worst clock-pin slew                       87.4 ps         77.1 ps         52.0 ps
=========================================  ==============  ==============  ==============

The SRAMs' clock pins are taken off the net before the tree is built, so that the builder gives them no
macro tree of their own. Hung straight on the nearest leaf net afterwards, the two 25 fF pins of a register
file and up to 34 um of wire made that leaf the slowest of the tree, and its registers with it. Each macro
now gets its own leaf buffer instead, on the parent net of the leaf buffer nearest its clock pins and
halfway to them. With LVT buffers the registers' mean arrival alone was 336 ps, so the tree could not stay
under 350 ps with any skew. SLVT clock buffers (``BUFx12_ASAP7_75t_SL``, as the closing notes on ASAP7
suggest) took 34 ps off the mean and sharpened the slews.

On the three-tap area-flow placement (run ``route-01``, 54,480 placed cells) the same tree gave, after
timing repair:

=========================================  ==============  ==============
figure                                     slow            fast
=========================================  ==============  ==============
insertion delay                            327.7 ps        205.4 ps
skew, registers and macros                 49.6 ps         31.8 ps
registers (min, mean, max)                 278.1, 294.6,   173.6, 184.4,
                                           327.7 ps        205.4 ps
macros (min, mean, max)                    290.4, 315.5,   181.1, 197.1,
                                           327.7 ps        205.4 ps
port registers, worst from the mean        11.7 ps         8.1 ps
worst clock-pin slew                       48.9 ps
=========================================  ==============  ==============

After detailed routing and extraction with the platform's rules, the same tree read 301.3 ps of insertion
delay and 43.4 ps of skew at the slow corner, 8.4 ps from the mean at the port registers, and 49.8 ps of
slew at the worst clock pin. Sign-off's clocks check passed on that database, with a mean arrival of
271 ps at SS, 207 ps at TT and 171 ps at FF, 23 ps of clock skew, 8.4 ps of port skew and 18.3 ps of
clock slew at TT.

The macros are still clocked about 20 ps after the registers' mean, since their buffers drive longer wires
than a register leaf. That helps the setup of writes into the SRAMs and costs hold there, which the repair
after the tree covers.

The tree has 691 SLVT buffers, three quarters of the design's 907 SLVT cells (1.6% of all cells).

Release 1.4 builds the tree without dummy loads, sizes its register leaves, times the trunk's delay buffers
again, and puts each register file's clock gates where the macro leaf buffers stood. Its figures before and
after, from base-17 and route-18, are in ``runs/release_1_4.rst`` (Timing and clock).
