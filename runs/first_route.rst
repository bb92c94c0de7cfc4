First route
===========

Run ``route-01`` took the three-tap area-flow netlist (run ``place-06``, the RTL of the area-flow commit)
from placement to GDS. Each stage has its own script and checkpoint in ``build/dpd``:

==================  ==========================  =================================================
stage               checkpoint                  script
==================  ==========================  =================================================
clock tree          ``4_1_cts.odb``             ``flow/cts.tcl`` (see ``clock_tree.rst``)
repair after tree   ``4_2_repaired.odb``        ``flow/cts_repair.tcl``
global route        ``5_1_grt.odb``             ``flow/grt.tcl``
detailed route      ``5_2_route.odb``           ``flow/route.tcl``
finishing           ``6_final.odb``, ``.def``,  ``flow/finish.tcl``
                    ``.v``
GDS                 ``6_final.gds``             ``flow/gds.sh``
final report        ``reports/6_final_*``       ``flow/report_final.tcl``
==================  ==========================  =================================================

After the tree, the constraints are read again with ``::clock_tree_built`` set, so that the port budgets
count from the registers' mean clock arrival, and timing is repaired with both corners loaded: LVT first,
SLVT where LVT falls short, then hold with a 10 ps margin in LVT. Global routing uses M2 to M7 with the
platform's adjustment of 0.25, repairs again on its parasitics, and writes the overflow that detailed
routing checks before it starts. Finishing adds plain filler cells of both flavours, and the final report
extracts with the platform's rules and reads the parasitics for each corner. The GDS is streamed by KLayout
with the platform's layer map and cell GDS, the technology file's LEF paths counted from the DEF's folder,
and the SRAMs left as empty cells.

Figures
-------

Setup is at the slow corner and hold at the fast one, both from the flow's constraints (the functional mode
with the scan enable free):

==========================  ===========  ===========  ===========  ===========  ===========
figure                      placed       tree,        global       global       routed,
                            (ideal)      repaired     route        route,       extracted
                                                                   repaired
==========================  ===========  ===========  ===========  ===========  ===========
setup WNS                   -43.6 ps     0.0 ps       -30.4 ps     -4.8 ps      +6.9 ps
setup TNS                   -1,952 ps    0            -3,455 ps    -30.0 ps     0
hold WNS                    -14.3 ps     +8.8 ps      +4.8 ps      +8.5 ps      +3.0 ps
cells                       54,480       57,106       57,106       57,156       57,156
cell area                   7,736.5 um2  8,055.7 um2  8,055.7 um2  8,059.8 um2  8,059.8 um2
utilization                 45.9%        47.3%        47.3%        47.4%        47.4%
SLVT share of cells         0%           1.2%         1.2%         1.6%         1.6%
insertion delay at SS                    327.7 ps                  337.8 ps     301.3 ps
skew at SS                               49.6 ps                   51.0 ps      43.4 ps
==========================  ===========  ===========  ===========  ===========  ===========

The repair after the tree started from -61.1 ps (187 endpoints, the equalizer's product register first).
In LVT it upsized 153 cells, added 28 buffers and cloned 3 gates, which left -3.0 ps on 7 endpoints, and
the SLVT pass closed those. Hold started at -28.5 ps on the output RAM's write address and took 1,385 hold
buffers. At global route, repair swapped 207 cells to SLVT, upsized 17 and added 2 buffers and 48 hold
buffers. Global routing left no overflow, with 13.8% of all routing resources used. Detailed routing took
47 minutes on 8 threads (16,820 violations after the first pass, 2,481 after the second, none at the end)
and peaked at 21 GB.

The worst setup paths after extraction are the predistorter's gain multiplies::

    u_predistorter.g_tap[0].u_tap.sample_i_6[4]_reg -> u_predistorter.g_tap[0].u_tap.i_imag_upper[18]_reg   +6.9 ps
    u_predistorter.g_tap[0].u_tap.sample_q_6[2]_reg -> u_predistorter.g_tap[0].u_tap.q_imag_upper[18]_reg   +8.5 ps
    u_predistorter.g_tap[2].u_tap.q_imag_upper[2]_reg -> u_predistorter.g_tap[2].u_tap.product_i[26]_reg    +14.6 ps

and the worst hold paths are an input port and the framer's writes into its RAM::

    inst_id[1] (input port) -> register                                  +3.0 ps
    u_framer.sample_word[15]_reg -> u_framer.u_ram.u_macro (write data)  +3.3 ps

Sign-off
--------

``signoff run signoff/dpd.toml`` on this database passed every check of timing, layout and the decks:
setup +6.9 ps at SS and hold +3.1 ps at FF in both modes, no router or DRC marker (70,036 markers of rules
that stock blocks break too are not judged), LVS traced clean with the SRAMs as black boxes, and a static
drop of 0.40% with each rail fed over its M7 pins. Its slack agreed with the flow's final report within
0.2 ps. It failed two checks. ``rtl`` compared the routed netlist with RTL that was not the one it was
built from (the equalizer and training multiplier had been restructured after synthesis), and ``record``
found no row for the design in ``runs/signoff.csv``. Once the RTL was back at the version that this
netlist came from, ``signoff run --only rtl,equiv`` passed both (389 of 20,892 compare points of ``rtl``
rest on 20,000 random cycles rather than a proof).

Next run
--------

Three changes went into the flow for the next run, each tried on the same RTL (run ``route-02``) and on
the restructured RTL (run ``route-03``), both so far to global route:

- Cells grew by 12% from synthesis to global route, not the 30% that the floorplan assumed, so the core
  came out at 47.4% utilization against 53% planned. ``routed_growth`` is now 1.12, which gives a core of
  115.8 x 172.8 um (116.2 x 175.0 with the restructured RTL).
- Setup fell by 30 ps from placement to global-route parasitics, and repair there took most of the
  stage's 11 minutes. The repair after the tree now aims 20 ps above zero.
- Legalising the repair's buffers and rerouting their nets lost up to 22 ps on the nets they touched (a
  48-load net driven from ``sample_i_6[5]`` in ``route-02``), so the global-route repair runs twice.

==========================  ===========  ===========  ===========
figure at global route      route-01     route-02     route-03
==========================  ===========  ===========  ===========
core                        122.7 x      115.8 x      116.2 x
                            183.6 um     172.8 um     175.0 um
setup WNS before repair     -30.4 ps     -28.2 ps     -7.1 ps
setup TNS before repair     -3,455 ps    -816 ps      -75.8 ps
setup WNS, first round      -4.8 ps      -21.9 ps     -4.7 ps
setup WNS, second round                  -2.1 ps      0.0 ps
hold WNS                    +8.5 ps      +10.0 ps     +10.0 ps
overflow                    0            0            0
M2 and M3 usage                          28%, 35%     27%, 34%
utilization                 47.4%        53.4%        52.6%
cells                       57,156       57,431       57,425
SLVT share                  1.6%         1.2%         1.1%
insertion delay at SS       337.8 ps     325.2 ps     328.2 ps
skew at SS                  51.0 ps      53.1 ps      55.1 ps
==========================  ===========  ===========  ===========
