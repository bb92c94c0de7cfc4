Survivors 10, 13, 102 and 109 of seed 14
========================================

On the RTL of commit 2ea40b1, which empties the training engine's pipeline at reset, the mutation check with
``--seed 14`` catches 25 of the 30 mutants drawn over all modules, one short of the bar of 85%. We looked at
four of the survivors, all in the training engine, against the interface specification. None of them changes
a value that the interface defines at a port, for any input sequence that starts from reset, so no bench run
was added and the vectors are unchanged. The draw therefore still misses its bar.

For three of the four a miter proves that no port changes, for mutant 109 with an assumption on the read
timing of ``dpd_config`` that is proved on its own. We could not show that proof failing on a nearby mutant
of the same term. The fourth, mutant 10, stays a survivor. We found a port change only when the macro powers up
with the engine running and its clock gate closed, which the bench cannot set, and we have no proof that
no port changes otherwise.

=========  ===============================================  =====================================
#          mutant                                           outcome
=========  ===============================================  =====================================
102        ``result_load`` loaded at every engine edge      proved: no port changes
13         result RAM address bit 6 stuck at 1 at the pin   proved: no port changes
109        output reads past step 223 of the correlation    proved with an assumption (see below)
10         the ``reset`` net (alias ``u_config.reset``)     survivor, no proof
=========  ===============================================  =====================================

Figures
-------

Nothing in ``rtl/``, ``tb/``, ``model/`` or ``tests/`` changed, so the figures are those of the tree as it
came from main. They are from ``signoff run signoff/dpd.toml --only design,bench,coverage``, which passed 14
of 14 design items and 15 of 15 bench items (all twelve runs), with 2.6 s of RTL simulation for the twelve runs.

=============================  ============================
figure                         value
=============================  ============================
bench runs passed              12 of 12
coverage, lines                99.8% (1000 of 1002)
coverage, branches             99.585% (480 of 482)
=============================  ============================

The two uncovered lines are the ``default`` items of the twiddle tables in ``dpd_fft_stage``. We did not run
the mutants check again, since no test was added.

Method
------

Each miter holds the clean ``dpd_train`` and the mutant side by side, with every input of the module free in
every cycle and a start of zeros in every register. The proof copies are made by a script from
``rtl/dpd_train.sv``:

- A register on ``engine_clk`` becomes a register on ``clk`` that loads only when ``gate_enable | scan_en`` is
  high. The clock gate's latch is open while ``clk`` is low, so the gated clock has a rising edge exactly when
  that enable is high before the edge of ``clk``.
- The pins of the capture and result RAMs are brought out. At the top, each RAM keeps the read port of its
  macro model (``tb/models``): the read word changes only at a read and holds otherwise. Two reads of
  corresponding words in the same edge return one free value, and any other read returns a free value of its
  own. The miter fails when the two copies write different words or different data, so from the zero start
  the two RAMs always hold corresponding contents, and the free values cover every content that they can
  hold.

The miter fails when any output of the module differs in any cycle (``train_busy``, ``train_done``,
``train_lag``, ``read_data``). Since the engine's outputs go only to ``dpd_config``, a proof on the module
covers every port of the macro. Before the proof, every register of the mutant except those named below takes
the value of its twin in the clean copy, and the miter also fails when the two next-state values of any such
register differ. The miter then fails at the first edge at which the two full copies would disagree, so a
proof of it proves the full two-copy miter. The proofs use ``read_slang``, ``proc``, ``flatten``,
``dffunmap``, ``setundef -zero -undriven -init``, ``techmap``, ``aigmap`` and ``write_aiger -zinit`` in Yosys,
then ``pdr`` in ``yosys-abc``. With the clean copy on both sides, ``pdr`` proves the miter in 0.8 s.

Mutant 102: result word loaded at every edge
--------------------------------------------

``result_load <= read_result || result_read;`` (``dpd_train.sv`` line 546) is stuck at 1, so
``result_word`` takes the result RAM's read word at every edge of the engine clock, not only in the edge
after a read.

The read word of the macro changes only at a read, and every read of the result RAM sets ``result_load`` in
the same edge, whether it comes from a chain read or from the sums. So at the edge after every read both
designs load the new word, and between reads the mutant loads the word that the clean design already holds.
From a zero start, and from any start after the first read, the two ``result_word`` registers are equal in
every cycle, and nothing else reads ``result_load``. Sign-off's own proof cuts the macro out, so its read word
is free in every cycle, and there the mutant does change ``result_word``.

Hand edit: ``result_load <= read_result || result_read;`` became ``result_load <= 1'b1;``. With
``result_load`` and ``result_word`` kept apart, ``pdr`` proves the miter in 2.5 s (``Property proved``, an
invariant of 669 clauses at frame 3). With ``result_load`` stuck at 0 instead, the word is never loaded and
the miter fails at frame 2, where a chain read of the result RAM returns zero.

Mutant 13: result RAM address bit 6 stuck at 1
----------------------------------------------

Bit 6 of ``addr_in`` of the result RAM macro is stuck at 1, so every write and every read goes to word
64 + a instead of word a.

With three taps the engine writes and reads sums 0 to 53 only. ``sum_read_index`` and ``sum_write_index`` are
cleared when the sums start and wrap after 53, and a chain read reaches the RAM only for an address whose sum
index is at most 53 (``read_result``). Result words past the last sum read as 0 without a RAM access, as the
interface requires. Bit 6 is therefore 0 at every access of the clean design, and the mutant uses the upper
half of the macro exactly as the clean design uses the lower half. The two can differ only in words that no
run has written since power-up, which the interface leaves undefined.

The miter takes word a of the clean RAM and word a | 64 of the mutant's RAM as corresponding words, and fails
when the clean design accesses a word with bit 6 set. It also requires both sum indices to stay at or below
53. With every register shared (the mutant is on the pin alone), ``pdr`` proves it in 0.9 s (``Property
proved``, an invariant of 230 clauses at frame 6). With bit 5 stuck at 1 instead, the miter fails at frame 0,
where a chain read of sum 32 reaches the RAM. That nearby mutant changes ports: applied by hand to
``dpd_ram_1p128x64.sv`` (``.addr_in (address | 7'h20)``), it fails ``train_early``, ``train_late`` and
``errors``, the first with::

    MISMATCH edge 34483: cfg_out: expected valid=1 sop=0 data=9e4e, got valid=1 sop=0 data=fd0d

Mutant 109: output reads past the last correlation term
-------------------------------------------------------

The term ``step <= 8'd223`` of ``correlate_output_read`` is stuck at 1, so in every lag of the correlation the
engine also reads the output side of the capture RAM at steps 225 to 235. These six reads advance
``output_index`` from 120 to 126 and load ``output_word`` with words 120 to 125.

The last term of a lag is issued at step 227 from ``output_spare``, which takes ``output_word`` at step 226,
when it still holds word 119 in both designs. The extra words reach ``output_word`` from step 227 on, after
the last use. At the end of the lag ``output_index`` returns to 8, and the next lag reloads ``output_word`` at
step 2, before its first term at step 4. After lag 16 the first accumulation pass reads it again at step 2,
and the sums use it from step 20. A chain read of the capture RAM loads it before ``read_data`` takes it. The
extra reads write nothing, and a reset in those steps returns the engine to idle, where ``output_index`` and
``output_word`` are not used until they are loaded again. We found no input sequence in which a port changes.

The extra reads leave the mutant's capture read word different from the clean one, and that difference can
outlast the run. A reset in those steps, then a second run cut by a one-cycle reset while a feedback pair waits
for the RAM (``feedback_pending``), leaves both designs idle with the pair still to be written and with
different read words. If a chain read of the capture RAM met that write in one edge, the write would take the
port, both designs would load their old read words into ``output_word``, and ``read_data`` would differ. In
the macro this cannot happen, because ``dpd_config`` raises ``read_enable`` only after an edge at which
``read_active`` already held the gate open, and at that edge the waiting pair is written. A miter of
``dpd_train`` alone, with ``read_enable`` free, does not know this.

We ran the miter with ``output_index``, ``capture_load`` and ``output_word`` kept apart, first as it stands and
then with a requirement that they differ only in those steps, in setup, in the first steps of a pass and
while the engine is idle or capturing. ``pdr`` was undecided after 900 s (frame 207) and 1,200 s (frame 120).
We then assumed the read timing above in the miter, and proved it separately on ``dpd_config`` with the
engine's ``clock_enable`` register and every input free (``Property proved`` in 0.03 s, while a read enable
with no such condition is reached at frame 4).

With that assumption and the requirement above, ``pdr`` proves the miter in 239 s (``Property proved``, an
invariant of 2,687 clauses at frame 57). With the assumption alone it proves the miter in 1,072 s (an
invariant of 4,647 clauses at frame 102). The assumption does not hide chain reads: in the same miter,
``result_load`` stuck at 0 still fails at frame 3. We did not show the miter failing on a nearby mutant of
the same term. Any change there acts only in the correlation, after a capture of 256 samples, so its
counterexample lies beyond frame 600, and ``bmc3`` reached frame 40 in 70 s. The nearest such mutant,
``step <= 8'd221``, passes ``train_early``, ``train_late``, ``errors`` and ``idle`` when applied by hand. It
changes only the terms n = 238 and 239 of each correlation, and in these runs that does not move the lag.

Hand edit: ``assign correlate_output_read = state == CORRELATE && step[0] && step <= 8'd223;`` became
``... && step[0] && 1'b1;``.

Mutant 10: the reset net
------------------------

The label names ``u_config.reset``, but it is the one ``reset`` net of the flattened design. After
optimization only two cells read it: the clear of the predistorter's ``history_valid`` and the opening of the
engine's clock gate during reset (``gate_enable = clock_enable | reset``). We applied both by hand to a copy of
``rtl/``: ``if (reset || restart_3)`` became ``if (restart_3)`` in ``dpd_predistorter.sv`` and
``gate_enable = clock_enable | reset`` became ``gate_enable = clock_enable | 1'b0`` in ``dpd_train.sv``. All
twelve runs pass on that copy, built with Verilator and run from a zero start. The analysis of the earlier note was made on the RTL before the pipeline reset,
so we made it again on commit 2ea40b1.

- The history clear is repeated by the restart mark, which reaches the predistorter with the first delayed
  boundary after a reset and before any sample accepted after it. Without the clear, only the DAC data while
  ``dac_valid`` is low can change.
- Whenever the engine is not idle, ``train_busy`` is high, so ``clock_enable`` is high at the first reset edge
  (a + 3) and the gate is open there without the reset's help. At that edge the engine returns to idle and
  ``stage_kind``, ``write_pending`` and ``run_complete`` are cleared in both designs, so the result RAM
  gets no late write. What the mutant loses is the remaining reset edges of a longer reset. There the clean
  engine, now idle, clears ``feedback_pending``, the window counters and the read pipeline, and it writes a
  feedback pair that waited for the capture RAM at a + 3. The mutant does the same at the next opening of its
  gate, which is the arm or the header of a chain read. The read's first RAM access comes one edge after the
  gate opens, and the pair goes to the same word with the same data, so no read sees a difference.
- From a power-up state with the gate closed and the engine not idle, the mutant leaves the engine running
  through reset, and a later read can show ``train_done`` with no arm. A bench cannot set that state, and the
  mutants check runs from all ones where the clean runs pass from there, so ``clock_enable`` is high and the
  gate opens at the first reset edge.

We did not build a proof. It would need ``dpd_config`` and ``dpd_train`` together to keep the engine's
inputs legal, and the predistorter with the delay line for the history clear. The miter of ``dpd_config``
and ``dpd_train`` for the earlier mutant 97 was still undecided after 1,200 s. The mutant stays a survivor.

Weakness found
--------------

The interface (Reset) says that nothing is written to the capture or result RAM after edge a + 3 of a reset
during a training run. On the clean RTL, a reset of two cycles or more during a capture writes a feedback pair
that waits for the RAM at a + 3 (``feedback_pending``) at edge a + 4, since the engine is idle there and the
gate is still open. The earlier note found the same write after a one-cycle reset, at the next opening of the
gate. The word and the data are the ones that the capture would have written, and a read can never see the
word before the write, so no port shows it. No run fails on it. We found it by reading the RTL and did not
simulate it.

What was not done
-----------------

The proof copies, miters and hand-applied mutants are under the build folder and are not part of the
repository. The miters cover ``dpd_train`` alone and leave the RAM contents free, which covers the macro
models' contents but not their power-up state, so a proof says nothing about words that no run has written.
The proofs start from zero in every register. The proof of mutant 109 rests on the read timing of
``dpd_config``, which was proved with a copy of the engine's ``clock_enable`` register, not with the engine
itself. For mutant 10 the argument above is all the evidence, and no random differential simulation was run
for any of the four. ``rtl/`` and the mutant draw are
unchanged, and the bench still has twelve runs.
