Power grid pitch
================

The first grid copied the platform's strap plan (M5 0.12 um and M6 0.288 um at 5.4 um, M7 0.544 um at
10.8 um). On the first placement of the full RTL (``MEM_TAPS`` = 3, 70,375 cells, core 131.3 x 196.6 um)
the static drop estimate was 5.3% on VDD, against the specification's 2% per rail::

    Total power      : 1.83e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 3.37e-02 V
    Percentage drop  : 5.34 %

The estimate is OpenROAD's ``analyze_power_grid`` at the slow corner, with the default switching activity,
each SRAM set to 1.5 mW and every M7 strap taken as a source. The drop map showed the worst tiles over the
forward and inverse transforms in the upper half of the core (10 to 18 mV), and 1 to 4 mV in the lower half.

We rebuilt only the grid on that placement (``pdngen -ripup``) and repeated the analysis. Pitches are per
net, so a 1.8 um pitch puts a VDD strap every 1.8 um with a VSS strap between.

=========  =========  =========  =========  ============  ===========
M5 pitch   M5 width   M6 pitch   M7 pitch   worst drop    VDD drop
=========  =========  =========  =========  ============  ===========
5.4        0.120      5.4        10.8       33.7 mV       5.34%
2.7        0.216      5.4        10.8       18.3 mV       2.90%
2.7        0.312      5.4        10.8       17.4 mV       2.77%
1.8        0.216      5.4        10.8       15.3 mV       2.43%
1.8        0.312      5.4        10.8       14.6 mV       2.31%
1.35       0.216      5.4        10.8       14.2 mV       2.26%
1.8        0.216      5.4        5.4        11.5 mV       1.82%
1.8        0.216      2.7        10.8       11.4 mV       1.82%
2.7        0.216      2.7        5.4        11.8 mV       1.88%
1.8        0.216      2.7        5.4        9.0 mV        1.42%
=========  =========  =========  =========  ============  ===========

Denser M5 straps help first, because the rails reach M5 through single-cut stacks. Below a 1.8 um M5 pitch
the upper layers limit, and M6 and M7 together took the drop from 2.43% to 1.42%. M5 widths are restricted
to the technology's width table (0.12, 0.216, 0.312 um and up).

We took M5 0.216 um at 1.8 um, M6 0.288 um at 2.7 um and M7 0.544 um at 5.4 um. The straps take about a
quarter of the M5 tracks and a fifth of the M6 and M7 tracks, which global routing has yet to confirm.

Not checked: the estimate feeds every M7 strap, while sign-off feeds each rail only where the chip's M8
straps cross ours, and it uses the workload's activity at the typical corner. The drop at sign-off can
therefore differ in either direction.
