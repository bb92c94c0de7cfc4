Clock entry buffer (run route-07)
=================================

In release 1.0 (run ``route-05``) the ``core_clk`` pin drove 154 um of wire straight to the tree's root
buffers. The constraints' port driver took 95 ps into that net, with a 189 ps slew at the pin, and the first
root buffer another 41 ps on that slew. The Liberty models can only lump the net at the pin, so their clock
latency read late against the routed macro, by up to 12.5 ps on the falling edge at SS (``make
check-models`` failed at SS and TT).

The floorplan now places one ``BUFx12_ASAP7_75t_SL`` (``clkbuf_entry``) in the top row under the pin, fixed
and dont_touch, and moves every clock load onto its output net (``core_clk_tree``). The tree builder skips
the pin's net, which has one sink, and roots the register tree and the clock gate's branch at the buffer's
output, as before at the port::

    [WARNING CTS-0041] Net "core_clk" has 1 sinks. Skipping...
    [INFO CTS-0011]  Clock net "core_clk_tree" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "core_clk_tree_regs" for registers has 5313 sinks.
    [INFO CTS-0010]  Clock net "u_train.engine_clk" has 1209 sinks.

Run ``route-07`` is the flow of commit d07314a from the floorplan on (synthesis of route-05), with the
scan-enable constraints of the same commit. Its clock path at SS, from the final report::

     1    5.4   45.0   20.1   20.1 ^ core_clk (in)
     2   13.4   21.5   31.1   51.2 ^ clkbuf_entry/Y (BUFx12_ASAP7_75t_SL)
     1    4.5   14.4   34.1   85.3 ^ delaybuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1    3.9   12.9   24.7  110.0 ^ delaybuf_1_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1    1.4   11.0   23.0  133.0 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_SL)

The pin carries 1.4 fF of its own (the buffer's input and 2 um of wire) and the constraints' 4 fF of port
load. The insertion delay fell by less than the plan expected (about 260 ps), because the tree builder
still puts two delay buffers (57 ps) on the register trunk to balance it against the clock gate's branch,
as it did in route-05.

=======================================  ======================  ======================
figure at SS unless named                route-05 (release 1.0)  route-07
=======================================  ======================  ======================
pin capacitance, net and port load       19.3 + 4 = 23.3 fF      1.4 + 4 = 5.4 fF
slew at the pin (rise)                   188.9 ps                45.0 ps
clock edge to the tree's first buffer    95.0 ps                 20.1 ps
insertion delay (``check_targets.py``)   320.6 ps                314.9 ps
skew, 6,536 clock pins                   49.4 ps                 46.7 ps
insertion delay and skew at FF           194.2 ps, 31.3 ps       201.5 ps, 37.1 ps
=======================================  ======================  ======================

The FF figures are the flow's final report. ``make check-models`` compares the models' clock latency with
the routed macro's, both measured from the clock edge through the constraints' port driver, model minus
macro:

======  ========================  ========================  ========================  ========================
corner  rise, min                 rise, max                 fall, min                 fall, max
======  ========================  ========================  ========================  ========================
SS      +8.3 ps -> +1.0 ps        +7.0 ps -> -0.8 ps        +12.5 ps -> +0.9 ps       +11.6 ps -> -0.8 ps
TT      +8.5 ps -> +0.6 ps        +7.7 ps -> -0.8 ps        +11.7 ps -> +0.6 ps       +11.4 ps -> -0.7 ps
FF      +7.5 ps -> +0.4 ps        +7.2 ps -> -0.7 ps        +9.7 ps -> +0.4 ps        +9.5 ps -> -0.7 ps
======  ========================  ========================  ========================  ========================

Every corner now passes: the worst figure of each is a clock-to-output arc of ``cfg_out_data[14]`` (-6.2 ps
at SS, -6.9 ps at TT, -7.7 ps at FF). The maximum latency lands on an SRAM clock pin, whose Liberty is
typical only, so it is an estimate.

Not checked here: the two delay buffers on the trunk were left in place. Taking them out would cut about
57 ps of insertion, but the clock gate's branch would then arrive early and the skew target would need a
new balance, which this run did not try.

The release run ``route-08`` rebuilt the same layout from a fresh clone (its final DEF is byte for byte that
of route-07), and its ``make check-models`` and ``check_targets.py`` gave the figures above.
