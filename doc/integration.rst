Integration notes
=================

The chip places four ``dpd`` instances in a row, abutted west to east, one per power amplifier. These notes
list what the chip must provide and what it can rely on. Every figure here names the run that produced it.
The committed views (``views/``) were written by run ``route-18``; the release run ``route-20`` built the same
commit from an empty build folder and wrote the same LEF and Liberty files byte for byte, and its sign-off
and own checks gave route-18's recorded figures. Figures that route-18's records do not hold were measured on
route-20's build.

Placement and abutment
----------------------

- The instances abut along their west and east edges. Every east pin (``cfg_out_*``) has exactly the offset,
  layer (M4) and width of its west twin (``cfg_in_*``), so the chain joins by abutment without routing.
- North and south pins are on M5. The block uses M1 to M7 for signals and power. M8 and M9 are left to the
  chip grid.
- The instance's ``inst_id`` must be strapped to its position counted from the west end of the chain (0 for
  the westmost). The swap and capture-arm latching relies on it: instance k sees a broadcast k cycles after
  instance 0 and waits 3 - k cycles more, so all four latch at the same block boundary.

Clock, strobe and reset
-----------------------

- ``core_clk`` enters at the north centre, where it drives one buffer (``clkbuf_entry``) placed under the
  pin, so the pin carries 1.4 fF of its own. The chip balances the four instances' clock pins, so that
  each instance's own insertion delay is the only difference between them. The Liberty models state that
  delay as the minimum and maximum clock tree path of ``core_clk`` at each corner, from the pin. The
  committed views state, rise min / max: SS 239.27 / 290.68 ps, TT 185.63 / 224.76 ps, FF 155.70 /
  189.74 ps. In run ``route-20``, measured from the clock edge through the constraints' port driver, which
  adds about 19 ps at SS (``make check-models``):

  ======  ==========================  ==========================  ==========================
  corner  model, rise min / max       routed macro, rise          model - macro, both edges
  ======  ==========================  ==========================  ==========================
  SS      258.3 / 309.7 ps            257.4 / 310.3 ps            -0.6 to +1.0 ps
  TT      197.9 / 237.0 ps            197.3 / 237.4 ps            -0.4 to +0.6 ps
  FF      164.3 / 198.3 ps            163.9 / 198.6 ps            -0.3 to +0.4 ps
  ======  ==========================  ==========================  ==========================

  The maximum lands on an SRAM clock pin (``u_outbuf.u_ram.u_macro/wclk``), whose Liberty is typical only,
  so it is an estimate at every corner. The latest register or macro clock pin was reached after 310.3 ps at
  SS with 45.5 ps of skew (``scripts/check_targets.py``, route-18 and route-20 alike), against the
  specification's 350 ps and 80 ps.
- ``blk_strobe`` must reach all four instances in the same cycle, since the latency and the set switching are
  counted from it. It is a one-cycle pulse every 32 cycles.
- ``rst_n`` is synchronous. To keep the four chains aligned for MIMO, release it in the same cycle at all four
  instances and send the first strobe after the release.

Chain timing
------------

A chain word crosses from one instance's east pins to the next instance's west pins in one cycle. The
specification gives 400 ps outside on both chain directions, but an abutted hop has no outside: the east
output path of one instance and the west input path of the next share one period. Each instance is therefore
constrained with 600 ps outside on ``cfg_in_*`` and ``cfg_out_*``, which keeps each side within
1,000 - 600 - 30 = 370 ps.

``make check-abutted`` times a row of four copies of the routed netlist, ``inst_id`` strapped 0 to 3 from
the west, each copy with its own SPEF and clock port and the row's own nets in a SPEF of their own, at SS
for setup and at FF for hold, one corner a session. In run ``route-20`` (route-18 gave the same slacks):

=======================  ==================  ==================
hop                      setup at SS         hold at FF
=======================  ==================  ==================
0 to 1, 1 to 2, 2 to 3   +379.2 ps           +108.7 ps
inside the instances     +18.8 ps            +9.2 ps
=======================  ==================  ==================

The worst setup path of a hop runs from ``cfg_out_sop`` of one instance to ``cfg_out_data[5]`` of the next,
and the worst hold path from ``cfg_out_data[7]`` to ``cfg_out_data[7]``. Inside the instances the worst setup
path lies in the inverse transform (``u_inverse.g_stage[2].u_stage.g_rotator.partial_carry[5]`` to
``u_inverse.g_stage[2].u_stage.pe_imag[12]``), and the worst hold path is the output buffer's read enable
(``u_outbuf.read_enable`` to ``ren_in`` of its macro). That hold slack rests on the SRAM's typical Liberty, so
it is an estimate. The row
assumes balanced clock pins, so each instance's tree carries the full 5% derate and no common path is
credited. ``make check-row`` places four copies at the die pitch (120.096 um); in route-20 it found every
chain pin meeting its twin (18 a seam) and no shapes of different nets across a seam closer than 0.294 um
(M4).

Power
-----

The block's supply pins are its M7 straps (``VDD``, ``VSS``), 0.544 um wide, one of each rail every 5.4 um,
running the full core height. The block relies on the chip's M8 grid for its supply:

=================  ==========================================================
item               chip grid
=================  ==========================================================
layer, direction   M8, horizontal (east-west)
strap width        1.6 um
pitch              21.6 um between straps of one rail
VDD straps         centre lines 5.4 um + k x 21.6 um above the block's south edge
VSS straps         centre lines 16.2 um + k x 21.6 um above the block's south edge
placement          the block's south edge on a multiple of 21.6 um of the grid
connection         a via stack at every crossing with an M7 strap of the same rail
=================  ==========================================================

Sign-off feeds the static IR check at those crossings and nowhere else (``scripts/power_sources.py`` writes
them into the sign-off configuration from the block's M7 straps and ``flow/settings/chip.tcl``). The block's
own drop budget is 2% per rail with each SRAM taken as 1.5 mW; the chip's grid adds its own drop on top of it.
In run ``route-20``, fed at these crossings (168 for each rail) with the workload's 59.3 mW at TT over the
traffic window, sign-off's ir check read 0.91% (6.37 mV) on VDD at the framer RAM in the north-west corner and
0.59% (4.10 mV) on VSS at the output RAM in the north-east corner; route-18's record holds the same drops.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` on the north edge, shifted with ``scan_en`` high at up
to 100 MHz. Every flop of the block is on a chain. The scan cells have an inverting output, so a chain
inverts the shifted data when it holds an odd number of inverting stages. In run ``route-18``
(``scripts/scan_shift.py`` on the final netlist):

=================  ======  ===============
chain              flops   shifted data
=================  ======  ===============
0, 2               824     passed through
1, 3 to 7          823     inverted
=================  ======  ===============

The chain order follows the clock tree and changes with every layout, so these figures hold for that run only.

``scan_en`` is held low in functional operation and changes only in test. Sign-off times it in mode shift
(100 MHz, 4 ns outside, 0 ps minimum), and the Liberty models carry its setup and hold against the rising
edge of ``core_clk`` at the pin, taken from that mode. In run ``route-18`` (the committed views):

======  ===================  ===================
corner  setup, rise / fall   hold, rise / fall
======  ===================  ===================
SS      250 / 234 ps         1 / 20 ps
TT      161 / 162 ps         18 / 26 ps
FF      112 / 117 ps         33 / 36 ps
======  ===================  ===================

The chip must change ``scan_en`` at least the setup time before a rising edge of ``core_clk`` at the pin
and hold it for the hold time after that edge, and should switch it only while the shift clock runs at
100 MHz or with the clock stopped. The block spreads ``scan_en`` to its 6,586 scan flops and 14 clock gates
through a buffer tree of 293 buffers in four levels, sized for 100 ps of slew at SS. In route-18 mode shift
leaves 5.4 ns of setup slack on it at SS, at the training engine's gate.

Every clock gate, the training engine's and the register files', takes ``scan_en`` as its test enable, so
while ``scan_en`` is high every register file and training RAM is clocked on every edge and takes the random
words that the chains put on its write enables, addresses and data. After a scan test the chip must load the
equalizer coefficients and all gain tables again through the configuration chain before traffic starts, and
must not trust the captured training sums of a run that a scan test interrupted.

Latency
-------

Every sample leaves ``dac_i`` and ``dac_q`` exactly 169 cycles after it was accepted, in every instance and
every run of the bench, so four instances fed in the same cycle drive their DACs in the same cycle. The
latency does not depend on ``inst_id``, the tables or the training engine.

Hand-off files
--------------

============================  ====================================  ===============================  =========
file                          contents                              built by                         committed
============================  ====================================  ===============================  =========
``build/views/dpd.gds``       layout, the SRAMs' own GDS merged     ``make gds``, ``make views``     no
``views/dpd.lef``             abstract: size, pins, M1 to M7        ``make views``                   yes
                              obstructions, VDD and VSS on M7
``views/dpd_ss.lib``          timing model at SS (0.63 V, 100 C)    ``make views``                   yes
``views/dpd_tt.lib``          timing model at TT                    ``make views``                   yes
``views/dpd_ff.lib``          timing model at FF                    ``make views``                   yes
``build/views/dpd.v``         final netlist, taps and fillers left  ``make final``, ``make views``   no
                              out
``build/views/dpd_*.spef``    parasitics at SS, TT and FF           ``make views``                   no
``build/views/dpd_*.sdc``     constraints of modes func and shift   ``make views``                   no
                              as the routed database holds them
``model/``, ``tests/cases``   the NumPy model and its vectors       ``python3 model/gen_cases.py``   yes
============================  ====================================  ===============================  =========

The models carry no on-chip variation, which the chip applies. Each output has a latest and an earliest
clock-to-output arc, the earliest marked ``sdf_cond : "earliest"`` so that OpenSTA keeps both; other readers
may treat that condition differently. One set of arcs serves both modes, and the setup and hold arcs of
``scan_en`` come from mode shift, since mode func holds it at 0.

The clock-to-output tables are measured on the routed macro with each load on the pin. They hold the wire
from each output's buffer to its pin, and the output pins state no capacitance of their own, so a table's
load is the chip's load on the pin. Some chain outputs have long wires inside the block. In route-20 the
buffer of ``cfg_out_data[14]`` (``output79``, BUFx2) stands 91 um from its east pin, its wire carries 11.1 fF
at FF, and the transition at the pin is about 64 ps rising and 60 ps falling at FF with 4 fF on it.
