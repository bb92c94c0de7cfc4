Survivors of seeds 13 and 15: the last pending edge of a swap and the block index reset
======================================================================================

Two mutants survived the mutation check on the twelve bench runs. Mutant 21 of seed 13 changes what the
interface defines at the edge B + L that ends a swap's pending time, in a case that no run drove. We extended
the ``swap`` run with a table write and a swap that end exactly at that edge, and the mutant now fails it.
Mutant 95 of seed 15 moves both sample RAMs to other block addresses, and we found no port value that the
interface defines that it can change. Our miter over the path from the timebase to the output buffer stayed
undecided, so the mutant stays a survivor.

=========  ======================================  ========================  =========================
seed, #    mutant                                  outcome                   first failing line
=========  ======================================  ========================  =========================
13, #21    ``swap_finishing`` never set            caught by ``swap``        edge 3797
15, #95    ``block_index`` reset to 2              survivor, no proof        (none)
=========  ======================================  ========================  =========================

We applied each mutant by hand to a copy of ``rtl/`` and built the bench on it with Verilator and the flags
that sign-off uses, then ran all twelve runs with ``+period_ns=1``.

Seed 13, #21: no busy edge after a latched swap
-----------------------------------------------

The packet parser works on the chain register, so a packet whose last word is sampled at edge e is decided
in the cycle after e, against the swap state after edge e. ``swap_latched`` falls at edge B + L of a swap
latched at boundary B, and ``swap_finishing`` keeps ``swap_busy`` high for the one cycle after it. Sign-off
drew ``!swap_complete`` in ``swap_done && !swap_complete`` stuck at 0, so ``swap_finishing`` is never set
and a packet that ends at B + L sees no swap busy.

The interface (Swap and capture arm) has the swap pending from the edge after its last word until edge
B + L, and drops with ``write_drop`` every table write or swap whose last word is sampled while a swap is
pending. Only a write whose last word is sampled after edge B + L goes to the new shadow set. ``STATUS`` shows
the swap done only after edge B + L. A packet that ends at B + L is therefore dropped, and one that ends at
B + L + 1 is applied. The model gives the same result, because its ``pending`` register is cleared after
edge B + L. In ``swap`` the table writes nearest to a swap's B + L ended at B + L + 4 (the first write that
loads set 0) and B + L + 43.

We extended the ``swap`` run (instance 3) at all three of its swaps:

- The prologue's swap to set 1 latches at 1700. The first table write that loads set 0 ends at B + L + 1
  = 1870 and is applied.
- The swap to set 0 latches at 3556. After the ``write_drop`` of the early write and swap has been cleared
  and read back as 0, a write of coefficient bin 9 (2500, -1800) ends at B + L = 3725. The run expects it to
  be dropped, so ``ERROR`` reads 0x08, and set 1 keeps its bin 9 for the blocks that use set 1 again from the
  third swap on.
- The swap to set 1 latches at 3908. A swap to set 0 ends at B + L = 4077 and is dropped, so the
  ``STATUS`` read that follows shows 0x11 and ``ERROR`` reads 0x08 again.

On the mutant the write lands in set 1 and the swap is accepted. Only ``swap`` fails, with 20 mismatches,
the first of them::

    MISMATCH edge 3797: cfg_out: expected valid=1 sop=0 data=0008, got valid=1 sop=0 data=0000
    MISMATCH edge 4077: dac: expected valid=1 i=018 q=fb6 (sample of edge 3908), got valid=1 i=009 q=fb9
    MISMATCH edge 4086: cfg_out: expected valid=1 sop=0 data=0011, got valid=1 sop=0 data=0013

Hand edit in ``dpd_config.sv``: ``swap_finishing <= swap_done && !swap_complete;`` became
``swap_finishing <= swap_done && 1'b0;``. The other eleven runs pass on it, ``errors`` included.

The configuration survivors note once took this mutant as caught by ``realignment_at_swap_done`` in
``errors``. That hand edit held the term at 1 (``swap_done && 1'b1``), which is a different mutant: it keeps
the busy edge after a realignment has already completed the swap. ``errors`` fails on it at edge 5142 and
``swap`` passes, since no realignment meets a swap in that run.

Seed 15, #95: block index reset to 2
------------------------------------

``block_index`` counts block boundaries modulo 4 and is reset only by reset, not by a realignment. It
selects the block half of the address in the framer RAM and in the output RAM, and nothing else. The mutant
resets it to 2. Every use adds or subtracts a constant (``block_index``, ``frame_block - 1``,
``block_index - 3``), and adding 2 modulo 4 inverts bit 1 and leaves bit 0, so after the first reset the
mutant stores every block two blocks away from where the clean design stores it, in both RAMs, and reads it
back from there. Three registers without a reset hold a block index too (``read_block`` in the framer,
``write_block`` and ``read_block`` in the output buffer). From a power-up state the mutant behaves exactly as
the clean design would with bit 1 of those three registers inverted and the two RAMs' block halves exchanged.

A port value could differ only where the clean design's own output depends on that power-up state or on RAM
words written before the reset. We went through the cases that the interface defines:

- The first block after a reset reads its overlap as zero, by ``ended_restart`` and the block counts, and
  missing slots of a short block are read as zero by the counts. No defined read takes a word from an earlier
  epoch.
- Until the framer's first phase 31 after power-up, its frames are read with the power-up ``read_block``. A
  realignment before that phase, or a reset, leaves such a frame of a cut block or of the idle time before
  the first strobe. Its samples have no accept flag or are discarded by the realignment, and its output RAM
  words go to the block half of that cut block. The next block of the same half (four boundaries later)
  writes its words before it releases them.
- The output buffer loads ``read_block`` from ``block_index`` at the release boundary, which comes with or
  before the first released sample of an epoch, so no released read uses a stale value.

We therefore expect no port value that the interface defines to change. DAC data while ``dac_valid`` is low
can change, and the interface does not define it.

The miter holds the timebase, framer, both transforms, the equalizer and the output buffer twice, clean and
mutant, with every input free in every cycle (reset, strobe, sample valid and data, ``block_set`` and the
coefficient writes) and a start of zeros. The three RAMs of each copy are mapped to registers. It fails when
any timebase output other than ``block_index`` differs, when ``pd_in_valid``, ``pd_in_boundary``,
``pd_in_restart`` or ``pd_in_set`` differs, or when ``pd_in_i`` and ``pd_in_q`` differ while ``pd_in_valid``
is high. The predistorter takes a sample's data and updates its history only with the sample's valid flag,
as the note on the first mutants argues for the gain read, so these are the only outputs of the path that
can reach a port. The nearby mutant inverts bit 1 of the framer's write block alone, so the framer reads
other blocks than it wrote.

The miter has 21,876 registers and 216,042 AND nodes after ``aigmap``. Neither run gave an answer:

===================================  ===========================================================
miter, ``yosys-abc``                 result
===================================  ===========================================================
mutant 95, ``scorr`` then ``pdr``    ``scorr`` unfinished when stopped after 1,500 s
mutant 95, ``pdr`` alone             ``Property UNDECIDED``, timeout at frame 154 (480 s)
nearby mutant, ``bmc3``              no output asserted in 156 frames, timeout (480 s)
===================================  ===========================================================

The nearby mutant's first difference at ``pd_in_*`` needs a full block and the path through both
transforms, about 160 frames, so the bounded run stopped short of it. The miter has therefore not been seen
to fail either.

The mutant stays a survivor. A proof would have to show that a frame read with a stale ``read_block`` never
reaches a released sample, which takes the whole datapath from the framer to the output RAM.

Figures
-------

=============================  ==========================  ==========================
figure                         before                      after
=============================  ==========================  ==========================
``swap`` run                   4,564 edges, 3,407 words    4,564 edges, 3,437 words
``swap`` run, DAC outputs      2,016                       2,016
RTL simulation, twelve runs    2.475 s                     2.274 s (shared machine)
coverage, lines                99.8% (1000/1002)           99.8% (1000/1002)
coverage, branches             99.585% (480/482)           99.585% (480/482)
mutants, seed 13, all          not run here                28 of 30 (2 and 14 survive)
mutants, seed 13, control      not run here                20 of 20
mutants, seed 15, all          not run here                30 of 30
mutants, seed 15, control      not run here                19 of 20 (95 survives)
=============================  ==========================  ==========================

Both columns come from ``signoff run signoff/dpd.toml --only design,bench,coverage``, before and after the
change, and passed 14 of 14 design items, 15 of 15 bench items and 3 of 3 coverage items. The two items
that no run reaches are still the ``default`` arms of the twiddle tables in ``dpd_fft_stage``, and the
branches stay at 99.585%, just under 99.6%. The mutant counts after come from ``signoff run signoff/dpd.toml --only mutants`` with
``--seed 13`` (748 s) and ``--seed 15`` (1,115 s), each on two cores of a loaded machine. The count before for
mutant 21 is caught by ``swap`` (``caught,test=swap`` in its ``mutants.csv``). Mutants 2 (the reset value of
``sample_slot``) and 14 (the equalizer RAM's write clock inverted) survive, and this note does not answer
them. We did not run the mutants check before the change. The hand-applied mutants and the miters are under
the build folder and are not part of the repository.
