First placement of the full RTL
===============================

These runs take the full RTL through synthesis, floorplan, power grid, global placement, scan insertion,
electrical repair and detailed placement (``make ci-flow``). Timing is at the slow corner with ideal clocks,
5% OCV on cells and nets, 10% on the SRAMs, 30 ps of setup and 8 ps of hold uncertainty, in the flow's
constraints (the functional mode with the scan enable free).

The first run used ``MEM_TAPS`` = 3. The RTL then moved to two taps to come nearer the planned cell count,
and the last run below is at the RTL's own setting.

==========================  ==============  ==============  ==============  ==============
figure                      3 taps          3 taps, later   2 taps          2 taps, later
==========================  ==============  ==============  ==============  ==============
synthesized cells           71,378          76,147          65,401          66,748
synthesized area            8,510.8 um2     8,977.6 um2     7,827.6 um2     7,938.3 um2
placed cells                70,375          75,177          64,584          65,947
placed cell area            9,060.0 um2     9,534.6 um2     8,351.6 um2     8,466.1 um2
core                        131.3 x 196.6   133.9 x 200.9   125.3 x 187.9   126.1 x 190.1
utilization now             45.2%           45.1%           45.4%           45.0%
setup WNS                   +35.9 ps        +41.0 ps        +56.6 ps        +35.7 ps
setup TNS                   0               0               0               0
hold WNS (ideal clocks)     -14.2 ps        -14.4 ps        -14.2 ps        -14.0 ps
scan flops                  6,522           6,522           6,133           6,133
VDD drop estimate           1.46%           1.26%           1.30%           1.32%
==========================  ==============  ==============  ==============  ==============

The "later" columns are the same flow on RTL that had changed in the meantime (training engine and
configuration). The first column's drop figure is from the grid finally chosen
(``power_grid_pitch.rst``).

The floorplan for two taps prints its sizing::

    Core sizing: 7827.6 um2 cells x 1.30 + 2327.4 um2 macros = 12503.4 um2 routed
    Core sizing: 12503.4 um2 / 0.53 = 23591.2 um2, 125.280 x 187.920 um (aspect 1.500, 43.1% at synthesis)
    Chain band: common channel 82.08 to 129.76 um, band centred at 105.94 um (core middle 96.12 um)

The band has to clear the taller of the two lower stacks (the west one, 77.8 um, with two taps, and the east
one, 93.1 um, with three), so it sits above the middle: 9.8 um above it with two taps, 17.5 um with three.

The 25 DAC, 25 feedback and 18 chain registers were held next to their pins during global placement. Scan
insertion replaced every flop by its SDFH twin and stitched eight chains of 766 and 767 flops.

The worst setup paths of the first two-tap run are the chain input to the chain register, and the gain
multiplies in the predistorter taps::

    Startpoint: cfg_in_sop (input port clocked by core_clk)
    Endpoint: cfg_out_data[12]_reg
                              600.0  600.0 ^ input external delay
                             890.6   data arrival time
                              56.6   slack (MET)

    Startpoint: u_predistorter.g_tap[0].u_tap.gain_imag[8]_reg      58.2   slack (MET)

In the later two-tap run the worst path lies in the training engine's multiplier, at +35.7 ps::

    Startpoint: u_train.op_b_real[3]_reg
    Endpoint: u_train.ir_low[15]_reg

Worst slack by interface:

==================  ==============  ==============
interface           2 taps          2 taps, later
==================  ==============  ==============
north inputs        +325.7 ps       +287.9 ps
chain in            +56.6 ps        +79.7 ps
chain out           +94.6 ps        +90.6 ps
DAC out             +131.3 ps       +129.3 ps
feedback in         +224.3 ps       +223.1 ps
scan out            +345.3 ps       +339.3 ps
==================  ==============  ==============

No RTL path needs pipelining at this stage. The hold misses are the SRAM inputs (50 ps of hold in their
Liberty) and the scan paths from QN to SI, which the tree stage's hold repair has to fix.

Placement is at 45% utilization, against 53% planned after routing. The layout check projects the routed
figure by growing the cell area by 16% (the middle of the 8 to 24% that the closing notes report from the
scan netlist to routing) and finds about 50%. Whether the 1.3 growth factor of the sizing holds is measured at
the first routed run, before the outline is frozen.

``signoff run signoff/dpd.toml --early`` on the three-tap placement and on the later two-tap placement passed
lock, placement (taps), sdc, constrained and exceptions (SIGNOFF PARTIAL).

``runs/dpd_placed.png`` is the later two-tap placement, written by ``make picture`` (``flow/picture.tcl``).

Not run yet: clock tree, routing, and timing with propagated clocks.
