Survivors in the training engine
================================

The mutation check of release 1.1 (commit 987737d, ``--seed 12`` and ``13``) left four mutants alive in
``u_train``. Three of them change a value that the interface defines at a port, and the bench changes of
commits 958c689, 5ed0b48 and 253b22d catch each of them in ``train_early`` and ``train_late``. The fourth,
#20 of seed 12, changes only when the accumulator loads between the points at which it is read. A miter
proves that no port of ``dpd_train`` can differ, so no bench run can catch it. We added no run and changed
no vector.

The RTL of release 1.1 has since gained a synchronous reset of ``stage_kind`` and ``write_pending``
(commit 2ea40b1). We applied each mutant by hand to the same statement of the current ``dpd_train.sv``, in a
copy of ``rtl/`` outside the repository, and built the bench on it with Verilator, with the flags that
sign-off uses. Then we ran all twelve runs with ``+period_ns=1``. On the clean RTL every run passes.

=====================  ==============================  ===============================  ====================
mutant                 behaviour                       runs that fail                   first failing line
=====================  ==============================  ===============================  ====================
seed 12, #105          correlation loses ``y[17]``     ``train_early``, ``train_late``  edge 67478, 57380
seed 13, #0            basis saturates from -1921      ``train_early``, ``train_late``  edge 34495, 34431
seed 13, #106          capture delay follows           ``train_early``, ``train_late``  edge 34380, 34316
                       ``FB_DELAY``
seed 12, #20           accumulator loads at every      none                             proved: no port
                       edge                                                             changes
=====================  ==============================  ===============================  ====================

To tie each catch to the bench change that claims it, we also ran the two training runs on each mutant
with the vectors of the commit before that change. ``train_early`` and ``train_late`` pass there in every
case, so the catch comes from the change.

=====================  ==========================  ==========================  ==========================
vectors of commit      #106                        #0                          #105
=====================  ==========================  ==========================  ==========================
3f43186                pass, pass                  pass, pass                  pass, pass
958c689 (FB_DELAY)     fail, fail                  pass, pass                  pass, pass
5ed0b48 (marks)        fail, fail                  fail, fail                  pass, pass
253b22d (tie)          fail, fail                  fail, fail                  fail, pass
e3a5086                fail, fail                  fail, fail                  fail, fail
=====================  ==========================  ==========================  ==========================

Each cell gives ``train_early``, then ``train_late``. The clean RTL passes both runs with every set.

Seed 12, #105: correlation loses the first spare output
-------------------------------------------------------

During the lag search the engine reads two captured outputs a word and keeps the second in
``output_spare`` for the next odd step. The mutant inverts ``step[0]`` in the load of ``output_spare``, so
the spare is loaded at odd steps from the same word. Every spare but the first still holds the right
sample. At the first odd step of each lag (step 5, n = 17) the spare still holds whatever was last left
there, ``y[254]`` from the capture for lag -16 and the second sample of the last word read for the
previous lag after that. So
every R(l) has ``y[17] conj(fb[17 + l])`` replaced by another product.

The plan (Training engine) sums R(l) over n = 16 to 239 and takes the smallest lag on a tie of the metric.
The second run of ``train_early`` ties lags -7 and 6 exactly, with ``fb[10]`` set so that its term with
``y[17]`` at lag -7 decides the tie. The run expects ``LAG`` = -7. On the mutant the tie breaks to 6::

    MISMATCH edge 67478: cfg_out: expected valid=1 sop=0 data=fff9, got valid=1 sop=0 data=0006

That is slot 3 (``LAG``) of the STATUS read at edge 67468. The result words that follow differ too. The
tied-lag run of ``train_late`` (lags -9 and 2 on the edges of the metric's steps) also breaks, to 2::

    MISMATCH edge 57380: cfg_out: expected valid=1 sop=0 data=fff7, got valid=1 sop=0 data=0002

Hand edit: ``end else if (correlate_issue && !step[0]) begin`` became
``end else if (correlate_issue && step[0]) begin``.

Seed 13, #0: negative basis limit at -1920
------------------------------------------

``round_saturate`` forms the order 1 and order 2 basis parts. The mutant changes bit 7 of the constant in
``shifted < -32'sd2048`` so that the compare is with -1920, and a rounded part from -2047 to -1921 comes out
as -2048. The plan (Training engine) saturates phi_1 and phi_2 to 12 bits, so these values must pass
unchanged.

Both training runs mark ten feedback samples inside the sums window whose order 1 and order 2 parts round
to values next to each limit (-2049 to -2047 and 2046 to 2048), and the generator checks that the window
holds all of them. On the mutant the first wrong word is bits 15:0 of the real part of sum 3, A(0, 3), which
pairs order 0 with order 1 at tap 0::

    MISMATCH edge 34495: cfg_out: expected valid=1 sop=0 data=6a47, got valid=1 sop=0 data=7a45
    MISMATCH edge 34431: cfg_out: expected valid=1 sop=0 data=3130, got valid=1 sop=0 data=412e

The first line is from ``train_early`` (slot 12 of the result read at edge 34476), the second from
``train_late`` (slot 12 of the read at edge 34412).

Hand edit: ``if (shifted < -32'sd2048) begin`` became ``if (shifted < -32'sd1920) begin``. The value
returned on saturation (``12'h800``) is unchanged.

Seed 13, #106: capture delay follows FB_DELAY
---------------------------------------------

The condition of ``capture_delay <= fb_delay`` is inverted, so ``capture_delay`` follows ``FB_DELAY`` at
every edge but the latching one. The interface (Swap and capture arm) says that ``FB_DELAY`` is taken at the
latching boundary. Both training runs write a new ``FB_DELAY`` (the old value plus 96) in the first edges
after their latching boundary and read it back after the run, while the lag and the sums must still be those
of the latched delay. On the mutant the feedback window opens 96 cycles late and the lag is wrong::

    MISMATCH edge 34380: cfg_out: expected valid=1 sop=0 data=fff0, got valid=1 sop=0 data=0003
    MISMATCH edge 34316: cfg_out: expected valid=1 sop=0 data=0010, got valid=1 sop=0 data=fff6

These are the ``LAG`` slots of ``train_early`` (expected -16) and ``train_late`` (expected 16). The captured
feedback read next differs from its first word.

Hand edit: ``if (state == IDLE && train_latch) begin`` above ``capture_delay <= fb_delay;`` became
``if (!(state == IDLE && train_latch)) begin``.

Seed 12, #20: accumulator loaded at every edge
----------------------------------------------

``accumulator_load <= stage_kind[2] == KIND_CORRELATE || ...`` has its first term stuck at 1, so the
accumulator takes ``base + product`` at every edge of the engine's clock, not only for correlation terms and
sum terms. The accumulator is read in three places:

- the metric operand at step 232 of each lag, whose last term loaded at step 231,
- the base of a load that continues a sum, which is every correlation term after the first of its lag and
  the second term of each pair in the sums,
- the result RAM write, one edge after the second term of a pair.

In each case the clean design has loaded the accumulator at every edge since a load from zero (the first
term of a lag or of the first pass) or from the result word (the first term of each later pair). Both
designs make that load alike, so the extra loads of the mutant are overwritten before anything reads them.
The lag, the result words and every other port are unchanged. The interface does not define the
accumulator, so this is not a behaviour that a run can see.

The miter holds the clean ``dpd_train`` and the mutant, with every input free in every cycle and a start of
zeros. The clock gate is an ICG, so each register on the gated clock becomes a register on ``core_clk`` that
loads when ``clock_enable | reset`` or ``scan_en`` was high before the edge. The two RAMs are cut out, and
both copies get the same free read word in every cycle. The miter fails when a port differs, or when the
RAM pins differ (enable, write enable, address, and the write word of a write), so a proof covers the real
RAMs too. Bits that Yosys leaves undefined (the return value before a function returns, and ``basis`` at
order 3, which ``order_i`` never reaches) are tied to zero in both copies.

The proof has two parts:

1. A lemma on the clean copy. A monitor register is set at every engine edge without an accumulator load
   and cleared by a load from zero or from the result word. The lemma says the monitor is clear at each of
   the three reads. ``best_lag`` is made a free input here, which only adds behaviours and cuts the
   datapath out of the lemma's cone, leaving 94 registers.
2. The miter, speculatively reduced. Every register of the mutant but the accumulator and
   ``accumulator_load`` reads its clean twin, and its own next value goes to a fresh register compared with
   the twin. Until the lemma fails, the miter also fails when a fresh register differs from its twin, or
   when the accumulators differ while the monitor is clear.

=======================================================  ==============================================
check (``yosys-abc``, from a start of zeros)             result
=======================================================  ==============================================
lemma, clean copy, ``pdr``                               ``Property proved``, 0.8 s
reduced miter, #20, ``pdr``                              ``Property proved``, 1.5 s (1,294 registers)
reduced miter, ``read_kind_2[1]`` stuck at 0, ``pdr``    fails at frame 3, 0.65 s
reduced miter, ``stage_kind[2] == KIND_CORRELATE``       undecided after 600 s
stuck at 0, ``pdr``
lemma, with the second nearby mutant as the clean copy   undecided (``pdr`` 300 s, ``bmc3`` 597 frames
                                                         in 800 s)
plain miter, #20, ``scorr`` then ``pdr``                 undecided after 1,800 s
=======================================================  ==============================================

The first nearby mutant returns zero in every result RAM slot of a chain read, and the second stops the
correlation from accumulating, so every metric is zero and the lag is always -16. Both change a port: the
bench fails on the first in ``train_early``, ``train_late`` and ``errors`` (a result slot reads 0000), and on
the second also in ``idle`` (``LAG`` reads fff0). The second needs about 660 cycles from reset (a capture of
256 samples and one lag) before the accumulator is read. ``pdr`` did not reach it in the miter, nor did
``pdr`` or ``bmc3`` in the lemma. The plain miter, without the reduction, has to relate two copies of the multipliers
and did not finish.

Hand edit: ``accumulator_load <= stage_kind[2] == KIND_CORRELATE || stage_kind[2] == KIND_TERM0 || ...``
became ``accumulator_load <= 1'b1 || stage_kind[2] == KIND_TERM0 || ...``. All twelve runs pass on it.

Figures
-------

``signoff run signoff/dpd.toml --only design,bench,coverage`` on this branch passed 14 of 14 design items
and 15 of 15 bench items, with 12 runs.

=============================  =========================
figure                         value
=============================  =========================
bench runs passed              12 of 12
coverage, lines                99.8% (1000 of 1002)
coverage, branches             99.585% (480 of 482)
=============================  =========================

The two uncovered items are the ``default`` arms of the twiddle tables in ``dpd_fft_stage``. The branch
figure is the one that the note on survivors in the configuration logic gives for this RTL, and it is below
99.6% before rounding. ``python3 -m pytest -q model`` passed 32 tests. We did not run the mutants check.

Method and what was not done
----------------------------

The hand-applied mutants, the old vector sets and the miters were built under the build folder and are not
part of the repository. The miters use ``read_slang``, ``proc`` and ``flatten`` in Yosys, a script that moves
the gated registers onto ``core_clk`` with their enable, the reduction script, then ``setundef -zero -init``,
``techmap``, ``dffunmap``, ``aigmap`` and ``write_aiger -zinit``, and ``pdr`` in ``yosys-abc``.

- The proof of #20 rests on the lemma, on the gate and RAM models above and on the start of zeros. Neither
  the lemma nor the reduced miter was shown failing on a nearby mutant of the accumulator itself, because
  every read of it lies at least 660 cycles from reset. The reduced miter was shown failing only on a
  mutant of the read port.
- #105 no longer depends on the exact tie of ``train_early`` alone, since the tied-lag run of ``train_late``
  catches it too.
- The catches of #0 and #106 rest on exact values in the vectors (the marks at the limits, and a new
  ``FB_DELAY`` 96 away from the latched one). A generator change that moves them can lose the catch, and only
  the mutants check would show it.
