Plan of the dpd macro
=====================

``dpd`` is the transmit linearizer of one E-band transmit chain. It takes a 750 MS/s stream of 12-bit I/Q
samples from the north, equalizes it in the frequency domain by overlap-save, predistorts it with a memory
polynomial held in gain tables, and sends it south to the DAC. A training engine captures the predistorter
output and the PA feedback, finds their lag and accumulates the indirect-learning sums for the control
processor. Configuration packets ride a 16-bit chain from west to east. The chip abuts four instances in a
row, one per power amplifier, so the block is an arrayable ASAP7 hard macro closed at 1.0 GHz.

Everything seen at the ports and registers is specified in ``doc/interface.rst``. This plan gives the
arithmetic, the units, the memories, the clocking and the floorplan. The NumPy model in ``model/`` is the
reference for every number below.

Units
-----

=====================  ==============================  ==========================================  =============================
unit                   module                          work                                        macros
=====================  ==============================  ==========================================  =============================
timebase               ``dpd_timebase``                block phase, strobe alignment, restart       none
framer                 ``dpd_framer``                  sample ring, frame read in transform order   framer RAM, 64x64 two-port
forward transform      ``dpd_fft`` (``INVERSE=0``)     serial commutator DIF, 5 ``dpd_fft_stage``   none
equalizer              ``dpd_equalizer``               per-bin complex multiply                     coefficient RAM, 64x64
inverse transform      ``dpd_fft`` (``INVERSE=1``)     conjugate twiddles, exchanges reversed       none
output buffer          ``dpd_outbuf``                  drop overlap, natural order, round to 12     output RAM, 64x64
predistorter           ``dpd_predistorter``            index, gain lookup, multiply, sum            one 128x64 two-port per tap
                       with ``dpd_pd_tap``
training engine        ``dpd_train``                   capture, lag search, basis sums              capture 256x64, result 128x64
configuration          ``dpd_config``                  chain register, packets, registers, swap     none
wrappers               ``dpd_ram_*``,                  one per macro type and the ICG               the macros
                       ``dpd_clock_gate``
=====================  ==============================  ==========================================  =============================

``MEM_TAPS`` (2 to 4) sets the number of gain tables and the size of the training basis, and leaves the
throughput unchanged. Its value is chosen from the first synthesis (see Sizing).

Block schedule
--------------

A block is 32 cycles, and it carries at most 24 new samples, so the input rate is 0.75 samples per cycle. The
framer builds a 32-sample frame from the last 8 samples of the previous block and the 24 new ones. The two
transforms and the equalizer take one complex sample per cycle and so are busy in every cycle.

The latency is fixed per sample. The framer records an accept flag for every accepted sample, and the flag is
delayed by exactly L = 169 cycles to become ``dac_valid``. Alongside the flag, the delay line carries the block
boundary, the restart mark (first block after reset or realignment) and the block's set bit, so that the
output buffer, the predistorter and the status all act on the delayed boundary whether or not the block
holds samples. At each delayed boundary the output buffer resets its read pointer to slot 0 of the new block
and discards unreleased samples of the old one. Each delayed flag releases the next slot.

L must cover the worst arrival pattern. The output buffer receives the inverse transform's results in the
transform's input order, and natural index 8 + j of the frame leaves the inverse transform t(8 + j) cycles
after index 0, where t is the order given under Transforms. For front-loaded samples, slot j arrives j cycles
after the boundary, so the output buffer must wait max over j of t(8 + j) - j = 23 cycles (slots 1, 3, 5
and 7). The RTL's stage latencies, counted from the boundary B for the frame and from the sample's own edge
e for the release, are:

=====================================================================  ======
stage                                                                  cycles
=====================================================================  ======
input register, accept, framer RAM write, wait to the frame read       34
framer RAM read                                                        1
forward transform (processing elements 4 + 4 + 4 + 2 + 2, exchanges    42
7 + 3 + 1 + 15 and their registers)
equalizer (RAM read, multiply, round)                                  3
inverse transform                                                      42
output buffer (RAM write, wait for natural order, release, read)       35
predistorter and DAC register                                          12
L                                                                      169
=====================================================================  ======

In the worst case the output RAM word is written 7 cycles before it is read. The bench checks every sample's
latency against L.

The limit is 200 cycles. The framer RAM and the output RAM each hold four blocks, so a datapath that is
faster than the budget only makes samples wait longer in the output RAM.

Number formats
--------------

All values are two's complement. Rounding is to nearest with ties away from zero, and every narrowing
saturates. We write rnd(v, s) for v / 2^s rounded so, and sat_w(v) for v clamped to
[-2^(w-1), 2^(w-1) - 1]. A complex product is computed exactly and each part is rounded on its own.

==========================  =====  ================  ============================================
quantity                    bits   unit (value 1.0)  note
==========================  =====  ================  ============================================
port samples, DAC output    12     2048              full scale +-1
transform data              14     4096              input is the port sample shifted left by one
twiddle factors             15     8192              only -8192 to 8192 occur, see Transforms
equalizer coefficients      14     4096              gain range -2 to +2
predistorter gains          14     4096              gain range -2 to +2
training sums               32     integer           saturating accumulation
==========================  =====  ================  ============================================

Framer
------

Block b's frame is f[0..31]. f[i] for i < 8 is slot 16 + i of block b - 1, and f[8 + j] is slot j of block b,
each shifted left by one into 14 bits. A slot that received no sample reads as zero. In the first block after
reset or a realignment, f[0..7] is zero. The ring keeps four blocks of 32 slots, two samples a word, and the
frame is read in the transform's input order.

Transforms
----------

Both transforms are 32-point radix-2 decimation-in-frequency serial commutator FFTs, as in The Serial
Commutator FFT, Section IV. Each of the five stages has a processing element with half a butterfly and half a
rotator (Section IV-A, Table I), and the stages are joined by elementary bit exchanges of serial data
(Section IV-B, Fig. 5) with buffer lengths 7, 3, 1 and 15 in the forward transform and 15, 1, 3 and 7 in the
inverse.

Between the framer and the output buffer the imaginary part of each sample travels one cycle behind its real
part. The half butterfly so takes the real parts of a pair in the cycle of its second sample and the imaginary
parts in the next, as in Table I, and a stage with a rotator takes 4 cycles and a trivial stage 2.

Arithmetic. We describe the transform on an array x[0..31] held in position order. Stage s (1 to 5) pairs
positions p and p + h, h = 2^(5-s), for every p with bit (5 - s) clear, and uses the twiddle index
phi = (p mod h) * 2^(s-1). With a = x[p], b = x[p + h] and W = W(phi):

- unscaled stage: x[p] = sat14(a + b), x[p + h] = sat14(rnd((a - b) * W, 13))
- scaled stage (divide by 2): x[p] = sat14(rnd(a + b, 1)), x[p + h] = sat14(rnd((a - b) * W, 14))

The forward transform scales in stages 1 and 2 (1/4 in all) and uses W(phi) = round(8192 e^(-j 2 pi phi/32)).
The inverse scales in stages 1, 2 and 3 (1/8) and uses the conjugate twiddles. W(0) = 8192 and
W(8) = -8192j (+8192j in the inverse) are trivial rotations, made by passing or swapping and negating the parts,
so that every other twiddle, whose parts are at most 8035, fits 14 bits.

Orders. In the forward transform, the frame sample f[n] enters at array position n, and after stage 5
position p holds bin k = bitrev5(p). In the inverse, bin k enters at position k, and position p ends holding
output sample n = bitrev5(p). On the serial stream, with time bits t4..t0 of the cycle within the block:

- forward input: n = 16 t0 + 8 t3 + 4 t2 + 2 t1 + t4
- forward output and inverse input: k = 16 t0 + 8 t4 + 4 t1 + 2 t2 + t3
- inverse output: n = 16 t0 + 8 t3 + 4 t2 + 2 t1 + t4, the forward input order again

The bit exchanges of the forward transform swap time bit t0 with t3, t2, t1 and t4 in turn, so that the pair
of stage s always arrives in consecutive cycles. The inverse swaps t0 with t4, t1, t2 and t3, since it starts
from the forward output order. The model checks both against numpy.fft.

Headroom. A complex tone centred on a bin with amplitude A (in port units) gives a forward output of
32 * 2A / 4 = 16A. A tone of amplitude 511 or less never saturates the forward transform, and one of 512
saturates when its bin lies on an axis, so the limit is about -12 dBFS. Complex Gaussian traffic at -12 dBFS
rms peaked at 5,241 of 8,191 over 20,000 frames in the model's headroom test.

Equalizer
---------

Bin k of block b is multiplied by coefficient C_s[k] of the block's set s:
Y[k] = sat14(rnd(X[k] * C_s[k], 12)). The coefficient RAM holds 32 bins for each set at address {set, bin},
real part in bits 13:0 and imaginary part in bits 29:16 of the word. The equalizer reads one bin a cycle in
the forward transform's output order.

Output buffer
-------------

The inverse output y[n] is rounded to 12 bits, z[n] = sat12(rnd(y[n], 1)). Indices 0 to 7 are dropped (the
overlap) and index 8 + j is slot j of the block's output. The output RAM holds four blocks, two samples a
word, and is read in natural order, one slot for each delayed accept flag.

Predistorter
------------

Let x[n] be the n-th sample released by the output buffer since the last restart, with x[n] = 0 for n < 0.
For each sample the table index is idx(x) = min(xr^2 + xi^2, 2^22 - 1) >> 15, so that ``|x|`` = 2047 reaches
index 127. The output is

    acc = sum over m = 0 .. MEM_TAPS-1 of x[n-m] * G_m,s(n)[idx(x[n-m])]

    out[n] = sat12(rnd(acc, 12))

where G_m,s is gain table m of set s, and s(n) is the set of the block that sample n belongs to, so every
tap of an output uses one set. Gain RAM m holds entry e of set 0 in bits 31:0 of word e and of set 1 in bits
63:32, real part in the low 14 bits of each half and imaginary part in bits 29:16 of each half. A table write
masks the other half, so the active set is never disturbed. Unity gain is G_0 = 4096 and the other taps 0.

Training engine
---------------

The engine captures y[0..255], the first 256 output samples after the latching boundary's delayed edge, and
fb[0..255], the first 256 feedback samples from ``FB_DELAY`` cycles later (``doc/interface.rst``, Swap and
capture arm). Then:

1. Lag search. For l = -16 to 16, R(l) = sum over n = 16 .. 239 of y[n] * conj(fb[n + l]), each part
   accumulated to 32 bits with saturation. The metric is M(l) = (Re R(l) >> 16)^2 + (Im R(l) >> 16)^2 with
   arithmetic shifts. The lag is the l with the largest M, the smallest such l on a tie, and is stored in
   ``LAG``.
2. Basis. With z[j] = fb[j + lag], let e(z) = min(rnd(zr^2 + zi^2, 11), 4095),
   phi_0(z) = z, phi_1(z) = sat12(rnd(z * e(z), 11)) and phi_2(z) = sat12(rnd(phi_1(z) * e(z), 11)).
   Basis function q = k * MEM_TAPS + m (order k = 0 to 2, tap m) at sample n is phi_k(z[n - m]).
3. Sums, over n = 16 + MEM_TAPS - 1 .. 239, so that no tap reaches outside the capture at a lag of -16:
   A(i, j) = sum of conj(phi_i[n]) * phi_j[n] for i <= j, and b(i) = sum of conj(phi_i[n]) * y[n], each part
   accumulated to 32 bits with saturation. Result word r holds A in row order (i = 0, j = 0 .. Q - 1, then
   i = 1, j = 1 .. Q - 1, and so on, Q = 3 * MEM_TAPS), followed by b(0) to b(Q - 1). With three taps that
   is 45 + 9 = 54 words, each with the real part in bits 31:0 and the imaginary part in bits 63:32. With at
   most 224 terms of at most 2^23 in each part, neither the correlation nor the sums can reach the 32-bit
   saturation, so the engine uses plain adders.

The control processor solves A c = b for the postdistorter and copies it to the gain tables. One complex
multiply-accumulate works from the capture RAM and read-modify-writes the result RAM. A run takes 16,139,
22,059 and 30,071 cycles after the captures for two, three and four taps (RTL simulation of ``dpd_train``).
``FB_DELAY`` is held from the latching boundary. The engine is clocked through ``dpd_clock_gate``, enabled while it is armed, busy or serving a
chain read, and by ``scan_en``.

Memories
--------

=============  ======================  =======================================  ===================  ==================
RAM            macro                   contents                                 read port            write port
=============  ======================  =======================================  ===================  ==================
framer         ``fakeregfile_64x64``   4 blocks x 32 slots, two samples a word  framer (transform)   framer (samples)
coefficient    ``fakeregfile_64x64``   32 bins x 2 sets                         equalizer            configuration
output         ``fakeregfile_64x64``   4 blocks x 32 slots, two samples a word  output buffer        output buffer
gain, per tap  ``fakeregfile_128x64``  128 entries, both sets in one word       predistorter         configuration
capture        ``fakeram_256x64``      256 output and 256 feedback samples      training, reads      training
result         ``fakeram7_128x64``     up to 90 training sums                   training, reads      training
=============  ======================  =======================================  ===================  ==================

The two-port register files take ``core_clk`` on both ports. The datapath owns the read ports of the
coefficient and gain RAMs in every block, so the chain never reads them. Our simulation models (``tb/models``)
return the old word when a read and a masked write meet on one entry. The macros have a typical Liberty only,
so every timing figure that rests on them is an estimate with a 10% derate.

Register-file ports
^^^^^^^^^^^^^^^^^^^

Each port of a two-port register file is clocked through a kit clock gate of its own
(``ICGx5p33DC_ASAP7_75t_L`` in ``dpd_ram_clock_gate``): ``rclk`` is enabled by the read enable and ``wclk``
by the write enable, which are also the macro's ``ren_in`` and ``wen_in``. The Liberty charges 1.345 pJ at
every clock edge whether the port moves data or not, so each unit enables a port only in a cycle whose data
is used. Every enable is a register, because the gate checks it at its own clock pin, which the tree reaches
earlier than the macro's.

The table gives the share of edges at which each enable is high, over the traffic window of the
``workload`` run (edges 1,870 to 3,234) and over the whole run (3,434 edges), with the units' enables of
release 1.3 (run ``rtl8-01``) and with the qualified ones (run ``rtl8-05``).

===========  =====  ===========================================  =======  =======  =======  =======
RAM          port   enabled at an edge that                      traffic  traffic  run      run
                                                                 before   now      before   now
===========  =====  ===========================================  =======  =======  =======  =======
framer       write  completes a word: an odd slot with the even  0.750    0.374    0.335    0.168
                    slot before it, or an even slot that ends
                    its block
framer       read   reads a slot that the present or the next    1.000    1.000    1.000    0.454
                    block counts make valid
coefficient  write  writes a table entry                         0        0        0.009    0.009
coefficient  read   reads a bin of a block that carries samples  1.000    1.000    1.000    0.447
output       write  keeps a slot of a block that carries         0.750    0.750    0.752    0.335
                    samples
output       read   releases a slot                              0.749    0.749    0.335    0.335
gain, each   write  writes a table entry                         0        0        0.037    0.037
gain, each   read   looks up a sample                            0.750    0.750    0.335    0.335
===========  =====  ===========================================  =======  =======  =======  =======

- Framer. An even slot waits in a register for the odd slot after it, and the word is written once with both
  halves. The write moves to edge e + 3, where e is the odd slot's edge, and still lands before the frame's
  first read of the block at B + 35. A block that ends on an even slot writes that half alone at B + 34,
  which phase 31 foretells. A block cut short by a realignment or a reset keeps its waiting even slot until
  the next one replaces it, because no frame reads that block's slots as valid.
- The framer's read port stays enabled in every cycle of traffic. The two halves of a word are frame items n
  and n + 1, which the transform's input order takes 16 cycles apart, so no word is read once for both.
  Pairing slots j and j + 16 in a word would let 8 words a block be read once, but then only 4 words a block
  could be written once, and the enabled edges would be the same 44 a block.
- A block without samples has no output that is ever released, so the equalizer reads no coefficient for it
  and the output buffer writes none of its slots. The top keeps one bit a block for this, shifted at each
  block start beside the timebase's sets. In traffic every block carries 24 samples, so these two ports save
  power only while the traffic is off.
- The gain tables read on each lookup and are written by table writes only. Taps 1 and 2 also read in their
  first one and two lookups after a restart, whose gains multiply a zero sample, and we leave those reads.

At 2.69 pJ an enabled cycle (two edges), the framer's write port saves about 1.0 mW in traffic and the four
qualified ports about 4.5 mW over the whole run, both estimates on the typical-only macro model.

Clocking, reset and test
------------------------

There is one clock, ``core_clk``: 1.0 GHz in mode ``func`` and 100 MHz in mode ``shift``. There are no other
clocks, dividers or crossings. Gated branches of it clock the training engine, the chain unit's packet parser
and read tracker, and each port of the six register files (see Memories).

``rst_n`` is synchronous. It is registered at the north edge and spread by a register tree of depth 3, and
only control state is reset. The reset reaches no output through logic, because the 500 ps outside on the
north and 650 ps on the south leave no room for a port-to-port path. The cycle-by-cycle behaviour is in
``doc/interface.rst``.

Full scan has eight chains balanced to within one flop, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
north edge. The RTL declares the scan ports and ties ``scan_out`` low until the flow stitches the chains.
``scan_en`` drives the scan enable of every flop and every clock gate's test enable. The training engine's
gate takes it in the RTL, and the RTL ties the others low, since the units below the top have no
``scan_en``. The scan stage connects every ICG's ``SE`` to ``scan_en``.

- The scan stage swaps the flops for their scan twins and stitches the chains by location after global
  placement. Once the clock tree is built, a stage of its own orders them again along the tree, leaf by
  leaf and siblings next, and cuts that order into the eight chains. A hop from one flop's output to the
  next flop's scan input is a bare wire with about 20 ps of hold slack at FF when both flops hang on one
  clock leaf. Between leaves it loses the derate on the part of the tree that the two flops do not share,
  and hold repair, with its 15 ps margin, padded such hops with buffers. Ordered by location, 3,570 of the
  6,514 hops changed leaf and carried 2,260 hold buffers at global route. Ordered along the tree, 559 change
  leaf and carry 236 (runs ``scan8-01`` and ``scan8-03``, ``runs/scan_order.rst``).
- The scan stage also builds the ``scan_en`` net as a tree by location, 32 loads on a leaf buffer and eight
  buffers on each buffer above, each sized for 100 ps of slew at SS. Repair leaves it alone, and its latest
  flop sees ``scan_en`` 407 ps after the pin at SS, where the chain of 141 ``BUFx24`` that repair built for
  slew took 1,426 ps (runs ``scan8-01`` and ``scan8-03``, at global route).

Register clock gates
^^^^^^^^^^^^^^^^^^^^

We chose groups of registers from their load enables over the traffic window of the ``workload`` run (run
``rtl8-05``), because over the whole run every sample-qualified enable looks a third as busy as in traffic.
A group gets a gate of its own when its enable is low in most cycles of the window, when it holds tens of
flops or more, and when a register one edge ahead can enable it exactly. Each gate is another early branch
for the tree, so we prefer few, large groups. Inside a gate the registers keep their own load conditions,
and they hold the same value at every edge as on ``core_clk``.

==============================================  ======================  =====  ======  ================
group                                           module                  flops  enable  gate
==============================================  ======================  =====  ======  ================
training engine                                 ``dpd_train``           1,207  0.037   ``u_clock_gate``
packet parser, read tracker, table write index  ``dpd_config``          91     0.044   ``u_chain_gate``
and real part
swap and arm counters, swap target              ``dpd_config``          15     0       none
``FB_DELAY``                                    ``dpd_config``          8      0       none
``ERROR`` and ``DROP_COUNT``                    ``dpd_config``          14     0       none
block counts, restart marks, sets, epoch age,   ``dpd_timebase``,       28     0.031   none
block use bits                                  ``dpd``
framer's waiting even and odd words             ``dpd_framer``          54     0.375   none
half-butterfly and rotator operands, 10 stages  ``dpd_fft_stage``       520    0.500   none
predistorter delay line                         ``dpd_predistorter``    62     0.750   none
==============================================  ======================  =====  ======  ================

- The chain gate is enabled by ``chain_active``, registered from ``cfg_in_valid`` or ``cfg_out_valid``. The
  parser and the read tracker load only on a valid word in the chain register, and the table write index
  and real part follow the parser one edge later. The table write set and imaginary part stay on
  ``core_clk``, since ``active_set`` and ``cfg_out_data`` move without a chain word.
- The swap and arm counters count down after their packet has left the chain, ``FB_DELAY``, ``ERROR``,
  ``DROP_COUNT`` and the timebase's history are reset, and the timebase's history loads at a boundary that a
  strobe can make in the same cycle. None of them has an enable that a register can give one edge ahead
  without copying its logic, and together they hold 65 flops.
- The framer's words load on ``sample_accept`` and the slot's low bit, which the framer sees only in the
  cycle of the load. The transform operands are busy half of the time and would need 20 gates. The delay
  line is busy three quarters of it.

Floorplan
---------

The outline is sized at 53% utilization of cells and macros over the core, with the core 1.5 times as tall as
wide. We size it from the routed area, not the synthesized one, since scan, hold buffers, the clock tree and
repair add to the synthesized cell area. The first full pass (run ``route-01``) measured 12% of growth, from
7,210 um2 synthesized to 8,060 um2 routed, with 2,608 um2 of macros, so 10,668 um2 in all. At 53% that is a
core of 20,128 um2. The outline is fixed at RTL freeze from these figures, on the grid that keeps macros flush
with either edge on the pin tracks (width in steps of 0.432 um, height in steps of 2.16 um):

====================  =====================  ===========
                      width x height         area
====================  =====================  ===========
core                  115.776 x 174.960 um   20,256 um2
die (2.16 um margin)  120.096 x 179.280 um   21,531 um2
====================  =====================  ===========

The core's aspect is 1.511 and route-01's routed area fills 52.7% of it. The specification bounds the die at
21,000 to 21,700 um2, which keeps utilization between about 52.3% and 54%. The flow no longer sizes the core
from the netlist (``frozen_core`` in the floorplan settings).

The macros stand in two columns flush with the west and east core edges, pins facing the centre (the west
column mirrored). The columns follow the data flow from north to south: framer and coefficient RAM at the top
of the west column, the output RAM at the top of the east column, gain tables 0 (west) and 1 and 2 (east)
in the middle, and the capture (west) and result (east) RAMs at the bottom, near the DAC and feedback registers.
With three taps (see Sizing) the west column holds 28.0 + 28.0 + 33.6 + 42.0 = 131.6 um of macros (framer,
coefficient, gain 0, capture) and the east column 28.0 + 33.6 + 33.6 + 21.6 = 116.8 um (output, gains 1 and
2, result). A fourth gain table would go to the top of the east column (150.4 um). A
band about 10 um tall at mid height stays free of macros on both sides, so the chain pins (west and east, at
the same heights) reach the configuration logic directly. The DAC and feedback registers sit against the
south edge, since the south budget leaves 350 ps inside the macro.

The clock enters at the north centre and runs down a central trunk, so it reaches the flops on both sides of
the data path and the inner edges of both macro columns within the 350 ps insertion limit. The tree uses SLVT
buffers, since with LVT buffers the registers' mean arrival alone was 336 ps at SS: ``BUFx12_ASAP7_75t_SL`` on
the trunk and the upper levels, and at each register leaf the smallest buffer whose delay stays within 3 ps of
it with at most 40 ps of slew at SS (mostly ``BUFx8_ASAP7_75t_SL``). The tree is built without dummy loads,
and the trunk's two delay buffers are timed again on the finished tree. No separate macro tree clocks an SRAM
early: each register file's two clock gates stand where a leaf buffer of its own would stand, on the parent
net of the nearest register leaf and halfway to the macro's clock pins, and the training RAMs keep such a leaf
buffer behind the engine's gate (``runs/clock_tree.rst``, ``runs/release_1_4.rst``).

The clock pin drives a single entry buffer (``clkbuf_entry``, a ``BUFx12_ASAP7_75t_SL``), which the floorplan
places in the top row under the pin and fixes there. Every clock load hangs on its output, so the tree builder
roots the tree at the buffer and balances from there, and the pin sees one buffer input. Until release 1.0 the
pin drove 154 um of wire to the tree's two root buffers. That is 23.3 fF at SS, which the constraints' port
driver (a ``BUFx2``) charged in 95 ps with a 189 ps slew at the pin, nearly a third of the 320.6 ps insertion
delay. A Liberty model can only lump such a load at the pin, so the models' clock latency came out up to 12.5 ps
late. With the entry buffer we expected the following at SS, and measured the last column:

============================  ==============  ======================================  ==============
figure                        route-05        expected with the entry buffer          route-08
============================  ==============  ======================================  ==============
clock pin capacitance, net    19.3 fF         about 1.6 fF (1.2 fF buffer input, 2    1.4 fF
                                              um of wire)
the same with the port load   23.3 fF                                                 5.4 fF
slew at the pin               189 ps          about 20 ps                             45 ps
pin to first root buffer      136 ps          about 75 ps                             133 ps
insertion delay               320.6 ps        about 260 ps                            314.9 ps
model latency, worst edge     12.5 ps late                                            within 1.0 ps
============================  ==============  ======================================  ==============

The pin's own load came out as expected, but the slew was underestimated, since we left out the 4 fF of
port load that the constraints add at every input. The insertion delay fell by only
6 ps: the tree builder still puts two delay buffers (57 ps) on the register trunk to balance it against
the clock gate's branch, so the first root buffer is reached no earlier. The models' clock latency now
agrees with the routed macro at every corner and on both edges (``runs/clock_entry.rst``).

North and south pins are on M5, west and east pins on M4, and each east pin has the offset, layer and width of
its west twin. Signals use M1 to M7. M8 and M9 belong to the chip grid.

Power grid
----------

M1 and M2 follow the rows, M5 and M6 carry the straps, and M7 straps are the block's supply pins. Sign-off
feeds each rail where the chip's M8 straps cross our M7 straps, and the static drop must stay under 2% per
rail with each SRAM taken as 1.5 mW.

=====  =========  ==========  ============================================
layer  width      pitch       role
=====  =========  ==========  ============================================
M1,M2  0.018 um   0.54 um     rails along the rows
M5     0.216 um   1.80 um     straps, vertical, VDD and VSS alternating
M6     0.288 um   2.70 um     straps, horizontal
M7     0.544 um   5.40 um     straps, vertical, the block's supply pins
M8     1.600 um   21.60 um    chip grid, horizontal, one strap of each rail
=====  =========  ==========  ============================================

The chip grid is not ours. We assume M8 straps of each rail every 21.6 um, which a chip grid of this
technology would give, with VDD 5.4 um and VSS 16.2 um above the block's south edge. That gives about 190
feed points a rail (``scripts/power_sources.py`` writes them into the sign-off configuration from the
block's M7 straps). The integration notes ask the chip for the same grid.

Power figure
------------

The workload run is two-thirds idle, so we judge power and static drop over its traffic, where every unit from
the framer to the DAC port carries data. The bench raises rising edge e at (e + 0.5) ns with a 1 ns period.
The workload's stimulus accepts 1,152 samples between edges 1,700 and 3,234, and its expected DAC events put
the first output sample at edge 1,869 (169 cycles of latency). The window runs from the first output sample to
the last input sample, so sign-off's ``[power]`` table sets ``from_ns`` = 1869.5 and ``to_ns`` = 3234.5, which
is 1,365 clock cycles with a sample in 1,024 of them (0.75). The whole-run figure stays beside it for
comparison with earlier releases.

Timing closure
--------------

Repair runs three times: after the clock tree on placement parasitics, at global route, and in an ECO on the
routed and extracted database. Setup is repaired at SS and hold at FF, both corners loaded together, with
LVT cells first and SLVT where LVT falls short. The margins come from the shift that each step showed in
``route-01``:

===========================================  ==========  ==========
step (run route-01)                          setup       hold
===========================================  ==========  ==========
repaired tree to global route                -30.4 ps    -4.0 ps
global route, repaired, to extraction        +11.7 ps    -5.5 ps
block alone to the abutted pair (flat)       none        -1.2 ps
===========================================  ==========  ==========

- Setup is repaired with 20 ps of margin after the tree, because repair at global route is slow. At global
  route it is repaired to zero, since extraction came out 11.7 ps better.
- Hold is repaired with 15 ps of margin after the tree and at global route. Extraction took 5.5 ps and the
  abutted pair another 1.2 ps, so about 8 ps should remain at FF in the pair. The specification's signoff
  figure has no margin of its own, and help from the ECO is not counted on.
- Hold repair after the tree keeps the stage's 20 ps setup margin. It buffers the first driver along a path
  whose loads miss hold, and without a setup margin of its own it put three buffers (63 ps at SS) on the
  chain's header decode, which the path from ``cfg_in_sop`` to ``cfg_out_data[9]`` shares with the short
  paths from ``cfg_in_data[9]``. Route-12 signed off at +2.0 ps on that path. With the margin, the buffers go
  behind the decode and the path keeps about 20 ps at global route.
- Scan enable is timed by the flow as well, so that its tree to the 6,522 scan flops and the clock gate gets
  hold repair. The flow reads the functional clock, so ``constraints/flow.sdc`` keeps the north budget of
  500 ps outside and gives paths from ``scan_en`` six cycles for setup and the launch edge for hold. Any
  setup that the flow meets is met in sign-off's shift mode as well: the flow leaves 6 x 1,000 - 500 =
  5,500 ps inside, and shift leaves 10,000 - 4,000 = 6,000 ps, with the same clock tree, uncertainty and
  derates. The hold check is the one that shift makes (launch edge, 0 ps outside, 8 ps uncertainty), and
  in func sign-off holds ``scan_en`` at 0. Timed at 1 GHz without the exception, the buffered net missed setup
  by 205 ps after the tree, which the test mode does not need.
- The ECO repairs on extracted parasitics. Its margins are the release aims (10 ps of setup at SS and 5 ps
  of hold at FF, in sign-off's terms) plus the largest gaps that we have measured, listed below: 12 ps of
  setup and 8 ps of hold. It runs on every routed database and acts when a slack is under one of those
  margins or a slew, capacitance or fanout limit is violated. After the repair it routes again only the nets
  that it touched. Every other wire stays, except on the few nets whose wires from the first route meet a pin
  away from all of its access points: such a wire end stops the router with DRT-1231 when it lies on the edge
  of a worker's box, so those nets are routed again as well (``runs/eco_repair.rst``). The database is
  then extracted again.
- Hold is judged on that extraction. ``repair_timing -hold`` reads the extracted parasitics only until it
  edits a net, and a net whose trial buffer it takes back is estimated from its global route afterwards. In
  route-15 and route-17 it read tap 0's gain RAM write enable at 9.2 ps that way, against 3.3 ps extracted,
  and stopped. A second pass of the ECO therefore reads the extracted ECO database, puts a ``BUFx2`` in front
  of every load still under the hold margin at either corner (``insert_buffer -load_pins``), up to three on
  one net and none that takes the load under the setup margin, and routes those nets in the same way. Its
  database is extracted once more before the final stage. Sign-off's frozen check holds the ECO to sizes and
  buffers, with the clock tree, pins and outline of the routed database.

===============================================  ============  ============  ==============================
gap (runs)                                       setup         hold          taken into the margin
===============================================  ============  ============  ==============================
flow's final slack to sign-off's                 -0.2 to +0.6  -0.1 to 0     0.2 ps and 0.1 ps
(route-05, route-08, route-12)
two runs of one commit, before the flow          0.9 ps        1.0 ps        0.9 ps and 1.0 ps
repeated itself (route-10 to 12)
block alone to the abutted pair (route-01)       none          1.2 ps        1.2 ps of hold
ECO margin, rounded up                           12 ps         8 ps
===============================================  ============  ============  ==============================

- The flow runs on 8 threads, and ``make signoff`` refuses any other count, since two runs are compared
  at that count only (``make compare-builds``).
  ``optimize_mirroring`` stays after detailed placement, where it repeated, and is not run after the tree,
  where it mirrored a few cells differently on every run.

Sizing
------

The first synthesis, with ``MEM_TAPS`` = 3 and the delay-oriented mapping, gave 71,378 cells and 8,511 um2,
and placement with scan and repair 70,375 placed cells (runs ``place-01`` and ``place-04`` in
``runs/runs.csv``). Each tap costs about 5,800 placed cells and one gain-table macro: two taps placed at
64,584 cells. The same RTL mapped for area flow placed at 54,237 cells with three taps, 7,722 um2, and missed
the clock by 23 ps at placement on two short paths (run ``place-02``). We take three taps with the area-flow
mapping, the nearest to 52,000 placed cells: eight macros, and a training basis of nine functions
(45 + 9 = 54 sums). After the clock tree, hold repair and routing, run ``route-01`` held 57,156 placed cells,
52,122 of them logic cells.
