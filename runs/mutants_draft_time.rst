Survivors of seeds 11 and 13 in the timebase, the output buffer and the equalizer RAM
=====================================================================================

Seeds 11 and 13 of the mutation check on the RTL of release 1.1 left four more mutants alive: two in the
timebase, one in the output buffer and one at the write clock of the equalizer's coefficient RAM. None of
them changes a value that the interface defines at a port in any case that we could derive from the
specification, so no bench case can catch them, and we added none. The twelve runs and their vectors are
unchanged. For #2 of seed 13 a miter proves this for every bit of the reset constant. For #90 of seed 11 the
miter proves the output buffer's part, but the miter through the predistorter to the DAC pins did not finish,
so the mutant stays a survivor. #101 of seed 11 and #14 of seed 13 change only frames whose samples never
leave. A proof would need the datapath from the framer to the DAC, which we have not built, so both stay
survivors.

=========  ===============  ============================================  ======================================
seed, #    unit             mutant                                        outcome
=========  ===============  ============================================  ======================================
13, #2     timebase         a bit of the reset value of ``sample_slot``   proved for each of the five bits
11, #90    output buffer    ``read_enable`` stuck at 1                    survivor: output buffer proved, the
                                                                          predistorter's miter undecided
11, #101   timebase         ``block_count`` kept through reset            survivor, no proof
13, #14    equalizer RAM    ``wclk`` inverted                             survivor, no proof
=========  ===============  ============================================  ======================================

We applied each mutant by hand to a copy of ``rtl/``, whose files here are those of release 1.1 (commit
987737d), and built the bench on it with Verilator, with the flags and the seed that sign-off uses
(``--x-initial unique``, ``+verilator+seed+1``). Then we ran all twelve runs with ``+period_ns=1``. All
twelve pass on every copy below, and on the clean RTL.

Seed 13, #2: reset value of the sample slot
-------------------------------------------

``sample_slot`` is the ring slot that the framer writes for an accepted sample, and ``sample_accept`` is
the framer RAM's write enable. Both are reset together. The reset value shows only after the reset edges
a + 3 to b + 2 (Reset, in the interface), since the first edge after the reset loads the slot again from the
count. In all of those cycles the write enable is low. The slot reaches nothing but the framer RAM's write
address (bits 4:1) and write mask (bit 0), which the macro ignores while ``wen_in`` is low.

The draw names a bit of the constant without saying which, so we applied each of the five bits
(``sample_slot <= '0;`` became ``sample_slot <= 5'd1;``, ``5'd2``, ``5'd4``, ``5'd8`` and ``5'd16``). Every
one of them is a slot that a block uses. Bit 0 moves only the write mask and bits 1 to 4 only the word
address, so each is a distinct case. All twelve runs pass on each copy.

A miter of ``dpd_timebase`` against each mutant, with every input free in every cycle (``reset``,
``strobe_q``, ``smp_valid_q``, ``block_set``), compares every output in every cycle and ``sample_slot``
while ``sample_accept`` is high. ABC's ``pdr`` proves it from a zero start for each bit, in 6.6 to 14.6 s
(``Property proved``, 408 registers). With the constant that a boundary loads changed instead
(``boundary ? 5'd0 : block_count`` became ``boundary ? 5'd1 : block_count``), the miter fails in frame 1 and
so does the ``workload`` run, because slot 0 of every block is never written::

    MISMATCH edge 1869: dac: expected valid=1 i=ee0 q=e05 (sample of edge 1700), got valid=1 i=000 q=000

Seed 11, #90: output RAM read at every edge
-------------------------------------------

``read_enable`` of the output RAM follows ``release_valid``, so the RAM is read only for a released slot.
Stuck at 1, it reads at every edge. Each released slot still gets its own read at the same edge and
address, and a read changes no entry, so ``pd_in_i`` and ``pd_in_q`` stay the same whenever ``pd_in_valid``
is high. The extra reads change them only in cycles with ``pd_in_valid`` low. The predistorter then carries
those words alongside low valid flags into ``dac_i`` and ``dac_q``, as for mutant 11 of the first check. The
interface gives the DAC data a meaning only while ``dac_valid`` is high, and the training engine takes it
only then (``dac_take``). No value that the interface defines changes, but sign-off counts the DAC data in
every cycle, so its own proof cannot remove the mutant.

Hand edit: in the RAM instance of ``dpd_outbuf.sv``, ``.read_enable (read_enable),`` became
``.read_enable (1'b1),``. The register has no other load.

Evidence:

- A miter of ``dpd_outbuf`` against the mutant, each with the 64x64 macro model and every input free,
  compares ``pd_in_valid``, ``pd_in_boundary``, ``pd_in_restart`` and ``pd_in_set`` in every cycle and the
  sample words while ``pd_in_valid`` is high. ABC's ``scorr`` merges the two RAMs (6,368 registers to 3,285)
  and ``pdr`` then reports ``Property proved``, 57 s in all. With the read enable stuck at 0 instead, the
  miter fails in frame 8, and the ``workload`` run fails with the same first line as above.
- A second miter holds two predistorters with the same inputs, except that the second gets other sample
  words while ``pd_in_valid`` is low. A gain RAM read returns the shared write data of its edge, any gain
  value, and the miter also fails if the two copies read different entries. It compares ``dac_valid`` and
  the DAC data while ``dac_valid`` is high. ``scorr`` merged no registers (2,434), and ``pdr`` had not left
  frame 2 after 640 s. The taps' multipliers make every frame hard: on a predistorter whose delay line shifts
  at every edge, which fails ``workload`` at edge 1873, ``pdr`` stopped at frame 7 after 500 s without a
  counterexample and ``bmc3`` did not finish frame 4 in about three minutes. This miter therefore decides
  nothing, and the mutant stays a survivor.
- Three random differential simulations of the whole macro (60,000 edges each, seeds 1 to 3) compared every
  port in every cycle. ``dac_valid``, the chain and the DAC data with ``dac_valid`` high never differed. The
  DAC data with ``dac_valid`` low differed on 8,754, 7,406 and 7,916 edges.

Seed 11, #101: block count kept through reset
---------------------------------------------

The mutant takes the reset away from ``block_count`` alone (``reset_stage2`` held at 1 in its logic), so
the count of the block that a reset cuts short survives the reset. The timebase idles until the first
strobe S, where the count is loaded again, so acceptance, the slots and the error bits are unchanged. What
changes is the count that S passes on: ``ended_count`` holds the old count from S to S + 32 and
``earlier_count`` from S + 32 to S + 64.

- ``earlier_count`` is used for the overlap of the first block after the reset, which the framer reads as
  zero anyway because that block is marked as a restart (Reset in the interface, Framer in the plan).
- ``ended_count`` is used for the frame that the framer reads from S + 1 to S + 32, the frame of the block
  that ended at S. After a reset there is no such block. The clean RTL reads it as zeros and the mutant
  reads old ring words into it. That frame has no accepted sample, so it has no accept flag, and the release
  logic masks every flag for the first 151 edges after S in any case. Its inverse transform output goes to
  the output RAM words of the block index before S. The fourth block of the new epoch writes those words
  again before any release reads them, since a word is written seven or more edges before its read (Block
  schedule, in the plan). The transforms pair items by the item index, which runs without a break from S
  on, so the frame does not mix with the first block.

A miter of ``dpd_timebase`` alone fails in frame 2, as it must, since the counts do differ. A proof that no
DAC word with ``dac_valid`` high changes would need the framer, both transforms, the equalizer, the output
buffer and the release logic, which we have not built. The mutant stays a survivor.

Hand edit: in the reset branch, ``block_count <= '0;`` became
``block_count <= boundary ? 5'(accept) : block_count + 5'(accept);``.

Nine random differential simulations of 60,000 edges (the three above and six with more realignments and
table writes) held 228 resets, 218 of them followed by a first strobe that passed on a non-zero count, and
2,678 realignments. No port differed in any cycle, not even the DAC data while ``dac_valid`` was low.

Seed 13, #14: coefficient RAM written on the falling edge
---------------------------------------------------------

With ``wclk`` inverted at the coefficient RAM, the macro model writes at the falling edge. The configuration
registers the write pins at the rising edge and holds them for the whole cycle, so the same writes happen,
each half a cycle early. A write is seen earlier only by a read of the same entry at the next rising edge,
which then returns the new word instead of the old one.

The coefficient RAM keeps the two sets at separate addresses ({set, bin}). A table write goes to the shadow
set and is dropped while a swap is pending, and the equalizer reads the set of the block in hand (Swap and
capture arm, in the interface). The row of Requests that meet for a write and a read of one entry concerns
the gain RAMs, whose word holds both sets. The equalizer can read the entry that a write hits only in frames
whose samples never leave:

- after a realignment that completes a latched swap, the blocks before the latching boundary are still in
  the equalizer (up to 76 edges after that boundary) and read the old set, which is now the shadow. Their
  samples were accepted before the realignment, so their outputs are discarded.
- after a reset, the equalizer keeps the set of its last frame (``frame_set`` has no reset) while the
  timebase idles, and may read set 1 while table writes go to set 1. Those frames hold no accepted sample.

No bench case can therefore show the mutant. On silicon the inversion would leave half a cycle from the
configuration registers to the write pins, which is for timing sign-off and not for an RTL bench.

Hand edit, in the RTL copy only: the copy of ``dpd_ram_2p64x64`` got a parameter ``INVERT_WCLK`` (default 0)
and ``.wclk (INVERT_WCLK ? ~clk : clk)``, and ``dpd_equalizer`` sets it to 1 on ``u_ram``, so the framer and
output RAMs are untouched. The macro models in ``tb/models`` are unchanged.

The nine simulations above held 6,981 coefficient writes and three writes that hit the entry being read in
the same cycle. No port differed in any cycle. A proof would need the same datapath as #101 and was not
built, so the mutant stays a survivor.

Figures
-------

No run and no vector changed, so the bench and coverage figures are those of the branch before this note.
``signoff run signoff/dpd.toml --only design,bench,coverage`` on this branch gave:

=========================  ==========================
figure                     value
=========================  ==========================
bench items                15 of 15 passed
latency, throughput        169 cycles, 0.75 per cycle
coverage, lines            99.8% (1000 of 1002)
coverage, branches         99.585% (480 of 482)
=========================  ==========================

The two lines and two branches that no run reaches are the ``default`` items of the twiddle tables in
``dpd_fft_stage``.

Method and what was not done
----------------------------

The hand-applied mutants, the miters and the differential simulations were built in a private folder and
are not part of the repository. The miters use ``read_slang``, ``proc``, ``flatten``, ``memory``,
``setundef -zero -undriven -init``, ``techmap``, ``dffunmap``, ``aigmap`` and ``write_aiger -zinit`` in Yosys,
then ``scorr`` and ``pdr`` in ``yosys-abc``. The zeros must be set before the first ``opt``. With them set
afterwards, a register that is never loaded stays undefined, and ``opt`` folded the whole miter of the
nearby output buffer mutant to a constant 0, a property that no engine could fail. All the results above
come from the corrected flow. Every proof starts from zero in every register.

The differential simulations drive random traffic: strobes with realignments at random phases and missing
strobes, resets of 1 to 40 cycles in mid-traffic, sample valid on 80% of the cycles, table writes, swaps and
reads (mostly to this instance), and random feedback. They sample the input sequences at random and do not
cover them all. For #101 and #14 they and the arguments are all the evidence, and for #90 they are the
evidence beyond the output buffer. We did not run the mutants check.
