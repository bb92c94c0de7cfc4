Scan chains along the clock tree and a scan enable tree (runs scan8-01 to scan8-03)
===================================================================================

Release 1.3 carries 3,533 hold buffers in route-08's breakdown, 2,238 of them on scan shift paths, from a
flop's ``QN`` to the next flop's ``SI``. These runs find why, order the chains along the clock tree once it is
built, and give ``scan_en`` a buffer tree in place of the chain of ``BUFx24`` that repair built for slew.

All three runs used 4 threads and stopped at global route. Scan8-02 started from a copy of scan8-01's build
folder and reran the stages from the new one on, and scan8-03 reran them from the scan stage on, since the
inputs of the earlier stages were unchanged.

==========  =======  ========================================================  ==========================
run         commit   what                                                      result
==========  =======  ========================================================  ==========================
scan8-01    bf982d3  the flow of release 1.3, to global route                  same databases as route-17
scan8-02    6fc4cd9  chains ordered along the clock tree                       210 hold buffers on shift
scan8-03    6939dba  as scan8-02, with the scan enable tree                    216 hold buffers on shift
==========  =======  ========================================================  ==========================

Scan8-01 wrote databases identical to route-17's up to ``5_1_grt.odb`` (``cmp``), so 4 threads and 8 give the
same flow up to there.

Counting
--------

``scripts/scan_hops.tcl`` reads a database with ``constraints/flow.sdc`` and placement parasitics, walks back
from every ``SI`` through buffers and inverters to the flop or port that drives it, and lists each hop with
both flops' clock leaves, the number of clock cells on the capture flop's clock path below the last one that
the launch flop shares (the split depth, 0 for one leaf and 1 for sibling leaves), the hold slack at ``SI``
and the hold buffers on the way. A hold buffer (``holdN``) is on a shift path when it lies on such a walk
that ends at a flop's ``QN``::

  BUILD_DIR=build/analysis THREADS=2 HOPS_ODB=build/dpd/4_2_repaired.odb HOPS_OUT=hops.txt \
    openroad -exit -no_init -threads 2 scripts/scan_hops.tcl

On scan8-01 at global route it counts 3,593 hold buffers and 2,260 on shift paths, against route-08's
3,533 and 2,238 in the breakdown, which sorts them by the endpoints that they reach.

Cause
-----

A hop from ``QN`` to the next ``SI`` is a bare wire. At FF it takes about 30 ps of clock to output, the scan
input needs about 5 ps of hold and the constraints take 8 ps of uncertainty, so two flops on one clock leaf
keep about 20 ps of hold slack. Hold repair after the tree works to a 15 ps margin. When the two flops hang on
different leaves, the part of the tree that their clock paths do not share is timed early at the launch
flop and late at the capture flop (5% derate each way) and is not given back as reconvergence pessimism, and
the leaves' own skew adds to it. Three hops of scan8-01's tree, before hold repair, at FF::

  same leaf (clkbuf_leaf_10)                        coef_write_imag[11] -> coef_write_imag[10]
     170.3  launch clock    193.2  capture clock    -22.7  pessimism removed    slack  19.3 ps
  sibling leaves (clkbuf_leaf_81, clkbuf_leaf_62)   bin_real[1] -> bin_real[11]
     175.3  launch clock    200.3  capture clock    -20.5  pessimism removed    slack  11.2 ps
  parted below clkbuf_0 (leaf_61, leaf_63)          u_timebase.set_history[3] -> bin_imag[0]
     175.9  launch clock    209.5  capture clock    -11.8  pessimism removed    slack  -1.8 ps

The stitching of the scan stage orders each chain by location, down the west half of a strip and back up
the east half. The tree's leaf clusters do not follow those half strips, so 3,570 of the 6,514 hops change
leaf, and 2,074 of the 2,086 hold buffers on shift paths sit on those hops. By split depth, with the hold
slack before repair (``4_1_cts.odb``, or ``4_1_scan.odb`` once ordered) and the buffers after it
(``4_2_repaired.odb``):

===========  =====  ============  ========  =======  =====  ============  ========  =======
split depth  scan8-01                                scan8-03
-----------  --------------------------------------  --------------------------------------
             hops   median slack  under 15  buffers  hops   median slack  under 15  buffers
===========  =====  ============  ========  =======  =====  ============  ========  =======
0            2,944  19.8 ps       6         12       5,955  19.3 ps       12        19
1            2,619  15.3 ps       1,213     1,296    512    17.4 ps       171       185
2            500    13.1 ps       302       312      36     19.0 ps       10        11
3            265    11.6 ps       177       232      9      30.6 ps       1         1
4 or more    186    6.9 ps        155       234      2      20.9 ps       0         0
all          6,514                1,853     2,086    6,514                194       216
===========  =====  ============  ========  =======  =====  ============  ========  =======

In scan8-01, 106 hops cross between the training engine's gated tree and the rest and carry 143 of the
buffers. In scan8-03 one hop does, and carries none.

Chain order
-----------

A new stage, ``flow/scan_order.tcl``, runs between the tree and its repair (``4_1_cts.odb`` to
``4_1_scan.odb``). It changes only ``SI`` connections and the inputs of the ``scan_out`` buffers, on the placed
database, before any hold buffer exists:

- the clock tree is walked from ``core_clk`` down, through the buffers and the engine's clock gate. At each
  clock cell its own flops and its child cells are taken nearest first, a child cell by the centre of the
  flops below it, so that a leaf's flops follow each other and a leaf is followed by its siblings;
- the walk is cut into eight chains of 816 or 815 flops. The chains go to the scan ports west to east by the
  centre of their flops, and each runs from the end nearer its ``scan_in`` pin;
- the scan port buffers of the stitching stay where they are. The stage stops if an ``SI`` is driven by
  anything other than a scan flop or a ``scan_in`` buffer (it did so on a repaired database, where hold
  buffers stand there), and if the walk misses a scan flop.

Chains are now regions of the core rather than strips, so the ``scan_in`` and ``scan_out`` wires grow. On
scan8-03's tree the hops take 11,813 um from flop to flop (13,882 um in scan8-01) and the 16 port wires
1,555 um (192 um), both as Manhattan distances. The tree's repair put four buffers on the branches from the
last flops of chains 3, 4 and 5 to their ``scan_out`` buffers. At global route the worst ``scan_in`` path keeps 240.7 ps of setup and 17.0 ps of hold in the flow's
constraints, and the worst ``scan_out`` path 185.6 ps and 72.3 ps.

Scan enable tree
----------------

Left to repair, ``scan_en`` reaches its 6,522 scan flops and the engine's clock gate through 141 ``BUFx24``
up to 15 deep (scan8-01; route-08 had 143), and hold repair puts three ``BUFx2`` on it, two of them ahead
of the port buffer. The scan stage now builds a tree after stitching (``flow/scan.tcl``, settings in
``flow/settings/scan.tcl``):

- the loads are halved across the longer side of their box until a group has at most 32, and each group
  gets a buffer on the member nearest its centre. Buffers are grouped the same way, eight to a buffer, up to
  one root buffer behind the port buffer;
- each buffer, from the leaves up, and then the port buffer grow to the smallest ``BUFx`` that keeps the
  worst slew at SS on its net within 100 ps on placement parasitics. The sizing is repeated until the whole
  tree meets it, which took two passes.

=====================  =====================================================  ========
level (scan8-03)       buffers                                                area um2
=====================  =====================================================  ========
port buffer            1 ``BUFx4`` (``BUFx8`` in scan8-01)                    0.10
4, the root            1 ``BUFx12f``                                          0.26
3                      2 ``BUFx6f``, 2 ``BUFx4f``                             0.52
2                      16 ``BUFx3``, 14 ``BUFx2``, 2 ``BUFx4``                2.62
1, the leaves          115 ``BUFx6f``, 89 ``BUFx4``, 52 ``BUFx4f``            31.92
all                    293 and the port buffer                                35.43
=====================  =====================================================  ========

The 141 ``BUFx24`` take 61.67 um2. Repair leaves the tree alone: detailed placement's ``repair_design``
finds no violation on it, and the same 293 buffers, sizes and depth are there after the tree's repair and
after global route, with no hold buffer on the net. With global-route parasitics its worst slew is 117.6 ps
at SS, against Liberty's 320 ps, and no pin of the design breaks a slew or capacitance limit. Neither
Liberty nor the SDC sets a fanout limit.

Results
-------

Figures at global route are from the flow's own reports (``5_1_grt_summary.txt``) and, for the modes, from
``constraints/func.sdc`` and ``constraints/shift.sdc`` read on each ``5_1_grt.odb`` with global-route
parasitics and both corners (a script of the session, not committed). They are the flow's estimates, not
sign-off's, and none of these runs was routed.

=============================================  ================  ================  ================
figure                                         scan8-01          scan8-02          scan8-03
=============================================  ================  ================  ================
hops on one clock leaf                         2,944 of 6,514    5,955             5,955
hold buffers after the tree's repair           3,349             1,602             1,689
on shift paths                                 2,086             210               216
behind ``scan_in``                             35                10                18
hold buffers at global route                   3,593             1,703             1,758
on shift paths                                 2,260             241               236
``scan_en`` buffers                            141 ``BUFx24``,   141 ``BUFx24``,   293 in four
                                               3 hold ``BUFx2``  3 hold ``BUFx2``  levels, no hold
cells at global route                          59,618            57,733            57,939
cell area at global route                      8,242.8 um2       8,106.2 um2       8,081.9 um2
func, setup at SS / hold at FF                 +0.6 / +15.0 ps   0.0 / +15.0 ps    0.0 / +15.0 ps
shift, setup at SS / hold at FF                +4,435.5 /        +4,464.2 /        +5,381.7 /
                                               +15.0 ps          +15.0 ps          +15.0 ps
``scan_en`` to a scan flop, setup at SS        +4,435.5 ps       +4,464.2 ps       +5,485.1 ps
``scan_en``, hold at FF                        +23.0 ps          +23.3 ps          +98.0 ps
latest ``scan_en`` at a scan flop, SS          1,426 ps          1,399 ps          407 ps
insertion delay and skew at SS                 344.8, 56.1 ps    345.3, 56.4 ps    342.9, 53.6 ps
port registers, worst from the mean at SS      +17.2 ps          -14.9 ps          -16.8 ps
=============================================  ================  ================  ================

The latest ``scan_en`` arrival counts from the input delay at the pin. In scan8-03 the worst setup of mode
shift is the engine's clock gate, +5,381.7 ps. The worst hold in both modes, +15.0 ps, is the repair margin
on a shift hop within one leaf, which mode func times too, since its case analysis on ``scan_en`` leaves the
scan inputs' hold checks in place. The setup of mode func at global route is repaired to zero in every
run. The total of hold buffers falls by half, and those on shift paths to a tenth, well under the release's
aim of half of route-08's 2,238.

Checks
------

On scan8-03, ``make check-scan test-scan`` with ``SCAN_NETLIST`` set to the netlist written from
``5_1_grt.odb`` passed (SCAN PASS, eight chains of 816 and 815 flops, 6,522 of 6,522 flops), and each of the
three bad edits failed as expected. ``make check-scan`` on the placed netlist passed too. The layout check's
chain items (``scripts/check_layout.py``) pass on ``5_1_grt.odb``.

Open
----

- none of these runs was routed or signed off, so the slack, slew and hold figures are the flow's at global
  route. The ECO's effect on the tree and the port wires was not seen.
- 185 hold buffers remain on 512 hops between sibling leaves. The walk does not look at which leaf of a pair
  is clocked later; ordering each crossing from the later leaf to the earlier one was not tried.
- the chains of the southern half reach their ports through wires of up to 184 um.
- the scan enable tree's 100 ps target is on placement parasitics, and the sizing looks at slew only.
