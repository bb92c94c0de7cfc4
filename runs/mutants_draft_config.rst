Survivors in the configuration logic
====================================

Three more draws of the mutation check on release 1.1 (``--seed 11``, ``12`` and ``13``) left five survivors
in ``u_config``. Four of them change a value that the interface defines at a port, in cases that the bench
did not drive. We added those cases to the ``chain``, ``errors`` and ``swap`` runs, and each of the four now
fails one of them. The fifth, mutant 97 of seed 12, changed a port only where the RTL of release 1.1 itself
returned a wrong read word after a reset in the middle of a training run. The ``errors`` run now drives that
case and fails on the RTL of release 1.1, which is listed as a miss at the end of this note. With the
engine's pipeline reset at reset, mutant 97 changes no port that our runs show, and it stays a survivor.

We applied each mutant by hand to a copy of ``rtl/`` and built the bench on it with Verilator, with the
flags that sign-off uses, then ran all eleven runs with ``+period_ns=1``. Each mutant below fails only the
run named in its section, with the same line on the RTL of release 1.1 (commit 987737d) and on the RTL of
commit c668141, which resets the engine's pipeline. Mutant 21 is the exception: it was checked later, on the
RTL of main with twelve runs only, as its section says. On the clean RTL of commit c668141 every run passes. On
the clean RTL of release 1.1 every run but ``errors`` passes.

=====================  =========================  ====================  ========================
mutant                 behaviour                  run that fails        first failing line
=====================  =========================  ====================  ========================
seed 11, 96            read header during reset   ``chain``             edge 994
seed 12, 97            engine clock gate held on  none                  (survivor, no proof)
seed 11, 99            swap before its limit      ``errors``            edge 4875
seed 13, 21            no busy edge at B + L      ``swap``              edge 3797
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
The plan (Training engine) opens the gate only while the engine is armed, busy or serving a chain read, so
the mutant changes only when the engine's registers and RAMs are clocked.

On the RTL of release 1.1 the mutant changed a port after a reset in the middle of the sums. The clean RTL
returned a wrong result word there and the mutant the right one, because its open gate drains the pipeline
right after the reset (see the miss at the end of this note). The ``errors`` run now fails on the clean RTL
of release 1.1 and passes on the mutant. On the RTL of commit c668141, where the reset empties the
pipeline, all eleven runs pass on the mutant.

We tried to prove that the mutant changes no port on the RTL of commit c668141. The miter holds
``dpd_config`` and ``dpd_train`` twice, the clean pair and the mutant pair, with every input of the pair
free in every cycle and a start of zeros. The pair drives every path from ``read_active`` to a port, since
the engine's outputs go only to ``dpd_config``. The clock gate is an ICG whose latch is open while
``core_clk`` is low, and its enable (``clock_enable | reset``) and ``scan_en`` settle before the rising edge.
A register on the gated clock therefore loads at a rising edge exactly when the enable or ``scan_en`` was high
before it, and the proof copy of ``dpd_train`` turns each such register into one on ``core_clk`` with that
enable. The two RAMs act only on a clocked edge with the chip enable high, and we kept them out of the
state. A read returns the tracked word when it reads address A, a free constant, and a free value otherwise,
the same value to both pairs when both read the same address in the same edge. The miter fails when a port
of the pair differs in any cycle, or when both pairs read the same address in the same edge and get
different words. Every run of the real pairs is a run of this model, with A the first address at which
their reads disagree, so a proof on it would hold for the real RAMs. A second miter instead requires the RAM
pins of both pairs to agree at every access, with a free read word.

=====================================  =========================================================
miter                                  ``pdr`` in ``yosys-abc``
=====================================  =========================================================
mutant 97, every port                  undecided after 1,200 s (frame 173), also after ``scorr``
mutant 97, every RAM pin in lock-step  fails at frame 176 (75 s, after ``scorr``)
``read_live`` stuck at 0, every port   fails at frame 8 (7.7 s), ``cfg_out_data`` 0200 against 0000
=====================================  =========================================================

The nearby mutant keeps the gate open only for the read's header, so a RAM slot of the read comes back as
zero. The counterexample of the lock-step miter, replayed in simulation, is a one-cycle reset during a
capture with a feedback word waiting for the capture RAM (see the weakness at the end of this note). The
clean pair writes the word at the next opening of the gate, and the mutant right after the reset. No port
differs up to that frame. Since the proof on the ports did not finish, mutant 97 stays a survivor.

Hand edit: ``assign read_active = read_header || read_live;`` became
``assign read_active = 1'b1 || read_live;``. All eleven runs pass on it, on both RTLs.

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

Mutant 21 of seed 13: no busy edge after a latched swap
-------------------------------------------------------

Sign-off drew ``!swap_complete`` in ``swap_done && !swap_complete`` stuck at 0, so ``swap_finishing`` is
never set and the swap is not busy in the cycle after edge B + L, in which a packet whose last word is
sampled at B + L is decided. The interface (Swap and capture arm) keeps the swap pending until edge B + L,
so such a table write or swap must be dropped with ``write_drop``. No run ended a packet there.

The ``swap`` run now ends a coefficient write at B + L = 3725 of the swap latched at 3556 and a swap at
B + L = 4077 of the swap latched at 3908, and expects both to be dropped. On the mutant the write lands in
set 1 and the swap is accepted::

    MISMATCH edge 3797: cfg_out: expected valid=1 sop=0 data=0008, got valid=1 sop=0 data=0000
    MISMATCH edge 4086: cfg_out: expected valid=1 sop=0 data=0011, got valid=1 sop=0 data=0013

Hand edit: ``swap_finishing <= swap_done && !swap_complete;`` became
``swap_finishing <= swap_done && 1'b0;``. Only ``swap`` fails, on the RTL of main with twelve runs. The
survivors note of seeds 13 and 15 gives the case in full.

Note on a different mutant, the same term stuck at 1. An earlier version of this section took mutant 21 as
caught by ``realignment_at_swap_done`` in the ``errors`` run, but its hand edit was
``swap_finishing <= swap_done && 1'b1;``. That mutant keeps the busy edge even when a realignment has
already completed the swap, so a table write that ends at B + L after a realignment at B + L - 1 is dropped.
``realignment_at_swap_done`` uses the swap latched at 4899, realigns at 5067 and ends a write to coefficient
bin 5 at 5068. It expects ``STATUS`` 0x12 before the realignment and 0x11 after it, only the strobe bit in
``ERROR``, and the write in set 0, which a swap back to set 0 brings into use for four blocks. On the
stuck-at-1 mutant ``errors`` fails and ``swap`` passes::

    MISMATCH edge 5142: cfg_out: expected valid=1 sop=0 data=0001, got valid=1 sop=0 data=0009
    MISMATCH edge 5332: dac: expected valid=1 i=f39 q=1c5 (sample of edge 5163), got valid=1 i=f38 q=1db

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

Miss: result word lost after a reset in the sums
------------------------------------------------

The interface (Reset) says that a reset during a training run ends the run, that nothing is written to the
capture or result RAM after edge a + 3, and that two reads of the same words with no arm between them return
the same data. The model does not give those words. A line of ``cfg.hex`` can therefore mark a chain word as
not given. The bench remembers the word that it sees there under a key, and a later line holds the word that
it sees to the remembered one. A compare with a key that no earlier line remembers is a vector error.

``reset_during_training`` in the ``errors`` run arms the engine with the amplifier's feedback at a lag of 5.
The captures are complete at C = 5864, and ``rst_n`` is low for the single edge C + 13,950 = 19814, in the
middle of the sums. From b + 3 = 19818 the run reads the result RAM from 0x803 (221 slots) and 16 words of
each capture, then the same three reads again from 200 edges later, and then ``STATUS``, which shows
``train_busy`` and ``train_done`` low and ``LAG`` at 0. A second run is ended by a one-cycle reset 100 edges into its capture
(``rst_n`` low at 20920), and is read the same way. A third run, with a lag of 12, completes and its results
are read as the model gives them. On the RTL of release 1.1 the second result read after the first reset
disagrees with the first::

    MISMATCH edge 20297: cfg_out: expected valid=1 sop=0 data=5ddf (the word under key 1, read at edge 19826), got valid=1 sop=0 data=f88f

Slot 1 of the first read (address 0x804) returned 5ddf, the word of address 0x800, and the second read
returned f88f. The reset leaves a sum's write in the engine's pipeline (``stage_kind`` and ``write_pending``
have no reset), and the gate closes as soon as the reset ends. The read reopens the gate, the write takes
the single port of the result RAM in the edge of a slot's read, and the slot returns the RAM's previous
output. The run passes with the engine's pipeline reset at reset (commit c668141). That RTL change is not
on this branch, so ``errors`` stays a failing run here until it is merged.

Whether the first read shows the lost word depends on the reset's edge. A private simulation moved a
one-cycle reset over the 130 edges from C + 13,871 to C + 14,000. A first read from 0x800 showed a wrong
word for 57 of them, and a read from 0x803 for 85, since its second slot starts the next sum. Our first
choice, a reset at C + 14,000, fell between the sums of a pass, left no write in flight, and passed on the
RTL of release 1.1.

Weakness found: capture word written after a one-cycle reset
------------------------------------------------------------

On the RTL of commit c668141, a one-cycle reset during a capture can fall in the edge in which a pair of
feedback samples waits for the capture RAM (``feedback_pending``). The reset returns the engine to idle in that
one edge, the gate closes, and the word is written at the next opening of the gate, after edge a + 3. In
the ``errors`` run this happens at the second reset, and the word is written at edge 20926, the first gated
edge of the read whose header is sampled at 20924. The first RAM access of a read comes one edge later, so
neither read in the run sees a difference, and the run passes. This does not meet the interface's rule that
nothing is written after a + 3. We have no proof that no port can show it.

Figures
-------

=============================  ==========================  ==========================
figure                         before                      after
=============================  ==========================  ==========================
``chain`` run                  878 edges, 623 chain words  1,076 edges, 660 chain words
``errors`` run                 4,833 edges, 1,846 outputs  54,158 edges, 2,910 outputs
RTL simulation, eleven runs    1.032 s                     0.794 s (shared machine)
coverage, lines                99.8% (992/994)             99.8% (1000/1002)
coverage, branches             99.6% (476/478)             99.585% (480/482)
=============================  ==========================  ==========================

The figures after come from ``signoff run signoff/dpd.toml --only design,bench,coverage`` on a copy of this
branch with ``dpd_train.sv`` of commit c668141, which passed 14 of 14 bench items. The counts differ from
before because that RTL has two more lines and four more branches. The two uncovered items are the same
``default`` arms of ``dpd_fft_stage``, and 480 of 482 branches is 99.585%, a little above the 99.582% of
476 of 478. The ``errors`` run takes 54,158 edges, 0.4 s, because two of its three training runs wait for
the sums. We did not run the mutants check. The hand-applied mutants, the differential simulations, the
miters and their scripts are under the build folder and are not part of the repository.
