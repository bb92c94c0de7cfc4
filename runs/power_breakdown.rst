Power and area by unit, release 1.1 (run route-08)
==================================================

Sign-off gives release 1.1 (commit 5d3aad2, run ``route-08``) 70.3 mW at TT on the workload run. That is one
figure for the whole macro, so we split it, with the cell count and area, by RTL unit and by cell class on the
same final database and the same activity. ``make power-breakdown`` does this with
``scripts/power_breakdown.py`` and ``scripts/power_breakdown.tcl``. It fails when an input is missing, when a
line of the activity file cannot be parsed, and when the split, the design total and sign-off's figure do not
agree.

Inputs
------

The database is route-08's ``build/dpd/6_final.odb`` in the release clone. Its final DEF is route-08's:

- the clone's ``make signoff`` log ends with exit status 0 after 118 minutes, as the release record states, and
  the clone stands at commit 85eac79, where that record says the sign-off step ran;
- the layout that sign-off copied in that run (its ``layout/final.def`` and ``final.odb``) is byte-identical
  to ``build/dpd/6_final.def`` and ``6_final.odb``;
- the DEF is byte-identical to route-07's final DEF, as the release record says (SHA-256
  ``41cae6474986d857c7cf3661f1f30d5ed60a93038d2ba0b606d84ff6f137b0f6`` for both).

Everything else comes from the output folder of sign-off's power check in that run, so that the TT figure can
be compared with sign-off's:

=====================  ============================================================================
input                  source
=====================  ============================================================================
activity               ``activity/activity.tcl``, the run ``test=workload`` (3,434 cycles at 1 ns)
                       on the final netlist, without cell delays
parasitics             ``parasitics/SS.spef`` and ``TT.spef``, byte-identical, because the kit has
                       one set of extraction rules
cell Liberty           the kit's SS and TT Liberty, RVT, LVT and SLVT
macro Liberty          ``power/macro0.lib`` to ``macro3.lib``, the typical-only models as sign-off
                       reads them (the ``rdata_out`` arc is combinational there), at both corners
port loads, drivers    ``power/ports.sdc``
sign-off's figure      ``report.json`` of the same run, ``power_mw``
=====================  ============================================================================

A sign-off run of the power check alone (``--only power,ir``) extracts once and writes only ``TT.spef``.
``make power-breakdown`` then reads that file for SS too, for the same reason.

The activity file is read line by line. Each line must set one pin or port, and the file must end with the
loop that applies them, word for word. Every activity must name a pin or port of the database, and every
signal pin of a cell with a Liberty model must get one (205,984 pins did). The command was::

    make power-breakdown FINAL_ODB=/var/cache/gopak-dpd/rel11/build/dpd/6_final.odb \
      POWER_INPUTS=/var/cache/gopak-dpd/rel11/build/signoff/dpd

It ran in 130 s on 4 threads with a peak of 2.5 GB, on a shared machine. The tables below are copied from
the report that it wrote (``build/power_breakdown/report.rst``).

How cells are split
-------------------

A class is recognised from the database itself, from the names that the flow gives and from the netlist:

- clock tree: every buffer and inverter reached from the ``core_clk`` port through buffers, inverters and
  clock gates, every ICG's output included. That is ``clkbuf_entry``, the two ``delaybuf_*_core_clk``, the
  ``clkbuf_*`` and ``clkbuf_macro_*`` buffers, and the 529 ``clkload*`` cells that the tree builder adds
  as dummy loads, whose outputs are left open;
- clock gate: every ICG cell whose ``CLK`` hangs on the tree. Route-08 has one, the engine's
  ``u_train.u_clock_gate.u_icg`` (``ICGx1_ASAP7_75t_L``). The register-file gates of release 1.4
  (``ICGx5p33DC_ASAP7_75t_L``, ``u_read_gate`` and ``u_write_gate`` in each two-port wrapper) and any gate
  on a register group fall in the same class;
- registers: the flops. Every one of the 6,522 is an SDFH scan flop;
- hold buffers: ``holdN``, added by hold repair;
- port buffers: ``inputN`` and ``outputN`` from ``buffer_ports``, and ``scan_in_K_buffer`` and
  ``scan_out_K_buffer`` from the scan stitching. Each lies between its port and the port's first other
  cell, at most behind hold or repair buffers;
- scan_en buffers: the buffers behind the ``scan_en`` port buffer (the 143 ``BUFx24`` from slew repair, named
  ``load_slewN`` and ``wireN``). The three hold buffers on that net stay hold buffers;
- repair buffers: ``placeN``, ``load_slewN``, ``wireN``, ``rebufferN`` and ``cloneN`` from repair, away from
  ``scan_en`` (1,522 buffers and one cloned ``NOR2``);
- tie cells: ``TIEHI`` and ``TIELO``;
- combinational logic: the cells that synthesis left, named ``_NNNNNN_`` because the netlist is flattened;
- other: whatever matches none of these. Nothing did.

Tap, end-cap and filler cells have no power and are not counted as cells. The 2,401 tap cells take 70.0 um2.

Every register clock pin, every ICG's ``CLK`` and every macro clock pin (``rclk``, ``wclk``, ``clk``) must
be reached from ``core_clk`` this way, or the breakdown fails, because a clock pin off the tree would leave
its buffers in the wrong class.

A register, a clock gate or a macro belongs to the unit that its instance name starts with. The flow keeps
the RTL names of registers (``u_predistorter.g_tap[k].u_tap`` is tap k). Every other cell is given the units
of the register, clock-gate and macro pins that it reaches forward through combinational cells, with an
output port counting as the top level. A cell that reaches one unit belongs to it, and a cell that reaches
more is counted under "serves more than one unit". The flow's hold, port, scan_en and repair buffers are
split the same way, so they appear both under their unit and as their own class. The clock tree is kept at
the top level.

Logic power and area by unit
----------------------------

Dynamic power is internal plus switching power. The macros are shown in a separate table.

===================================  =====  ========  =============  =============  =============  =============  ===========  ========
unit                                 cells  area um2  SS dynamic mW  SS leakage mW  TT dynamic mW  TT leakage mW  TT total mW  TT share
===================================  =====  ========  =============  =============  =============  =============  ===========  ========
timebase (u_timebase)                452    78.9      0.232          0.006          0.284          0.001          0.285        1.1%
framer (u_framer)                    386    42.1      0.150          0.004          0.184          0.000          0.184        0.7%
forward transform (u_forward)        10088  1471.1    4.197          0.112          5.152          0.012          5.164        20.8%
equalizer (u_equalizer)              3343   466.1     0.853          0.041          1.051          0.004          1.055        4.2%
inverse transform (u_inverse)        10271  1496.5    4.220          0.115          5.182          0.012          5.194        20.9%
output buffer (u_outbuf)             512    60.6      0.162          0.005          0.198          0.001          0.199        0.8%
predistorter outside the taps        2306   352.4     0.774          0.027          0.949          0.003          0.952        3.8%
predistorter tap 0 (g_tap[0].u_tap)  4846   625.6     1.001          0.050          1.230          0.005          1.235        5.0%
predistorter tap 1 (g_tap[1].u_tap)  4782   618.4     0.788          0.056          0.968          0.006          0.974        3.9%
predistorter tap 2 (g_tap[2].u_tap)  4835   620.1     0.744          0.055          0.914          0.006          0.920        3.7%
training engine (u_train)            12189  1577.4    0.045          0.177          0.055          0.018          0.073        0.3%
configuration (u_config)             471    73.3      0.125          0.006          0.152          0.001          0.153        0.6%
top level, dpd's own logic           2001   285.1     0.681          0.025          0.834          0.003          0.837        3.4%
top level, clock tree                1155   191.5     6.204          0.176          7.263          0.027          7.290        29.3%
serves more than one unit            1162   134.4     0.258          0.029          0.322          0.003          0.325        1.3%
total                                58799  8093.5    20.434         0.883          24.740         0.100          24.840       100.0%
===================================  =====  ========  =============  =============  =============  =============  ===========  ========

Logic power and area by class
-----------------------------

===================  =====  ========  =============  =============  =============  =============  ===========  ========
class                cells  area um2  SS dynamic mW  SS leakage mW  TT dynamic mW  TT leakage mW  TT total mW  TT share
===================  =====  ========  =============  =============  =============  =============  ===========  ========
clock tree           1155   191.5     6.204          0.176          7.263          0.027          7.290        29.3%
clock gate           1      0.3       0.000          0.000          0.000          0.000          0.000        0.0%
registers            6522   2382.8    7.129          0.154          8.758          0.018          8.775        35.3%
combinational logic  45598  5050.8    5.612          0.479          6.823          0.048          6.871        27.7%
hold buffers         3533   257.6     0.394          0.031          0.486          0.003          0.489        2.0%
scan_en buffers      143    62.5      0.000          0.023          0.000          0.002          0.002        0.0%
port buffers         130    9.6       0.032          0.001          0.040          0.000          0.040        0.2%
repair buffers       1523   129.9     1.062          0.020          1.369          0.002          1.371        5.5%
tie cells            194    8.5       0.000          0.000          0.000          0.000          0.000        0.0%
other                0      0.0       0.000          0.000          0.000          0.000          0.000        0.0%
total                58799  8093.5    20.434         0.883          24.740         0.100          24.840       100.0%
===================  =====  ========  =============  =============  =============  =============  ===========  ========

The clock gate draws 0.5 uW. The class "other" is empty. The flow's buffers by the unit they serve:

===================================  ====  ====  =======  ======  =====
unit                                 hold  port  scan_en  repair  TT mW
===================================  ====  ====  =======  ======  =====
timebase (u_timebase)                81    0     0        0       0.013
framer (u_framer)                    152   1     0        31      0.079
forward transform (u_forward)        705   1     2        151     0.463
equalizer (u_equalizer)              60    0     1        113     0.123
inverse transform (u_inverse)        729   1     9        168     0.482
output buffer (u_outbuf)             210   2     0        12      0.058
predistorter outside the taps        121   0     0        43      0.057
predistorter tap 0 (g_tap[0].u_tap)  68    0     0        165     0.130
predistorter tap 1 (g_tap[1].u_tap)  62    0     0        172     0.094
predistorter tap 2 (g_tap[2].u_tap)  84    0     2        185     0.098
training engine (u_train)            542   0     5        321     0.012
configuration (u_config)             25    0     0        2       0.003
top level, dpd's own logic           436   107   0        32      0.105
serves more than one unit            258   18    124      128     0.184
total                                3533  130   143      1523    1.903
===================================  ====  ====  =======  ======  =====

SRAM macros
-----------

Each macro's power is what its typical Liberty gives on the workload, and the same model serves SS. Sign-off
adds ``power.macro_mw`` (1.5 mW) to each macro on top of that.

================================================  ==================  ==============  ===============  =============  ===========  =================
instance                                          macro               TT internal mW  TT switching mW  TT leakage mW  TT total mW  sign-off adder mW
================================================  ==================  ==============  ===============  =============  ===========  =================
u_equalizer.u_ram.u_macro                         fakeregfile_64x64   5.380           0.010            0.129          5.519        1.500
u_framer.u_ram.u_macro                            fakeregfile_64x64   5.383           0.004            0.129          5.516        1.500
u_outbuf.u_ram.u_macro                            fakeregfile_64x64   5.389           0.002            0.129          5.520        1.500
u_predistorter.g_tap[0].u_tap.u_gain_ram.u_macro  fakeregfile_128x64  5.384           0.000            0.129          5.513        1.500
u_predistorter.g_tap[1].u_tap.u_gain_ram.u_macro  fakeregfile_128x64  5.384           0.000            0.129          5.513        1.500
u_predistorter.g_tap[2].u_tap.u_gain_ram.u_macro  fakeregfile_128x64  5.384           0.000            0.129          5.513        1.500
u_train.u_capture_ram.u_macro                     fakeram_256x64      0.056           0.000            0.129          0.185        1.500
u_train.u_result_ram.u_macro                      fakeram7_128x64     0.056           0.000            0.129          0.185        1.500
total                                                                 32.415          0.017            1.031          33.463       12.000
================================================  ==================  ==============  ===============  =============  ===========  =================

A register file's Liberty charges 1.345 pJ for every edge at ``rclk`` and at ``wclk``. Both pins are on
``core_clk``, so each register file draws 5.4 mW whatever it reads or writes. The two training RAMs are
clocked behind the engine's clock gate and draw 0.19 mW each, mostly leakage. Every macro figure is an
estimate, because the models are typical only.

Totals and reconciliation
-------------------------

======  ========  =========  ===========  ============  ==========  ===============  ========
corner  logic mW  macros mW  internal mW  switching mW  leakage mW  macro adders mW  total mW
======  ========  =========  ===========  ============  ==========  ===============  ========
SS      21.317    33.463     46.758       6.107         1.915       12.000           66.780
TT      24.840    33.463     49.235       7.937         1.132       12.000           70.303
======  ========  =========  ===========  ============  ==========  ===============  ========

The units, the classes and the design give the same count, area and power to the last digit, at both
corners. The TT total is 24.840 mW of logic, 33.463 mW of macros and 12.000 mW of sign-off's macro adders,
70.3033 mW in all. Sign-off's figure in that run (``report.json``, and ``runs/signoff.csv``) is 70.3033 mW,
so there is no difference to explain. Internal, switching and leakage power are sign-off's own figures (49.235, 7.937 and 1.132 mW), and
its clock group (7.291 mW), sequential group (8.775 mW) and combinational group (8.774 mW) are our clock
tree with the clock gate, our registers, and the rest of the logic.

The cell area, 8,093.5 um2, is sign-off's ``cell_area_um2``. The run table gives 8,163.5 um2 for route-08,
because it counts the 2,401 tap cells as well.

Hold buffers
------------

Route-08 has 3,533 hold buffers, all ``BUFx2_ASAP7_75t_L``. Repair after the tree added 3,374 of them and
global routing added 106 and 53 (``cts_repair.log``, ``grt.log``). The 3,308 quoted in the closure record
were route-05's buffers after the tree. Each buffer is traced forward through buffers and inverters to the
pins it reaches, and backward to its source:

=================================  ==========  =======  ==========
endpoint pins reached              source      buffers  category
=================================  ==========  =======  ==========
SI only                            register    1,989    scan shift
SI and a data pin                  register    249      scan shift
data pins only                     register    815      functional
data pins only                     logic       97       functional
data pins only                     input port  322      port
SI only                            input port  42       port
data pins and an output port       register    9        port
data pins, an output port and SI   register    7        port
SE (scan_en)                       input port  3        port
=================================  ==========  =======  ==========

The categories are 2,238 on scan shift paths, 912 on functional paths and 383 at ports, with 163.2, 66.5 and
27.9 um2. A buffer on an input port's path or feeding an output port is counted at the ports, even when it
feeds a scan input (the 42 behind ``scan_in``). The 249 mixed buffers sit on a flop's output net ahead of the
branch to the next flop's SI and to an inverter of the functional path, so they delay both. Together the hold
buffers are 6.0% of the cells and 3.2% of the area, and draw 0.49 mW at TT.

Clock tree
----------

=============================  =====  ========  =====
cells                          count  area um2  TT mW
=============================  =====  ========  =====
``BUFx12_ASAP7_75t_SL``        630    147.0     7.091
``INVx1`` to ``INVx13`` (L)    486    31.1      0.147
``CKINVDCx5p33`` to ``x20``    39     13.5      0.053
total                          1155   191.5     7.290
=============================  =====  ========  =====

The buffers are the entry buffer, 6 trunk buffers, 486 buffers of the register tree, 125 of the engine's tree
behind the clock gate, 8 macro leaf buffers and 4 of the dummy loads. The other 525 dummy loads are the
inverters. They draw 0.24 mW together. The register tree draws 6.74 mW, and the engine's tree 0.04 mW,
because the workload opens the gate in about 2% of the cycles.

The entry buffer's output splits at once into the register trunk and the clock gate's branch. The two delay
buffers stand on the register trunk, before ``clkbuf_regs_0_core_clk``, and the register H-tree first
branches at ``clkbuf_0_core_clk_tree_regs``:

=================================  ====================  =====  ========  ========
pin                                cell                  loads  SS (ps)   TT (ps)
=================================  ====================  =====  ========  ========
``clkbuf_entry/Y``                 BUFx12_ASAP7_75t_SL   2      48.8      33.0
``delaybuf_0_core_clk/Y``          BUFx12_ASAP7_75t_SL   1      81.2      59.1
``delaybuf_1_core_clk/Y``          BUFx12_ASAP7_75t_SL   1      104.7     77.8
``clkbuf_regs_0_core_clk/Y``       BUFx12_ASAP7_75t_SL   1      126.7     95.3
``clkbuf_0_core_clk_tree_regs/Y``  BUFx12_ASAP7_75t_SL   2      149.7     112.9
``clkbuf_0_core_clk_tree/Y``       BUFx12_ASAP7_75t_SL   1      87.8      66.2
``clkbuf_1_0__f_core_clk_tree/Y``  BUFx12_ASAP7_75t_SL   1      108.4     82.2
=================================  ====================  =====  ========  ========

Arrivals are rising, from the clock edge at the pin through the port driver, with no derate. The two delay
buffers take 55.9 ps at SS and 44.8 ps at TT. With the flow's 5% late derate the SS figure becomes 58.7 ps,
which is the final report's 58.8 ps in the clock entry record. They draw 0.02 mW together.

Threshold voltage
-----------------

=======  =====  =====  ========  =====  =============  =====  =============  =====
flavour  cells  share  area um2  share  SS leakage mW  share  TT leakage mW  share
=======  =====  =====  ========  =====  =============  =====  =============  =====
SLVT     642    1.1%   150.6     1.9%   0.174          19.7%  0.027          27.0%
LVT      58157  98.9%  7942.9    98.1%  0.710          80.3%  0.073          73.0%
RVT      0      0.0%   0.0       0.0%   0.000          0.0%   0.000          0.0%
=======  =====  =====  ========  =====  =============  =====  =============  =====

Of the SLVT cells, 630 are the clock tree's buffers and 12 are cells that timing repair moved to SLVT. They are far under
the specification's 28%, yet they carry a fifth of the leakage at SS.

Observations
------------

- The macros carry 45.5 mW of the 70.3 mW, with sign-off's adders, and their figure rests on the clock-pin
  energy of typical-only models. Logic is 24.8 mW.
- In the logic, the registers (8.8 mW) and the clock tree (7.3 mW) outweigh the combinational cells
  (6.9 mW). The two transforms are the largest units, 5.2 mW each and 42% of the logic together, and the
  predistorter with its three taps draws 4.1 mW.
- The training engine holds 19.5% of the cell area but draws 0.07 mW at TT, since the workload leaves it
  idle behind its clock gate. Its leakage is its main cost at SS (0.18 mW).
- The ``scan_en`` buffers take 62.5 um2 and draw only leakage, because ``scan_en`` is held at 0 in the
  workload.

Clock pins, enables and register groups
---------------------------------------

The breakdown was extended for the power work of release 1.4, after route-08. Its figures for route-17
are in the record "Power baseline of release 1.3 over the traffic window".

A clock pin's own internal power is its density times the Liberty's energy per edge. Every arc out of a
flop, an ICG or a macro has the clock as its only related pin, so no other term of the cell moves with that
density as long as it is not zero. The script halves the density of every clock pin, takes the timer's
power of each cell again, and counts twice the fall as the pin's power. ``rclk`` and ``wclk`` of a register
file are halved in separate passes. On route-17's database (run power8-02) the internal power of the six
cells checked, three flops, the engine's ICG, a register file and a training RAM, was linear in the factor
between 1 and 0.25, while at 0 a flop's output power vanished with its clock, which is why the density is
halved and not cleared.

- Macro clock pins: each pin's power at TT, the share of cycles in which it is clocked, and the duty of its
  enable from the activity file (``ren_in`` for ``rclk``, ``wen_in`` for ``wclk``, ``ce_in`` and ``we_in``
  for the training RAMs' ``clk``), with the pin's power scaled by that duty as an estimate of a gated pin.
- Clock gates: each ICG's ``ENA`` and ``SE`` duty, the share of cycles in which ``GCLK`` pulses, and the
  registers, macro pins, gates and tree cells behind it up to the next gate.
- Register groups: a group is a register's RTL name with its bit indices removed, per unit. For each group
  the report gives the flops, their clock-pin and total power, the share of cycles in which its busiest bit
  changes and the mean over its bits, and the gate that clocks it with that gate's ``ENA`` duty. A flop's
  output changes at most once a cycle and only when it loads, so the busiest bit's share is a lower bound
  on the group's load duty. Twice that share estimates the duty when each load brings new data at even
  odds. The clock-pin power in the remaining cycles (the idle estimate) orders the groups, and every group
  is written to ``register_groups.tsv``.
- Hold buffers on scan shift paths are counted on their own line.

Activity shares are per cycle of the clock at the entry buffer's input.

Not split or not checked
------------------------

- 1,162 cells (134.4 um2, 0.33 mW at TT) reach more than one unit and stay unattributed: 634 combinational
  cells, 258 hold buffers, 128 repair buffers, 124 ``scan_en`` buffers and 18 port buffers.
- The clock tree (7.29 mW) is not shared out to the units whose registers it clocks. The clock pins'
  own power has been split out since route-17 (above).
- The netlist is flattened, so a combinational cell's unit is inferred from the registers it feeds. Logic
  that synthesis merged across a module boundary counts with the unit that receives it.
- The activity comes from a simulation without cell delays, so glitch power is left out. SS uses the same
  activity and the typical macro models, and its parasitics equal TT's.
- ``make test-power-breakdown`` shows the script failing on a missing database, SPEF, macro Liberty and
  activity file and on an activity line that it cannot parse (3.6 s for these cases; it is in
  ``make signoff``). A TT total that disagrees with sign-off's figure was seen to fail once, with a copy of
  sign-off's ``report.json`` set to 71.0 mW
  (``FAIL power_breakdown: TT total 70.3033 mW ... differs from sign-off's 71.0000 mW``). That case needs the
  whole run, so it is not in the test target. The check that units, classes and design agree cannot be reached
  by a bad input and was not seen to fail. Since route-17 the test target also runs the breakdown on a copy of
  the final database with one register's clock pin left open, which fails the clock reach check after one pass
  over the database (2 min 21 s for the whole target on 2 threads).
- ``make signoff`` runs ``make power-breakdown`` after sign-off, on that run's own outputs, so every release
  run leaves its breakdown in ``build/power_breakdown/``. The figures above were made by hand with the
  command given, not by ``make signoff``.
