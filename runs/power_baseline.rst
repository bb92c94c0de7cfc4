Power baseline of release 1.3 over the traffic window (runs power8-01 to power8-05)
===================================================================================

Release 1.4 is judged on sign-off's power at TT over the traffic window of the workload run, so we measured
release 1.3's database (run route-17) over that window first and split the figure with the breakdown. The
whole-run figure stays beside it for comparison with the 70.4 mW of the release record.

The traffic window
------------------

The bench drives rising edge e of ``core_clk`` at (e + 0.5) ns, with a 1 ns period. The workload run has
3,434 edges. Its stimulus raises ``smp_valid`` on 1,152 edges, the first at edge 1700 and the last at edge
3234, and its DAC vectors hold the same 1,152 samples at a latency of 169 cycles, the first leaving at edge
1869 (source edge 1700) and the last at edge 3403 (source edge 3234).

The window runs from the first output sample to the last input sample, so every unit from the framer to
the DAC port carries data through all of it:

==========================  ===========  =========
bound                       bench edge   time (ns)
==========================  ===========  =========
from (first output sample)  1869         1869.5
to (last input sample)      3234         3234.5
==========================  ===========  =========

Sign-off counts a transition when it falls after ``from_ns`` and no later than ``to_ns``, so the window
holds the 1,365 cycles that end at edges 1870 to 3234. ``smp_valid`` is high in 1,024 of them, a duty of
0.750 in the activity file against 0.335 over the whole run.

Runs
----

==========  ========================================  ==========================================================
run         commit, command                           outcome
==========  ========================================  ==========================================================
power8-01   bf982d3, ``power_breakdown.py`` on the    PASS, 77.8708 mW against sign-off's 77.8708 mW. The
            windowed sign-off output, TT SPEF given   breakdown as it stood reconciles with a windowed
            for SS by hand                            activity without change, 108 s on 2 threads
power8-02   scratch Tcl on route-17's database with   the internal power of six cells (three flops, the
            the windowed activity                     engine's ICG, a register file, a training RAM) is
                                                      linear in the clock pin's density from 1 to 0.25
power8-03   2843fe4, ``make power-breakdown`` on the  PASS, 77.8708 mW against 77.8708 mW, 150 s on 2
            windowed sign-off output                  threads. The tables below
power8-04   2843fe4, ``make power-breakdown`` on the  PASS, 70.3936 mW against 70.3936 mW, 145 s
            whole-run sign-off output of route-17
power8-05   2843fe4, ``make test-power-breakdown``    all six bad inputs fail as expected, 141 s (Tests)
==========  ========================================  ==========================================================

The windowed sign-off output comes from ``signoff run --only power,ir`` on route-17's database with
``from_ns = 1869.5`` and ``to_ns = 3234.5`` in ``[power]``. Both checks passed (power in 190 s, ir in 429 s)
and the run ends ``SIGNOFF PARTIAL``, since it runs no other check. The whole-run output is route-17's
sign-off output with the same settings but no window. The commands were::

    make power-breakdown POWER_THREADS=2 FINAL_ODB=<route-17>/build/dpd/6_final.odb \
      POWER_INPUTS=<windowed sign-off output> POWER_OUT=build/power_base
    make power-breakdown POWER_THREADS=2 FINAL_ODB=<route-17>/build/dpd/6_final.odb \
      POWER_INPUTS=<whole-run sign-off output> POWER_OUT=build/power_whole

Baseline
--------

=================================  ======================  ==============
figure (sign-off, TT)              traffic window          whole run
=================================  ======================  ==============
``power_mw``                       77.871                  70.394
internal power mW                  53.555                  49.288
switching power mW                 11.185                  7.972
leakage mW                         1.131                   1.133
``macro_power_mw``                 45.580                  45.462
``ir_drop_pct`` (VDD, worst)       1.202 (8.415 mV)        1.189 (8.324 mV)
VSS worst drop                     0.72% (5.05 mV)         0.72% (5.02 mV)
=================================  ======================  ==============

The release 1.4 target is therefore 61.9 mW or less over the window (16 mW below 77.871), with 57.9 mW as
the aim. The window adds 7.5 mW to the whole-run figure, nearly all of it logic that works on samples. The
macros change by 0.12 mW, because their clock pins draw the same in every cycle.

Breakdown by class and by unit
------------------------------

The breakdown gives the same totals as sign-off to the last digit in both runs. Logic at TT:

===================  ======  ============  ===============
class                cells   window TT mW  whole run TT mW
===================  ======  ============  ===============
clock tree           1,169   7.337         7.309
clock gate           1       0.001         0.000
registers            6,522   10.941        8.762
combinational logic  46,380  11.154        6.997
hold buffers         3,593   0.943         0.497
scan_en buffers      141     0.002         0.002
port buffers         130     0.057         0.044
repair buffers       1,488   1.855         1.320
tie cells            194     0.000         0.000
total logic          59,618  32.291        24.931
SRAM macros          8       33.580        33.462
macro adders                 12.000        12.000
total                        77.871        70.394
===================  ======  ============  ===============

===================================  =====  ============  ===============
unit                                 cells  window TT mW  whole run TT mW
===================================  =====  ============  ===============
timebase (``u_timebase``)            469    0.397         0.286
framer (``u_framer``)                373    0.302         0.187
forward transform (``u_forward``)    10238  6.509         5.175
equalizer (``u_equalizer``)          3365   1.959         1.064
inverse transform (``u_inverse``)    10461  6.552         5.212
output buffer (``u_outbuf``)         515    0.300         0.203
predistorter outside the taps        2348   1.507         0.947
predistorter tap 0                   4905   2.324         1.244
predistorter tap 1                   4912   1.736         0.985
predistorter tap 2                   4917   1.631         0.937
training engine (``u_train``)        12261  0.114         0.070
configuration (``u_config``)         479    0.140         0.154
top level, dpd's own logic           2003   1.151         0.838
top level, clock tree                1169   7.337         7.309
serves more than one unit            1203   0.332         0.321
total                                59618  32.291        24.931
===================================  =====  ============  ===============

The clock tree is the register tree (486 buffers, 6.762 mW), 530 dummy loads (0.232 mW), the 8 macro leaf
buffers (0.193 mW), the engine's tree behind its gate (138 cells, 0.073 mW), the trunk and the entry buffer
(0.078 mW).

Register-file clock pins and port enables
-----------------------------------------

Each register file's Liberty charges 1.345 pJ at every edge of ``rclk`` and of ``wclk``, so every pin of
the six register files draws 2.690 mW in both runs, 32.28 mW together. The duty of each pin's enable is
its share of time high in the activity file:

================================  ====  ======  ==========  ===============  ================
macro                             pin   TT mW   enable      duty in window   duty, whole run
================================  ====  ======  ==========  ===============  ================
``u_framer.u_ram``                rclk  2.690   ``ren_in``  1.000            1.000
``u_framer.u_ram``                wclk  2.690   ``wen_in``  0.750            0.335
``u_equalizer.u_ram``             rclk  2.690   ``ren_in``  1.000            1.000
``u_equalizer.u_ram``             wclk  2.690   ``wen_in``  0.000            0.009
``u_outbuf.u_ram``                rclk  2.690   ``ren_in``  0.749            0.335
``u_outbuf.u_ram``                wclk  2.690   ``wen_in``  0.750            0.752
gain RAM of each tap (three)      rclk  2.690   ``ren_in``  0.750            0.335
gain RAM of each tap (three)      wclk  2.690   ``wen_in``  0.000            0.037
``u_train.u_capture_ram``         clk   0.099   ``ce_in``   0.000            0.000
``u_train.u_result_ram``          clk   0.099   ``ce_in``   0.000            0.000
================================  ====  ======  ==========  ===============  ================

The training RAMs' ``we_in`` is also 0.000 in both runs. Their clock pins sit behind the engine's gate,
which is open in 3.7% of the window's cycles (2.1% of the whole run), so they draw 0.099 mW each in the
window and 0.056 mW over the whole run.

If each register-file pin were clocked only in the cycles in which its enable is high, its power would fall
to the duty times 2.690 mW. With the enables as release 1.3 drives them, that leaves 17.49 mW of the 32.28
mW in the window, a saving of 14.79 mW before the gates' own power. The same estimate over the whole run
saves 20.04 mW, which is the overstatement that the window was chosen to avoid. The framer's and the
equalizer's read enables are high in every cycle, so the gates save nothing on those two pins until the
units qualify them. The output buffer's write enable is ``keep``, taken from the index of the inverse
transform's output item, so it is high in 75% of the cycles over the whole run as well, while samples
arrive in only a third of them.

Clock gates
-----------

The database has one ICG, the engine's ``u_train.u_clock_gate.u_icg`` (``ICGx1_ASAP7_75t_L``). Its ``ENA``
is high 0.037 of the window and ``SE`` never. It clocks 1,209 registers and the two training RAMs through
247 tree cells (109 of them dummy loads), whose clock pins draw 0.253 mW in the window. The gate itself
draws less than 1 uW.

Registers and idle groups
-------------------------

Of the registers' 10.941 mW in the window, 6.207 mW is their clock pins. A register group is an RTL
register with its bit indices removed, per unit (430 groups). A flop's output changes at most once a cycle,
so the busiest bit's change share is a lower bound on the group's load duty. For data that is new at each
load a bit changes at half the loads, so twice that share estimates the duty, and the clock-pin power in the
remaining cycles is the idle estimate:

===================================  =====  ================  ===================  ======================
unit                                 flops  clock pins TT mW  idle estimate, mW    idle estimate, whole
                                                                                   run, mW
===================================  =====  ================  ===================  ======================
timebase                             169    0.199             0.016                0.113
framer                               50     0.058             0.004                0.027
forward transform                    1543   1.774             0.148                0.870
equalizer                            188    0.220             0.003                0.109
inverse transform                    1549   1.780             0.146                0.855
output buffer                        74     0.085             0.005                0.038
predistorter outside the taps        406    0.469             0.050                0.286
predistorter tap 0                   291    0.335             0.023                0.198
predistorter tap 1                   290    0.339             0.103                0.236
predistorter tap 2                   290    0.339             0.104                0.237
training engine                      1194   0.056             0.056                0.032
configuration                        106    0.133             0.131                0.109
top level, dpd's own logic           372    0.421             0.146                0.252
total                                6522   6.207             0.934                3.364
===================================  =====  ================  ===================  ======================

The largest groups whose bits barely change in the window are small (ENA duty in the last column):

==========================================================  =======  ================  ============  ===============
group                                                       flops    clock pins TT mW  busiest bit   clock gate
==========================================================  =======  ================  ============  ===============
``i_imag_upper``, ``q_imag_upper``, taps 1 and 2 (four)     19 each  0.024 each        0.000         none
``cfg_out_data``                                            16       0.020             0.015         none
``u_config.packet_second``                                  14       0.018             0.000         none
``coef_write_real`` and ``coef_write_imag``                 14 each  0.018 each        0.000, 0.015  none
``gain_real`` of tap 2, ``gain_imag`` of tap 1              14 each  0.018 each        0.000         none
``u_config.packet_address``                                 12       0.015             0.000         none
``read_address``                                            12       0.015             0.029         none
``u_train.basis``                                           288      0.013             0.000         engine's, 0.037
==========================================================  =======  ================  ============  ===============

Every group that the window shows idle (busiest bit below 0.05, 155 groups, 1,565 flops) draws 0.50 mW at
its clock pins, and 1,194 of those flops are the engine's, already gated. The big groups are busy. The
transforms' exchange buffers (``g_exchange.buffer_real`` and ``buffer_imag``, up to 210 flops each) change
at 0.51 to 0.54 in the window, so they load in about every cycle. Over the whole run the same groups change
at 0.23 to 0.25 and look half idle, which is why groups are chosen over the window.

A group that loads in every cycle while its bits hold also looks idle here. The first four rows and the
taps' ``gain_real`` and ``gain_imag`` are such groups: ``dpd_pd_tap`` loads them in every cycle without an
enable, and the workload's gain tables of taps 1 and 2 leave those bits constant. The configuration groups
load only on packets, which do not arrive in the window. Each candidate is therefore checked in the RTL
before it gets a gate. The full list is ``register_groups.tsv`` in the breakdown's output folder.

Hold buffers
------------

======================  =======  ========  ============  ===============
category                buffers  area um2  window TT mW  whole run TT mW
======================  =======  ========  ============  ===============
scan shift              2,260    164.8     0.635         0.310
functional              1,031    75.2      0.233         0.148
port                    302      22.0      0.076         0.039
total                   3,593    261.9     0.943         0.497
======================  =======  ========  ============  ===============

Route-17 has 2,260 hold buffers on scan shift paths (route-08 had 2,238 of 3,533). The release 1.4 target
of half or fewer is 1,130.

Tests
-----

``make test-power-breakdown`` (run power8-05) made the breakdown fail on a missing database, SPEF, macro
Liberty and activity file, on an activity line that it cannot parse, and on a copy of route-17's database
with one register's clock pin left open (``FAIL power_breakdown: clock pins not reached from core_clk
through buffers, inverters and clock gates: 1, first bin_imag[0]_reg/CLK``).

Not measured or not checked
---------------------------

- Every macro figure rests on typical-only models and is an estimate. Sign-off's 1.5 mW per macro is a
  fixed adder and does not move with gating.
- The windowed sign-off run extracted one SPEF, which the breakdown also read for SS. The SS columns are
  not used here.
- The idle estimate assumes that the busiest bit takes new data at even odds at each load. It is not a
  bound. The bound is the busiest bit's change share, which can only understate the load duty.
- The activity comes from a run without cell delays, so glitch power is left out.
- The ICG of release 1.4's register-file wrappers (``ICGx5p33DC_ASAP7_75t_L``) is not in this database.
  The breakdown treats every ICG cell as a clock gate and walks the tree through it, and that was checked
  here only on the engine's gate.
