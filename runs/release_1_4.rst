Release 1.4: power recovery (runs route-18 and route-20)
========================================================

Release 1.4 lowers the macro's power on release 1.3's outline, pins, function and timing targets. It is
judged on sign-off's power at TT over the traffic window of the workload run (``[power] from_ns`` and
``to_ns`` in ``signoff/dpd.toml``, derived in the plan's section Power figure), against release 1.3's
database measured over the same window (``runs/power_baseline.rst``). Against release 1.3 it changes:

- the register files: each clock pin of the six two-port register files is clocked through an
  ``ICGx5p33DC_ASAP7_75t_L`` of its own (``rtl/dpd_ram_clock_gate.sv``), enabled by that port's enable, with
  ``scan_en`` as the test enable (commit 54a37da);
- the units' port enables: the framer writes a RAM word once per sample pair and reads only slots in use
  (d014050), and the equalizer's coefficient reads and the output buffer's writes serve only blocks that carry
  samples (719c5a4);
- a register clock gate: the chain unit's packet parser, read tracker and table write index (91 flops) on a
  gate of their own (3d3c1ea). The other register groups were judged over the window and left on
  ``core_clk``, with the reasons in the plan (Clocking, reset and test);
- the clock tree: each gate hangs where its macro's leaf buffer stood (0c4c0d6), the tree is built without
  dummy loads, its register leaves are sized to their loads and the trunk's delay buffers are timed again on
  the finished tree (4f3bc79);
- scan: the chains are ordered along the clock tree once it is built, and ``scan_en`` gets a buffer tree
  sized to its loads in place of repair's chain of ``BUFx24`` (6fc4cd9, 6939dba; ``runs/scan_order.rst``);
- the ECO: it routes only the nets that it changed, with the nets whose wires meet a pin away from its access
  points, and a hold pass judges hold on the ECO's own extraction (19035f4, 13474e3;
  ``runs/eco_repair.rst``); the SDC views sort the macros' derate lines (533e863).

Runs
----

Every flow run used 8 threads unless the table says otherwise.

==========  ===========================================  =================================================
run         commit, command                              outcome
==========  ===========================================  =================================================
power8-01   route-17's database: sign-off's power and    the baseline over the window, 77.871 mW at TT and
to 05       ir checks alone with the window, ``make      IR 1.202% (``runs/power_baseline.rst``)
            power-breakdown``
rtl8-01,    bench runs with enable probes on release     the port enable duties of the plan's table
rtl8-05     1.3's RTL and on 719c5a4                     (Memories), before and after
scan8-01    chain order and ``scan_en`` tree, to global  ``runs/scan_order.rst``
to 03       route on 4 threads
eco8-01     the ECO stage on a copy of route-17's        ``runs/eco_repair.rst``
to 06       database
int1        main at 04b6d5f, to global route             the integration trial; its figures after the tree
                                                         and at global route equal route-18's. The machine
                                                         was replaced before it was routed
base-17     ``make cts`` at 96617ff in a fresh clone     release 1.3's tree, read by the clock report of
                                                         9038316 (the "before" figures below)
ci-18       ``.ci/run`` at 9038316 in a fresh clone      ``ci: 17 passed, 0 failed`` after 1,881 s, beside
            with empty build and home folders, 4         route-18 and base-17
            threads
route-18    9038316: ``make gds timing-final views`` in  flow 202 minutes (route 61, ECO 74, views 26);
            a fresh clone with empty build and home      ``--record`` SIGNOFF PASS with 29 checks in 22
            folders, then ``signoff run                  minutes; its record, views and picture are commit
            signoff/dpd.toml --record``                  519dd52
route-18,   the own checks of ``make signoff`` on        every check and its test passed (below)
checks      route-18 with its record's output
route-18,   sign-off ``--only power,ir`` on route-18     43.35 mW, IR 0.58%
whole       with the window taken out (a scratch copy
            of ``signoff/dpd.toml``, not committed)
ci-19       ``.ci/run`` at 519dd52 in a fresh clone      ``ci: 17 passed, 0 failed`` after 1,900 s, lock
            beside the checkout, 4 threads               check passed, beside route-19
route-19    519dd52: ``make signoff`` in a fresh clone   started at 17:58 beside route-18's checks; ended
            with empty build and home folders            with its session before the ECO had finished
route-20    519dd52: ``make signoff`` in a fresh clone   the release run: SIGNOFF PASS (31 passed, antenna,
            beside the checkout, empty build and home    levels and faults not applicable), every own check
            folders, 8 threads, then ``signoff run       and its test passed, make's exit status 0 after
            signoff/dpd.toml --release`` on its          7,843 s (route 30 and ECO 39 minutes), peak 30 GB;
            database                                     ``--release`` SIGNOFF PASS in 13 minutes
                                                         (``runs/route-20_release.txt``)
ci-20       ``.ci/run`` at a69b9a5 in a fresh clone      ``ci: 17 passed, 0 failed`` after 1,056 s, lock
            beside the checkout, empty build and home    check passed, alone on the machine
            folders
==========  ===========================================  =================================================

The records of runs rtl8-02 to rtl8-04 and rtl8-06 to rtl8-10 and of the clock tree's trial runs were lost
with the machine that ran them. What they established is stated with its figures in the commit messages of
d014050, 719c5a4, 3d3c1ea, 0c4c0d6, 4f3bc79 and e1f3e6a, and route-18 measures the result again.

Power
-----

Sign-off's power at TT on the workload run of route-18 (``signoff run --record``), against release 1.3's
database over the same window (power8-01):

=================================  ======================  =====================  ==========
figure (sign-off, TT)              route-17 (release 1.3)  route-18               change
=================================  ======================  =====================  ==========
power over the traffic window      77.871 mW               59.296 mW              -18.575 mW
power over the whole run           70.394 mW               43.350 mW              -27.044 mW
``macro_power_mw``, window         45.580 mW               29.780 mW              -15.800 mW
IR drop VDD, window                1.202% (8.415 mV)       0.910% (6.37 mV)
IR drop VSS, window                0.72% (5.05 mV)         0.586% (4.10 mV)
IR drop VDD, whole run             1.189%                  0.579%
=================================  ======================  =====================  ==========

The target, 16 mW or more below release 1.3 over the window, is met by 2.6 mW; the aim of 20 mW is missed by
1.4 mW. The whole run falls by more than the window, because the qualified enables and the chain gate save
most where traffic is off.

Lever by lever
^^^^^^^^^^^^^^

``make power-breakdown`` on route-18 over the window, against power8-03 on route-17. The breakdown matches
sign-off's total to the last digit in both runs, so the rows add up to the change of sign-off's figure. The
register-file split takes the clock-pin power at each port's enable duty: the gates alone with release
1.3's enables (the baseline's estimate), then the framer's write once per pair.

=================================================  ===========  ===========  ==========
lever (class in the breakdown)                     route-17     route-18     change mW
=================================================  ===========  ===========  ==========
register-file clock pins, gated by their port's    32.280       17.490       -14.790
enable as release 1.3 drives it (estimate)
framer's write once per pair (``wen_in`` duty      (in above)   16.476       -1.014
0.750 to 0.374)
equalizer and output buffer: blocks without        0            0            0
samples (none in the window)
clock gates' own power (12 new ``ICGx5p33DC``)     0.001        0.111        +0.110
clock tree: no dummy loads, sized leaves, gates    7.337        5.028        -2.309
in place of the macro leaf buffers
hold buffers (scan shift 0.635 to 0.061 mW)        0.943        0.345        -0.598
registers (64 more flops: the framer's pair        10.941       10.966       +0.025
registers and registered enables)
combinational logic                                11.154       11.037       -0.117
repair, port, ``scan_en`` and tie buffers          1.914        2.030        +0.116
training RAMs' clock pins, behind the engine's     0.198        0.198        0
gate
total                                              77.871       59.296       -18.575
=================================================  ===========  ===========  ==========

The register-file rows are the macros' clock pins as their Liberty charges them (1.345 pJ an edge) at the
enable duties of the breakdown's table; sign-off's fixed 1.5 mW a macro does not move. The chain gate
clocks 91 flops at a duty of 0.044 in the window; their clock pins draw 0.005 mW behind it, and the
configuration unit's registers fall from 0.140 to 0.068 mW. The clock tree's 7.337 mW in route-17 held
530 dummy loads (0.232 mW) and the eight macro leaf buffers (0.193 mW); route-18's tree is 641 buffers,
555 of them ``BUFx8`` leaves, and two leaf buffers for the training RAMs.

What limits the figure: the framer's and the equalizer's read ports stay enabled in every traffic cycle
(2.690 mW each; the plan, Memories, says why), and the output buffer's and the gain tables' ports are
enabled at the sample rate, 0.75. The remaining register groups that look idle in the window draw 0.87 mW
at their clock pins by the breakdown's estimate, spread over 443 groups. The macros' fixed adder is
12.0 mW.

Timing and clock
----------------

The worst sign-off paths of route-18 are in ``runs/route-18_paths.txt`` and the clock reports of base-17 and
route-18 in ``runs/route-18_clock.txt``.

Before is route-17, release 1.3's sign-off run, and base-17 for the tree (the same commit and 8 threads,
whose stages repeated route-15's and route-16's in release 1.3); after is route-18.

================================================  =========================  =========================
figure                                            before                     after (route-18)
================================================  =========================  =========================
setup at SS, mode func (sign-off)                 +14.0 ps                   +18.8 ps (inverse transform,
                                                                             ``partial_carry[5]`` to
                                                                             ``pe_imag[12]``)
setup at SS, mode shift (sign-off)                +4,526.9 ps (``scan_en``)  +5,405.9 ps (``scan_en`` to
                                                                             the engine's gate)
hold at FF, both modes (sign-off)                 +3.3 ps (tap 0's gain      +9.2 ps (``u_outbuf``
                                                  RAM ``wen_in``)            ``read_enable`` to
                                                                             ``ren_in``)
insertion delay, skew at SS over the sinks        316.5 ps, 49.5 ps over     310.3 ps, 45.5 ps over
(``check_targets.py``)                            6,536 pins                 6,600 pins, 1,314 of them
                                                                             behind gates
sign-off's ``port_skew`` figure                   21.3 ps                    14.9 ps (12.3 ps in mode
                                                                             func at SS; mean arrival
                                                                             275 ps at SS, slew 18.4 ps
                                                                             at TT)
clock tree cells after the tree (base-17, 4_cts)  1,169 (643 ``BUFx12``,     641 (555 ``BUFx8``, 78
                                                  526 inverters)             ``BUFx12``, 8 ``BUFx4``)
insertion delay, skew at SS after the tree        331.7 ps, 49.1 ps          326.1 ps, 44.5 ps
(flow's clock report, 4_cts)
hold buffers, all / on scan shift paths           3,593 / 2,260              1,731 / 227
(breakdown)
``scan_en`` buffers                               141 ``BUFx24`` and 3 hold  293 in four levels
                                                  buffers
placed cells, logic cells (sign-off size)         59,618, 52,903             57,514, 52,908
cell area (flow's final report; sign-off's)       8,242.8 um2; 8,172.8 um2   8,027.7 um2; 7,957.6 um2
================================================  =========================  =========================

The release 1.3 figure for skew came from the targets check of that release, which read the gated flops as
unclocked (commit 0a3e988); its sinks were 6,536 pins against 6,600 now.

Register-file gates (P1)
^^^^^^^^^^^^^^^^^^^^^^^^

Each gate's delay from ``CLK`` to ``GCLK`` and its output slew at SS, from the flow's clock reports of
route-18 after the tree (placement parasitics) and on the final database (extracted):

================================  ====================  ====================
figure over the 12 gates          after the tree        final database
================================  ====================  ====================
delay at SS                       40.3 to 41.8 ps       40.2 to 42.5 ps
output slew at SS                 64.2 to 67.5 ps       62.1 to 66.8 ps
clock-gating setup at SS          485.8 ps worst        470.3 ps worst
clock-gating hold at FF           84.9 ps worst         79.1 ps worst
================================  ====================  ====================

Release 1.3's macro leaf buffers took 41 to 44 ps (commit 0c4c0d6). The macro's slew limit is 227 ps. Of all
14 gates, the worst clock-gating hold at FF is the chain gate's, +71.4 ps, and the worst setup is a gain
RAM's read gate, +470.3 ps.

Macro clock pins (P4)
^^^^^^^^^^^^^^^^^^^^^

Each RAM's ``wclk`` (``rclk`` within 1.2 ps of it) at SS, its offset from the mean of the registers that
launch into it, and the worst hold at its inputs at FF. Before is base-17 after the tree, after is route-18
after the tree and on its final database:

=========================  ======================  ====================  ======================
RAM                        arrival SS, ps          launch offset SS, ps  input hold FF, ps
                           before / after / final  before / after /      before / after / final
                                                   final
=========================  ======================  ====================  ======================
equalizer                  329.8 / 321.7 / 299.7   39.1 / 27.3 / 23.8    15.6 / 16.2 / 10.2
framer                     331.6 / 322.8 / 302.0   22.1 / 19.0 / 21.5    15.0 / 15.2 / 13.2
output buffer              326.8 / 325.7 / 304.4   23.1 / 18.4 / 18.4    18.7 / 15.6 / 9.2
tap 0 gain                 316.8 / 316.0 / 297.3   28.1 / 22.9 / 22.1    17.7 / 15.2 / 11.6
tap 1 gain                 308.4 / 305.8 / 285.4   20.3 / 12.7 / 9.9     15.5 / 16.3 / 17.5
tap 2 gain                 305.9 / 306.0 / 290.2   17.8 / 12.6 / 14.0    16.2 / 15.9 / 12.6
capture (behind the        319.2 / 323.6 / 293.1   16.7 / 17.5 / 13.5    15.1 / 15.1 / 14.7
engine's gate)
result (behind the         314.8 / 316.0 / 287.0   12.0 / 9.5 / 8.5      15.6 / 15.5 / 12.3
engine's gate)
=========================  ======================  ====================  ======================

The gates keep the macros within 10 ps of their release 1.3 arrival after the tree, and a little closer to
their launching registers. Route-17's final database, which the machine took with it, is not in the table;
its worst hold at a RAM input was sign-off's +3.3 ps on tap 0's gain RAM.

ECO
^^^

=========================================  ==============================  ==============================
figure                                     route-17 (release 1.3)          route-18
=========================================  ==============================  ==============================
flow's slack before the ECO, SS / FF       +3.9 ps / +3.3 ps               +10.8 ps / +8.2 ps
repair pass                                1 cell to SLVT                  1 cell resized
signal nets routed again, markers          59,571, 0                       6 (2 changed, 4 off their
                                                                           access points), 0
hold pass on the ECO's own extraction      none                            +8.0 ps under the 8 ps
                                                                           margin on ``scan_in_5_chain``:
                                                                           2 ``BUFx2``, 3 nets routed
                                                                           again, 0 markers
flow's slack after the ECO, SS / FF        +14.0 ps / +3.3 ps              +18.8 ps / +9.2 ps
sign-off's slack, SS setup / FF hold       +14.0 ps / +3.3 ps              +18.8 ps / +9.2 ps
=========================================  ==============================  ==============================

The hold pass's first buffer took that load from +8.0 to +4.7 ps, and its second to +14.2 ps, which the
pass allows (up to three on a net). Why one buffer made it worse was not looked into. The ECO took 74 minutes
for three cells: each pass reloads the database, finds the pins' access again and runs the router's first
passes over the whole block, and the database is extracted three times.

Route-18's own checks
---------------------

With the record run's output as ``SIGNOFF_OUT`` and the final netlist as ``SCAN_NETLIST``, each target of
``make signoff``'s list on route-18 (``rc`` 0 for every one):

- power sources and their test; power breakdown (59.296 mW at TT, as sign-off) and its test, which failed
  each of its six bad inputs;
- layout (final) and its test; targets, 21 of 21 (insertion 310.3 ps, skew 45.5 ps, 8 chains of 823 and
  824 flops, 670 SLVT cells, 1.2%) and its test;
- abutted row: each of three hops +379.2 ps setup at SS and +108.7 ps hold at FF, +18.8 ps and +9.2 ps inside;
  and its test;
- row geometry: 18 pin pairs meet at each of 3 seams, nearest shape of another net 0.294 um (M4); and its
  test;
- models: 0 of 1,056 figures a corner beyond 10 ps, worst +1.0 ps at SS (clock latency), -0.7 ps at TT and
  -0.5 ps at FF (hold of ``inst_id[1]``); the LEF's 18 twin pins match; and its test;
- four-state: two runs from an all-X start with the gate cells' models, no unknown output after reset; and
  its test;
- scan: 8 chains of 823 and 824 flops shift their length with the traced polarity, and each of the 14 clock
  gates takes its test enable from ``scan_en``; and its test;
- RAM writes: no capture or result RAM write after edge a + 3 of a reset in any bench run; and its test.

Repeatability
-------------

At 19:38, once route-19 had written its routed database, ``scripts/compare_builds.py`` (the script of
``make compare-builds``) compared route-18's build folder with route-19's: the synthesis netlist, the placed
netlist and every stage database from the floorplan to ``5_2_route.odb`` written out as DEF were equal, and
so were the global-route guides of ``5_1_grt.odb`` and ``5_2_route.odb`` and the routed database's SPEF
(dates masked). The ECO, the final stage, the GDS
and the views were missing from route-19 and were not compared, so the script ended ``FAIL`` on them.
``5_1_grt.odb`` itself differs by 80 bytes between the two runs while its DEF and guides are equal; what
those bytes hold was not looked into. An earlier comparison at 19:05 gave the same up to global route.
Route-19 then ended with its session.

Route-20, the release run, was made on another machine, after route-18's build folder had gone with its own,
so ``compare_builds.py`` could not compare the two. What was compared: sign-off's ``rebuilt`` check found
route-20's LEF and its three Liberty files equal to the committed ones from route-18 (0 entries differ, and
``cmp`` found them equal byte for byte), and its ``record`` check found each of the 17 figures of
``runs/signoff.csv`` measured again at the recorded value, setup and hold slack, power and cell area among
them. Every own check printed route-18's figures (insertion 310.3 ps, skew 45.5 ps, hops +379.2 and
+108.7 ps, models within 1.0 ps, chains of 823 and 824 flops, power breakdown 59.30 mW). The databases, the
GDS and the SPEF of the two runs were not compared.

Function
--------

The bench and its vectors are locked and unchanged, and every bench run is bit-exact against the model as in
release 1.3. Commits d014050, 719c5a4 and 3d3c1ea compared every output edge by edge with the RTL before each
change in the twelve runs.
Sign-off's function checks in ci-18 (at 9038316) and in route-18's record run: 12 bench runs and 15 items
passed, 99.805% of lines (1,024 of 1,026) and 99.594% of branches (491 of 493), 28 of 30 mutants and 19 of
20 in control logic caught, gate simulation of both netlists from four starts in every run, and ``rtl``
equivalence with 541 of 21,034 compare points resting on random cycles.

The survivors are #12, #26 and #107. #12 holds ``ren_in`` of tap 1's gain RAM at 1. The macro's read clock
comes through a gate whose enable is the same register as ``ren_in``, so the macro sees an edge only in a
cycle where ``ren_in`` is already 1, and in mode func the mutant changes nothing at any port: it is
equivalent in function, a survivor of the gating logic. A bench that measured the ports' enable duty would
catch it, and waits until the bench is unlocked. #26 (``packet_second`` bit 8 inverted) and #107 (an
``out_index`` bit of the inverse transform's stage 1 stuck at 1) are the faults that survived release 1.3's
draw, renumbered.

Not checked
-----------

- Route-18 and route-20 were not compared database by database (Repeatability); route-18 and route-19
  were compared up to detailed routing only.
- The lock check was not applicable in route-18's and ci-18's clones, which sit outside the project's
  checkout. It passed in ci-19's and route-20's clones beside the checkout, and ``signoff lock`` passes in the
  checkout.
- The whole-run figure comes from a scratch copy of ``signoff/dpd.toml`` without the window, run with
  ``--only power,ir``; it is not a committed configuration.
- Route-17's final database went with the machine, so the routed "before" figures are those of release
  1.3's record, and the tree's "before" figures come from base-17, which was not compared with route-17.
- The register-file rows of the lever table rest on the typical-only macro Liberty, and the power's
  activity comes from a run without cell delays.
- Why the ECO's first hold buffer on ``scan_in_5_chain`` made its hold worse was not looked into.
- The extra mutant draws (seeds 11 to 16) were not repeated on this release's RTL.
