Capture write after a reset in the training engine
==================================================

The interface (Reset) says that nothing is written to the capture or result RAM after edge a + 3 of a reset.
On the RTL of commit 2ea40b1 a reset during a capture could still write one feedback pair to the capture RAM
after that edge. The record of surviving mutants noted it twice, after a one-cycle reset and after a longer
one.
This change clears the engine's capture registers with the reset.

Cause
-----

The engine runs on ``engine_clk`` behind ``dpd_clock_gate``. The gate is enabled by ``clock_enable``, which
registers the arm, ``train_busy`` and ``read_active`` on ``core_clk``, and by the reset itself. At the first
reset edge, a + 3, the gate is open, ``clock_enable`` is cleared, and on the engine's clock ``state`` returns
to ``IDLE`` while ``run_complete``, ``stage_kind`` and ``write_pending`` are cleared. The capture registers
(``timer``, ``dac_window``, ``feedback_window``, ``dac_count``, ``feedback_count`` and ``feedback_pending``)
had no reset. They return to their idle values only at an engine edge at which ``state`` is already
``IDLE``. In the reset's first edge they still took a capture step, so ``feedback_pending`` could be set, or
stay set, by a feedback pair that waited for the RAM port behind an output pair.

``feedback_write`` is ``feedback_pending && !dac_write`` and does not look at the state, so the pair was
written at the next engine edge:

- after a reset of two or more cycles, at edge a + 4, where the reset still holds the gate open,
- after a one-cycle reset, at the next opening of the gate, that is, at an arm or a chain read, because the
  gate is closed from edge a + 4 on.

In the ``errors`` run the second reset is low at edge 20920 alone, and capture word 0xA6 was written at edge
20926, the first gated edge of the read whose header is sampled at 20924. The address and data are those
that the capture would have written, and the write comes one edge before the read's first RAM access, so no
port showed it.

Fix
---

The capture block of ``dpd_train`` now clears on ``reset || state == IDLE`` instead of ``state == IDLE``.
The reset's first edge leaves ``feedback_pending`` low, and with ``state`` at ``IDLE`` neither ``dac_write``
nor ``feedback_take`` can act. The capture RAM is therefore not written again until a latch moves the engine
to ``CAPTURE``, which needs an arm after the reset. The result RAM was already covered by the reset of
``stage_kind`` and ``write_pending``. A write that falls due at edge a + 3 itself still happens, as the
interface allows. No register was renamed or added.

We ran the twelve bench runs and two sweeps of the ``errors`` stimulus on both RTL versions, with copies of
the capture and result RAM models that print every write (a private simulation, not part of the
repository). A write is counted as late when it comes after the first reset edge and at or before the next
arm.

==============================================================  ==================  ==================
case                                                            2ea40b1, late       this change, late
==============================================================  ==================  ==================
twelve bench runs                                               1 (``errors``)      0
second reset of ``errors``, one cycle, at edges 20820 to 20920  51 of 101           0 of 101
the same, two, three and four cycles long                       50, 49, 48          0, 0, 0
first reset, in the sums, one and three cycles, 19690 to 19814  0 of 125, 0 of 123  0 of 125, 0 of 123
==============================================================  ==================  ==================

Apart from the late writes, both versions made the same RAM writes in every case, the twelve bench logs are
the same line for line, and every chain word that left in the sweeps is the same.

Other registers that outlive a reset
------------------------------------

We read every unit for the same pattern: a register without a reset, or with a reset on the gated clock
alone, whose pending work could reach a RAM write or a port after edge a + 3. We found no other defect.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - unit
     - registers
     - after a + 3
     - reason
   * - ``dpd_train``
     - ``timer``, both windows and counts, ``feedback_pending``
     - was yes, now no
     - Cleared only by an idle engine edge. Now cleared by the reset as well (above).
   * - ``dpd_train``
     - ``state``, ``run_complete``, ``stage_kind``, ``write_pending`` (reset on ``engine_clk``)
     - no
     - The reset opens the gate, so they are cleared at edge a + 3 even when the engine's own enable is low.
   * - ``dpd_train``
     - ``step``, ``lag``, ``output_index``, ``feedback_index``, the sum indices and the order and tap
       counters
     - no
     - Addresses and loop counts only, loaded when each phase starts. No write follows them outside
       ``CAPTURE`` and ``ACCUMULATE``.
   * - ``dpd_train``
     - ``capture_load``, ``result_load``, the sample and result words, the multiplier, the accumulator,
       ``energy``, ``basis``, ``best_metric``, ``best_lag``, ``stage_first``, ``stage_slot``
     - no
     - They reach the capture RAM only through ``dac_write`` and ``feedback_write``, the result RAM only
       through ``write_pending``, and ``LAG`` only through ``run_complete``.
   * - ``dpd_train``
     - ``read_kind_1``, ``read_kind_2``, the read selects, ``read_data``
     - no
     - A stale entry leaves the three-edge read pipeline at the first gated edges of the next read, before
       ``dpd_config`` takes its first RAM slot.
   * - ``dpd_config``
     - ``coef_write_enable``, ``gain_write_enable``, the write index, set and data
     - yes, by design
     - A table write whose last word is sampled at a + 2 writes its table at a + 4. The interface applies such
       a packet, and the tables survive a reset. At a + 4 the enables are low again, because
       ``cfg_out_valid`` is cleared at a + 3.
   * - ``dpd_config``
     - packet fields, read counters and address, ``read_busy``, slot kinds, swap and arm counts and targets,
       ``cfg_out_data``
     - no
     - Each acts only with a flag that the reset clears (``packet_open``, ``read_live``, ``slot_next``,
       ``read_enable``, ``swap_waiting``, ``swap_latched``, ``arm_waiting``, ``cfg_out_valid``).
   * - ``dpd_timebase``
     - ``accept_delay``
     - no
     - Flags older than the last restart are masked at the end of the line by ``epoch_age``, which the reset
       clears.
   * - ``dpd_framer``
     - sample word, read address and slot registers
     - no
     - The ring is written only on ``sample_accept``, which the reset clears at a + 3. Reads feed the
       transform alone.
   * - ``dpd_outbuf``
     - ``write_enable``, write address and sample, ``read_block``
     - no
     - The output RAM is written at every kept item, in reset too. Nothing reaches the DAC without
       ``release_valid``, and ``read_enable`` and the flags are reset. A slot released after the reset is
       written again in its own epoch before it is read.
   * - ``dpd_predistorter``, ``dpd_pd_tap``
     - sample, restart and set stages, the taps' products, ``dac_i``, ``dac_q``
     - no
     - Every valid stage up to ``dac_valid``, ``history_valid``, ``line_index`` and ``block_set`` are reset.
       ``dac_i`` and ``dac_q`` may change while ``dac_valid`` is low.
   * - ``dpd_fft``, ``dpd_fft_stage``, ``dpd_equalizer``
     - every register
     - no
     - A data pipeline without a RAM write or a port. The coefficient RAM is written from ``dpd_config``.
   * - ``dpd``
     - ``smp_i_q``, ``smp_q_q``, ``fb_i_q``, ``fb_q_q``, ``inst_id_q``
     - no
     - Data and the strap. Their valids and the strobe are reset.

What was run
------------

- ``python3 -m pytest -q model``: 32 passed.
- ``make unit``: the transform and datapath benches pass. They do not include the training engine.
- ``signoff run signoff/dpd.toml --only lock,design,bench``: design passed (14 of 14), bench passed (15 of 15,
  the twelve runs with ``BENCH PASS``, latency 169 cycles, 0.75 samples per cycle). Lock had no locked copy
  to compare in this checkout, and the limits file is not changed here.
- ``signoff run signoff/dpd.toml --only coverage``: 1000 of 1002 lines and 480 of 482 branches, as before.
- ``signoff run signoff/dpd.toml --only mutants`` (default draw): 28 of 30 over all modules and 19 of 20 in
  control logic. The survivors are the three of the release 1.2 record (11, 25 and 106 there), with the
  packet bit now numbered 24.
- ``make check-fourstate``: ``reset`` and ``startup`` pass from an all-X start. The ``errors`` and
  ``train_early`` runs pass the same way (``scripts/fourstate.sh``).

Not done: the bench cannot see inside the macro, so no bench run fails on the RTL of 2ea40b1, and the sweeps
above are private simulations. No proof was made that no other input sequence writes late. The layout, the
views and the sign-off figures of release 1.2 were built from the RTL of 2ea40b1, and no layout was built
from this change.
