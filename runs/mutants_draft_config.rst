Survivors in the configuration logic
====================================

Three more draws of the mutation check on release 1.1 (``--seed 11``, ``12`` and ``13``) left five survivors
in ``u_config``. Four of them change a value that the interface defines at a port, in cases that the bench
did not drive. We added those cases to the ``chain`` and ``errors`` runs, and each of the four now fails
one of them. The fifth, mutant 97 of seed 12, also changes a port, but only where the clean RTL itself
returns a wrong read word. It stays a survivor, and the fault is listed at the end of this note.

We applied each mutant by hand to a copy of ``rtl/`` and built the bench on it with Verilator, with the
flags that sign-off uses, then ran all eleven runs with ``+period_ns=1``. Each mutant below fails only the
run named in its section. Every run passes on the clean RTL.

=====================  =========================  ====================  ========================
mutant                 behaviour                  run that fails        first failing line
=====================  =========================  ====================  ========================
seed 11, 96            read header during reset   ``chain``             edge 994
seed 12, 97            engine clock gate held on  none                  (survivor)
seed 11, 99            swap before its limit      ``errors``            edge 4875
seed 13, 21            swap done at realignment   ``errors``            edge 5142
seed 13, 109           read length                ``chain``             edge 881
=====================  =========================  ====================  ========================

Mutant 96 of seed 11: read header registered during reset
---------------------------------------------------------

The mutant takes the reset away from ``read_header`` alone, so a read header sampled while the internal
reset is still active is registered anyway. Under Reset in the interface, transfers sampled at edges a + 3
to b + 2 are ignored on every input. A read whose header arrives at b + 2 is therefore never answered,
and its payload words, which arrive after the release, are stray words. They pass east unchanged and each
counts as a dropped packet (Configuration chain).

``reads_across_reset`` in the ``chain`` run holds ``rst_n`` low for 10 edges (975 to 984), lets one read
run into the reset and sends a second read of ``STATUS`` whose header is sampled at b + 2 = 987. After the
release the run reads ``ERROR`` and ``DROP_COUNT`` and expects the packet-drop bit and 8 drops, one for each
stray word. On the mutant the second read is answered, and its slots carry the register values::

    MISMATCH edge 994: cfg_out: expected valid=1 sop=0 data=c3c3, got valid=1 sop=0 data=0000

Hand edit in ``dpd_config.sv``, in the reset branch of the read tracking: ``read_header <= 1'b0;`` became
``read_header <= answer_header;``.

Mutant 97 of seed 12: training engine clock always enabled
----------------------------------------------------------

``read_active`` is held high, so once the reset has ended the training engine's clock gate stays open.
The plan (Training engine) opens the gate only while the engine is armed, busy or serving a chain read.
From our reading of ``dpd_train``, an open gate after a completed run changes nothing that the interface
defines, because the pipeline is then empty and every engine register that loads while the engine is idle
either holds a value that is not used in that state or is loaded again before use. After a reset in the
middle of a run this does not hold. A differential simulation of the clean RTL against the mutant found a
port that differs there, and the clean RTL is the one that is wrong (see Weakness found). We added no run
for this mutant and have no argument for it, so it stays a survivor.

Hand edit: ``assign read_active = read_header || read_live;`` became
``assign read_active = 1'b1 || read_live;``. All eleven runs pass on it.

Mutant 99 of seed 11: a realignment completes every waiting swap
----------------------------------------------------------------

The condition ``swap_waiting && swap_count <= 3'd1`` is stuck at 1, so every realignment completes a
waiting swap at once. Under Block timing and Swap and capture arm, a realignment latches a waiting swap
only if it may latch it, that is, if the realignment's edge is at or after e + 4 - ``inst_id``. A swap whose
last word comes later keeps waiting for the next boundary, and the block that starts at the realignment
keeps the old set.

``swap_before_realignment`` in the ``errors`` run (instance 1) sends a swap to set 1 whose last word is
sampled at 4865, two edges before a realignment at 4867, where its limit is 4868. It reads ``STATUS`` after
the realignment and expects the swap still pending (0x12). The swap then latches at 4899 and the block at
4867 is processed with set 0. On the mutant the status shows it done, and that block comes out of the DAC
with set 1::

    MISMATCH edge 4875: cfg_out: expected valid=1 sop=0 data=0012, got valid=1 sop=0 data=0011
    MISMATCH edge 5036: dac: expected valid=1 i=186 q=f64 (sample of edge 4867), got valid=1 i=062 q=fd8

Hand edit: ``assign swap_complete = realignment && (swap_latched || (swap_waiting && swap_count <= 3'd1));``
became ``assign swap_complete = realignment && (swap_latched || 1'b1);``.

Mutant 21 of seed 13: busy edge left after a swap completed by a realignment
----------------------------------------------------------------------------

``swap_finishing`` keeps the swap busy for the edge B + L, which ends the pending time of a swap latched at
boundary B. The mutant loses the term ``!swap_complete``, so the busy edge stays even when a realignment
has already completed the swap. The interface (Block timing) says that a realignment completes a latched
swap at once and that the status shows it done after the realignment's edge, so a table write whose last
word comes after that edge is taken.

``realignment_at_swap_done`` in the ``errors`` run uses the swap latched at 4899 and realigns at
B + L - 1 = 5067, the last edge at which the swap is pending. A table write to coefficient bin 5 ends at
B + L = 5068. The run expects ``STATUS`` to show the swap pending before the realignment (0x12) and done
after it (0x11), ``ERROR`` to hold only the strobe bit, and the write to land in set 0, the new shadow. A
swap back to set 0 then brings the written coefficient into use for four blocks. On the mutant the write is
dropped::

    MISMATCH edge 5142: cfg_out: expected valid=1 sop=0 data=0001, got valid=1 sop=0 data=0009
    MISMATCH edge 5332: dac: expected valid=1 i=f39 q=1c5 (sample of edge 5163), got valid=1 i=f38 q=1db

Hand edit: ``swap_finishing <= swap_done && !swap_complete;`` became
``swap_finishing <= swap_done && 1'b1;``.

Mutant 109 of seed 13: read length count stuck
----------------------------------------------

Bit 1 of ``read_remaining - 9'd1`` is stuck at 1, so the count of a read's remaining words never falls
below 2 and the read never ends by its length. Before this change none of the 112 reads in the eleven runs
was followed at once by a valid word without ``sop``, and a header or a gap ends the read anyway. The
interface (Configuration chain and Reads) frames a read by its length, and a valid word after the last slot
is a stray word that passes unchanged and counts as dropped.

``read_then_stray_words`` in the ``chain`` run reads two slots from ``DROP_COUNT`` and sends three stray
words on the next edges. It expects them unchanged and three drops in ``DROP_COUNT``. On the mutant they
are filled with the next register values (``INFO`` first)::

    MISMATCH edge 881: cfg_out: expected valid=1 sop=0 data=5a5a, got valid=1 sop=0 data=0302

Hand edit: ``read_remaining <= read_remaining - 9'd1;`` became
``read_remaining <= (read_remaining - 9'd1) | 9'd2;``.

Weakness found: first result word after a reset in the accumulation
-------------------------------------------------------------------

The differential simulation for mutant 97 drove the ``train_late`` stimulus with ``rst_n`` low for three
edges during the run and then read eight words of the result RAM (address 0x800) twice, 200 edges apart,
with no arm in between. On the clean RTL the first read returns a wrong word in slot 0, and the second read
returns the word that the RAM holds. With ``rst_n`` low from edge 15000::

    clean  read 1: 7abe 0180 0000 0000 b418 003d 18f0 ffce
    clean  read 2: 9ac6 0180 0000 0000 b418 003d 18f0 ffce
    mutant both:   9ac6 0180 0000 0000 b418 003d 18f0 ffce

The interface (Reads) says that slot i carries the word at address A + i, and the RAM is not written while
the engine is idle, so both reads must agree. The reset stops the engine in the middle of a pass, but its
multiply-accumulate pipeline still holds a sum write (``stage_kind`` and ``write_pending`` have no reset),
and the clock gate closes as soon as the reset ends. The next opening of the gate, which is the read,
drains that write. The write takes the single port of the result RAM in the edge of slot 0's read, so the
read is lost and the slot returns the RAM's previous output, a word of another sum. With the gate held
open, the pipeline drains right after the reset and both reads agree.

In this stimulus the engine captures from edge 1799, correlates from 2309, accumulates from 10131 and
drains from 24359 to 24365. Resets with ``rst_n`` falling at 17 edges from 10200 to 24355 gave the wrong
slot. Resets falling at 2000, 2400, 5000, 10000 and 10128 (capture and correlation) and at 24358, 24360,
24362 and 24366 (drain and after) did not. A read placed 2,000 edges after the reset at 15000 gave the same
wrong word.

No bench run shows this yet. The interface does not define the result words after a run that a reset
interrupted, so the model cannot give the expected words, and the bench compares every chain word with
the model. A run for it needs a model of a reset while the engine is busy and a bench rule that two reads
of the same training RAM words with no arm between them return the same words. Such a run fails on the
clean RTL, so it also needs an entry in the pending list. The RTL is unchanged.

Figures
-------

=============================  ==========================  ==========================
figure                         before                      after
=============================  ==========================  ==========================
``chain`` run                  878 edges, 623 chain words  1,076 edges, 660 chain words
``errors`` run                 4,833 edges, 1,846 outputs  5,459 edges, 2,040 outputs
RTL simulation, eleven runs    1.032 s                     1.048 s
coverage, lines                99.8% (992/994)             99.8% (992/994)
coverage, branches             99.6% (476/478)             99.6% (476/478)
=============================  ==========================  ==========================

The figures after come from ``signoff run signoff/dpd.toml --only design,bench,coverage``, which passed
14 of 14 bench items. We did not run the mutants check. The hand-applied mutants, the differential
simulation and their scripts are under the build folder and are not part of the repository.
