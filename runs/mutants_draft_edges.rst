Survivors of seeds 14 and 15: requests while idle, control and arithmetic mutants
================================================================================

Seeds 14 and 15 of the mutation check left seven mutants alive on the eleven bench runs. One of them changes
what the interface defines, and we added a twelfth run, ``idle``, that catches it. For two others (#92 of seed
14 and #0 of seed 14) a miter shows that no port changes, and for a third (#8 of seed 14) a combinational
equivalence check of the pipeline does. The other three (#10 and #3 of seed 14, #95 of seed 15) stay
survivors: they change ports only in states or data that the interface leaves undefined, and we have no proof
that rests on the interface alone.

=========  =====  ================================================  ==================================
seed, #    draw   mutant                                            outcome
=========  =====  ================================================  ==================================
15, #21    all    ``align`` without a strobe                        caught by ``idle``
14, #92    ctrl   bit 1 of ``packet_position`` held at 0            proved: no port changes
14, #0     all    digit 3 of an inverse stage 2 twiddle             proved: no port changes
14, #8     all    digit 5 of the real coefficient                   proved: no port changes
14, #10    all    the ``reset`` net (alias ``u_config.reset``)      survivor, undefined data only
15, #95    ctrl   ``block_index`` reset to 2                        survivor, no proof
14, #3     all    ``keep`` held at 1 in the output buffer           survivor, no proof
=========  =====  ================================================  ==================================

Figures
-------

All twelve runs pass on the clean RTL. Coverage is what it was with eleven runs, since the new run reaches no
line or branch that the others miss.

==========  ======================  ======================
figure      eleven runs             twelve runs
==========  ======================  ======================
lines       99.8% (992 of 994)      99.8% (992 of 994)
branches    99.6% (476 of 478)      99.6% (476 of 478)
==========  ======================  ======================

The twelve-run figures are from ``signoff run signoff/dpd.toml --only design,bench,coverage``, which took
1.23 s of RTL simulation for all runs. The two lines that no run reaches are the ``default`` items of the
twiddle tables in ``dpd_fft_stage``. The ``idle`` run has 34,711 edges, 336 DAC outputs and 1,766 chain words,
most of them the 32,000 cycles that the interface allows the training engine after its captures.

Seed 15, #21: timebase aligned without a strobe
-----------------------------------------------

``align`` in ``dpd_timebase`` is ``strobe_q && !timebase_aligned``. With ``strobe_q`` held at 1 the idle
timebase makes a boundary in every cycle, so ``block_start`` pulses while no strobe has come.

The interface says that the timebase idles after reset until the first strobe, and that a swap or an arm is
latched at the first block boundary at or after edge e + 4 - k (Block timing, Swap and capture arm). No run
sent a swap or an arm while the timebase idled. The runs start their strobes 25 cycles after reset, and the
swap of each prologue follows its table writes, long after that.

``run_idle`` (instance 1) loads set 1 and sends a swap to set 1, an arm and two ``FB_DELAY`` writes (12, then
37) while the timebase idles, with four samples and feedback words in between. The first strobe comes 430
cycles after the swap. STATUS is read in the first accepted cycle after reset and three times while idle
(``pending`` and ``busy`` set, ``aligned`` and ``active_set`` clear), then at B + L - 6 and B + L + 2 around
the swap's completion. The engine captures from B + L with the ``FB_DELAY`` of the first boundary (37, lag
-6), and after the run the status, ``LAG`` and the first twelve words of both captures are read back.

The mutant latches the swap in the idle stretch and fails the first idle STATUS read after its completion::

    MISMATCH edge 1943: cfg_out: expected valid=1 sop=0 data=0006, got valid=1 sop=0 data=0005

The ``LAG`` read and the captured feedback also differ, since the arm is latched early with ``FB_DELAY`` 12.

Seed 14, #92: packet position held below 2
------------------------------------------

Bit 1 of the value that ``packet_position`` takes outside header words is held at 0, so the position runs
0, 1, 0, 1 over the payload instead of stopping at 2. Every packet whose third word is its last (a table
write) then reloads ``packet_table`` and ``packet_address`` from that word, at the same edge that registers
the write. The write's enable, index, set and data are registered from the values before that edge, and no
later packet uses ``packet_table`` or ``packet_address`` before its own first payload word reloads them. The
only outputs of ``dpd_config`` that change are the table write address and data while no write enable is
high, which the RAMs ignore.

A miter of ``dpd_config`` against the mutant, every input free in every cycle, compares every output in every
cycle and the table write address and data while a write enable is high. ABC's ``pdr`` proves it from a zero
start in 72 s (``Property proved``, 368 registers, an invariant of 1,115 clauses at frame 139). With bit 0
held at 0 instead, the write data is never loaded and the miter fails at frame 5 in 0.3 s.

Seed 14, #0: twiddle digit of the inverse transform
---------------------------------------------------

The rotators multiply by constant twiddles, recoded as radix-4 Booth digits (The Serial Commutator FFT,
Section IV-A, for the half rotator and its multiplexing of the real and imaginary products). The mutant drops
the exception that turns the digit triple 111 into +0, so that triple would give the digit -0, in the
recoding of -sin for digit 3 (bits 7:5) in stage 2 of the inverse transform.

Stage 2 uses only even twiddle phases, so that recoding only sees -3135, -5793 and -7568, whose bits 7:5 are
110, 010 and 011. The triple 111 never occurs, and the digits are the same for every input. Even where the
triple occurred, -0 would give the same product: its row is the one's complement of zero, one below the row
of +0, and the sign bit that completes every negative row adds that one back at the same weight.

A miter of ``dpd_fft_stage`` (``STAGE`` 2, ``INVERSE`` 1) against the mutant, every input free, compares the
outputs in every cycle. ``pdr`` alone did not finish in 600 s. ``scorr`` merges all 387 registers in pairs by
induction, and ``dprove`` reports ``Networks are equivalent``. With the digit's negative bit held at 0
instead, ``dprove`` reports the output asserted in frame 3.

Seed 14, #8: coefficient digit of the equalizer
-----------------------------------------------

The same exception is dropped for digit 5 (bits 11:9) of the real part of the equalizer coefficient, which
feeds both products of Y = X C (Equalizer, in the plan). Any coefficient with bits 11:9 set reaches it, for
example 4000, so the digit does change in normal use. The product does not, for the reason above: the row of
-0 is 2^10 below that of +0, the sign bit adds 2^10, and the carry-save tree and final adder keep the sum
modulo 2^30, from which the rounding and saturation are taken.

The sequential miter of ``dpd_equalizer`` did not finish (``pdr`` 600 s, ``dprove`` undecided after 144 s),
because it would have to relate two carry-save forms of one product. The equalizer is a feed-forward pipeline
apart from its coefficient RAM, and every input reaches each output through one fixed number of registers.
So we cut the RAM (its read data a free input), replaced every register by a wire, and compared the clean and
mutant functions with ABC's ``cec``: ``Networks are equivalent`` in 15 s. With the digit's negative bit held
at 0 instead, ``cec`` fails on four output bits at once.

Seed 14, #10: the reset net
---------------------------

The label names ``u_config.reset``, but it is the one ``reset`` net of the flattened design. After Yosys's
optimization, every register with a synchronous reset takes ``reset_stage2`` directly, and only two cells
still read the net: the clear of the predistorter's ``history_valid`` and the opening of the training
engine's clock gate during reset (``gate_enable = clock_enable | reset``). The mutant removes both.

- The history clear is repeated by the restart mark, which reaches the predistorter before the first sample of
  every block after a reset. In six random differential simulations (60,400 edges each, 32 to 55 resets and
  101 to 138 realignments per seed) no control output, chain word or DAC word with ``dac_valid`` high
  differed. DAC data with ``dac_valid`` low differed on 4,792 to 7,955 edges per seed.
- With the gate held open, a reset longer than one cycle lets the engine's pipeline drain. Without it the
  pipeline stops at the first reset edge and finishes its result RAM writes at the next chain read, where they
  can meet the read. In the ``train_late`` stimulus, a reset of 8 cycles late in the last accumulation pass
  (and one of 2 cycles), followed by a read of the result RAM, changed the first slot (``0dca`` against
  ``8c4f`` and ``36ee``). The interface does not say what the result RAM holds after a
  run that a reset cut short.
- From a power-up state with the gate closed and the engine's state register not idle, the reset does not
  make the engine idle. From random start 1 the mutant sets ``train_done`` with no arm (STATUS ``0x18`` in
  the ``chain`` run), while sign-off starts from all ones, where the gate is open at the first reset edge.

Since a port does change for some input sequence, no miter can pass. The mutant stays a survivor. It could be
caught only if the interface defined the training RAMs after a run cut short by reset.

Seed 15, #95: block index reset to 2
------------------------------------

``block_index`` resets to 2 instead of 0. The framer and the output buffer address their RAMs by it, and both
only ever read back what they wrote in the same epoch, at an offset that the reset value does not change. The
first block after a reset reads its overlap as zero by the counts, not from the RAM.

In the six simulations no port differed while ``block_index`` differed on 60,396 edges per seed. A miter of
the timebase and framer is not enough: it fails at frame 17, where a realignment comes before the first
phase 31 and a frame of the cut block is read with the framer's old ``read_block``. That frame's outputs are
masked by the release logic, so a proof would need the whole path to the DAC, which we have not built. The
mutant stays a survivor.

Seed 14, #3: overlap written to the output RAM
----------------------------------------------

With ``keep`` held at 1 the output buffer also writes frame items 0 to 7, the overlap, into slots 24 to 31 of
the block, that is words 12 to 15. The read pointer restarts at each delayed boundary and advances once per
accepted sample, of which a block has at most 24, so those words are never read. In the six simulations no
port differed while the write enable differed on about 14,600 edges per seed.

A miter of the timebase and two output buffers with the item index free fails at frame 159: in the first
cycle after power-up the mutant writes word 0 from its power-up address register, and the free index never
writes that word before it is released. With the index carried by the framer, transforms and equalizer as in
the macro, ``pdr`` was still undecided after 1,400 s, at frame 99. The mutant stays a survivor.

Method and what was not done
----------------------------

The hand-applied mutants, the miters and the simulations were built under ``build/`` and are not part of the
repository. The miters use ``read_slang``, ``proc``, ``flatten``, ``memory``, ``dffunmap``, ``techmap``,
``setundef -zero -undriven -init``, ``aigmap`` and ``write_aiger -zinit`` in Yosys, then ``pdr`` or
``dprove`` in ``yosys-abc``. The equalizer's check cuts the coefficient RAM and replaces the registers by wires
before ``cec``, which is sound only because its pipeline has no loop outside the RAM and a single latency from
each input to each output. ABC's arithmetic checker ``&acec`` reported a difference on the equalizer, but
Yosys's ``eval`` gives both netlists the same outputs at its input pattern, so we did not use it.

Every proof starts from zero in every register. The simulations sample the input sequences at random, and for
#10, #95 and #3 they and the arguments are all the evidence.
