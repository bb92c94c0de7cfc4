Interface of the dpd macro
==========================

The ``dpd`` macro takes a stream of 12-bit I/Q samples on its north edge, returns the equalized and
predistorted stream on its south edge, captures the feedback from the power amplifier on its south edge, and
is configured and read through a 16-bit chain that enters on the west edge and leaves on the east edge. This
note gives everything that is seen at the ports and in the registers. The arithmetic behind the data is in the
plan (``doc/plan.rst``), and the NumPy model in ``model/`` computes it bit for bit.

Conventions
-----------

There is one clock, ``core_clk``. Every input is sampled on a rising edge, and every output is driven by a
register and changes just after a rising edge. We number the rising edges. "Sampled at edge e" means that the
input held that value just before edge e. "Driven after edge e" means that the output holds the value from
edge e until edge e+1, so that the neighbour samples it at edge e+1.

Ports
-----

=======  =================  ===  =====  ==========================================================
edge     port               dir  width  function
=======  =================  ===  =====  ==========================================================
north    ``core_clk``       in   1      clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
north    ``rst_n``          in   1      synchronous reset, active low
north    ``blk_strobe``     in   1      block strobe, a one-cycle pulse every 32 cycles, shared by all instances
north    ``inst_id``        in   2      instance position in the chain, counted from the west end (strap)
north    ``smp_valid``      in   1      input sample valid
north    ``smp_i``          in   12     input sample, in-phase, two's complement
north    ``smp_q``          in   12     input sample, quadrature
north    ``scan_en``        in   1      scan shift enable, 0 in mode ``func``
north    ``scan_in``        in   8      scan chain inputs
north    ``scan_out``       out  8      scan chain outputs
west     ``cfg_in_valid``   in   1      chain word valid
west     ``cfg_in_sop``     in   1      chain start of packet
west     ``cfg_in_data``    in   16     chain word
east     ``cfg_out_valid``  out  1      chain word valid, to the next instance
east     ``cfg_out_sop``    out  1      chain start of packet
east     ``cfg_out_data``   out  16     chain word
south    ``dac_valid``      out  1      output sample valid
south    ``dac_i``          out  12     output sample, in-phase
south    ``dac_q``          out  12     output sample, quadrature
south    ``fb_valid``       in   1      feedback sample valid
south    ``fb_i``           in   12     feedback sample, in-phase
south    ``fb_q``           in   12     feedback sample, quadrature
=======  =================  ===  =====  ==========================================================

The data on ``dac_i``, ``dac_q`` and ``cfg_out_data`` is meaningful only while the matching valid is high.
``cfg_out_sop`` is low whenever ``cfg_out_valid`` is low.

Block timing
------------

Samples are grouped into blocks of 32 cycles. The block timebase counts a phase from 0 to 31. Each edge at
which the phase is 0 is a block boundary, and the block runs from that edge up to the edge before the next
boundary.

After reset the timebase is idle. The first ``blk_strobe`` sampled high makes its edge a block boundary and
starts the count, without an error. From then on the phase advances by one at every edge and wraps to 0 after
31, so a missing strobe is bridged by the count. A strobe sampled at phase 0 changes nothing. A strobe sampled
at any other phase is a realignment:

- its edge becomes a block boundary and the count restarts from it,
- the strobe error bit is set,
- every output of a sample accepted before the realignment that the DAC would sample at edge R + 3 or later
  is discarded, where R is the realignment's edge (outputs sampled at R + 1 and R + 2 still leave),
- the datapath restarts with zero history, exactly as after reset (the first block reads its eight overlap
  samples as zero and the predistorter's delayed samples are zero),
- the tables are not touched. A swap that is latched and not yet done completes at once, and a swap still
  waiting for its boundary is latched at the realignment if the realignment may latch it (see Swap and capture
  arm). The block that starts at the realignment and every later block use the latest latched set, and the
  status shows such a swap done after the realignment's edge. A table write or swap whose last word is sampled
  at the realignment's edge is still dropped as pending.

Samples
-------

A sample is accepted when ``smp_valid`` is sampled high while the timebase runs, outside reset (see Reset),
and fewer than 24 samples have been accepted in the current block. The sample sampled at a boundary belongs
to the block that starts there. The accepted samples of a block take slots 0 to 23 in their order of arrival.
Samples sampled while the timebase is idle are dropped without an error.

A 25th sample in a block is dropped, produces no output, and sets the overflow error bit. A block that ends
with 1 to 23 accepted samples sets the short-block error bit, and its missing slots are read as zero by the
transform. An empty block is not an error, because traffic may be off while strobes run. A block cut short by
a realignment sets no short-block error.

Latency
-------

Every accepted sample leaves exactly L = 169 cycles after it arrived: a sample sampled at edge e is driven on
``dac_i`` and ``dac_q`` with ``dac_valid`` high after edge e + L - 1, so the DAC samples it at edge e + L. This
holds for every arrival pattern and in every instance. ``dac_valid`` is high for exactly one cycle per
accepted sample that is not discarded by a reset or a realignment, and low otherwise.

The outputs of a block are therefore sampled by the DAC at edges from B + L to B + L + 31, where B is the
block's boundary. The k-th output of that window carries slot k of the block. When a block has fewer than 24
samples its last slots are never sent, and the next block's window starts again at slot 0.

Feedback
--------

``fb_valid``, ``fb_i`` and ``fb_q`` are accepted outside reset and used only by the training capture, which
takes feedback samples as they come, at any rate or phase. The lag search and the sums pair captured feedback
sample n with captured output sample n, so the lag and the sums are meaningful only when the feedback carries
one sample for each DAC sample.

Configuration chain
-------------------

Every instance registers the chain exactly once. A word sampled on ``cfg_in_*`` at edge e is driven on
``cfg_out_*`` after edge e, so a word takes one cycle a hop. Every word passes east unchanged, except the words
of a read that this instance answers (see Reads). A packet is a header word with ``sop`` high, followed by the
number of payload words that the header states, each with ``valid`` high and ``sop`` low, in consecutive
cycles.

Header word:

=======  ==========  ============================================================
bits     field       meaning
=======  ==========  ============================================================
15:13    opcode      1 table write, 2 swap, 3 capture arm, 4 register write, 5 read
12       broadcast   1: every instance applies the packet
11:10    target      instance ID addressed when broadcast is 0
9        answered    set by the instance that answers a read
8:0      length      number of payload words after the header
=======  ==========  ============================================================

A packet is addressed to an instance when broadcast is 1 or its target equals ``inst_id``. Opcodes 0, 6 and 7
are ignored by every instance.

Packets:

=================  ======  ==========================================================================
opcode             length  payload
=================  ======  ==========================================================================
1 table write      3       table and index word, real part, imaginary part
2 swap             1       bit 0: the set to make active, other bits 0
3 capture arm      0       none
4 register write   2       register address (bits 11:0), data
5 read             n + 5   address word, four pad words, n response slots (n at least 1)
=================  ======  ==========================================================================

The table and index word of a table write carries the table in bits 15:13 (0 for the equalizer coefficients,
1 + m for the gain table of memory tap m) and the index in bits 6:0 (the bin, 0 to 31, for coefficients, and
the entry, 0 to 127, for gains). Bits 12:7 are ignored. The real and imaginary words carry 14-bit two's
complement values in bits 13:0, and bits 15:14 are ignored. The write goes to the shadow set, the set that is
not active.

An addressed packet is applied when its last word is sampled. It is dropped instead, and the drop counter
advances, when it is cut short (a word with ``sop`` high or a cycle with ``valid`` low arrives before its last
word), when its length does not match its opcode, or when a table write names a table or index that does not
exist. A read with a length below 6 is dropped and counted, and no instance answers it. Each valid word
outside any packet counts as one dropped packet in every instance. A packet that is not addressed to an
instance has no effect there. Packets with opcode 0, 6 or 7 are framed by their length like the others and
are never counted as dropped. A table write that names a table or index that does not exist counts as a
dropped packet, also while a swap is pending, and sets ``packet_drop`` only, not ``write_drop``.

Swap and capture arm
^^^^^^^^^^^^^^^^^^^^

A swap or an arm whose last word is sampled at edge e in instance ``inst_id`` = k is latched at the first
block boundary at or after edge e + 4 - k. Because a broadcast reaches instance k exactly k cycles after
instance 0, all four instances latch it at the same boundary. The chip must therefore strap ``inst_id`` with
each instance's position counted from the west end of the chain.

A swap names the set to make active. Let B be the boundary at which it is latched. The block that starts at
B and every later block use the named set in the equalizer and in the gain tables, so no block is processed
with a mix of sets. The gain tables switch for the outputs sampled at edge B + L and later. From the edge after
the swap's last word until edge B + L the swap is pending. After edge B + L the status shows the named set as
active and the swap as done. Sending a swap that names the active set is harmless and goes through the same
steps. A swap or table write whose last word is sampled while a swap is pending is dropped and sets the
write-dropped error bit, because both sets are still being read. A table write whose last word is sampled after
edge B + L goes to the new shadow set. A swap completes also when the blocks carry no samples.

An arm starts the training engine. The engine is busy from the edge after the arm's last word until its
results are written. An arm whose last word is sampled while the engine is busy is dropped and sets the
arm-dropped error bit. If the arm is latched at boundary B, the engine captures the first 256 output samples
sampled by the DAC at edge B + L or later, and the first 256 feedback samples sampled at edge
B + L + ``FB_DELAY`` or later. It then finds the lag and accumulates the sums (see the plan), which takes at
most 32,000 cycles after both captures are complete. ``FB_DELAY`` is taken at the latching boundary; a
register write of ``FB_DELAY`` whose last word is sampled at that boundary's edge is taken by that capture. The
results-valid status bit is cleared by the arm and set when the results are written.

Register write
^^^^^^^^^^^^^^

=========  ===============  ========================================================================
address    name             effect
=========  ===============  ========================================================================
0x010      ``FB_DELAY``     bits 7:0: feedback capture delay in cycles (reset 0); bits 15:8 are
                            ignored and read as 0
0x011      ``ERROR_CLEAR``  each bit written as 1 clears the matching ``ERROR`` bit; bit 5 also clears
                            ``DROP_COUNT``
=========  ===============  ========================================================================

A register write to any other address is ignored.

Reads
^^^^^

A read is answered by the instance that it addresses, if broadcast is 0 and the header's answered bit is 0. A
broadcast read is not answered by any instance and passes unchanged. The answering instance sets the answered
bit as the header passes, leaves the pad words unchanged, and replaces response slot i (i = 0 to n - 1) with the
16-bit word at address A + i, where A is bits 11:0 of the address word. The address wraps at 12 bits. A read
cut short stops filling at the cut and is counted as dropped.

The capture and result RAMs cannot be read while the training engine is busy. If the engine is busy at the
edge at which the read's header is sampled, the whole read returns zero in every slot that falls in those RAMs
and bit 15 of the address word is set on its way out, whatever addresses the slots cover. Otherwise bit 15
passes unchanged. The register slots
are always answered.

Read address map (16-bit words):

=============  =====================================================================================
address        content
=============  =====================================================================================
0x000          ``STATUS``
0x001          ``ERROR``, sticky error bits
0x002          ``DROP_COUNT``, dropped packets, bits 7:0, saturating at 255; it counts only the packets
               dropped as described under Configuration chain, those that set ``packet_drop``
0x003          ``LAG``, the lag found by the last training run, -16 to 16, sign-extended; it takes a
               run's value when that run's results are written (with ``train_done``)
0x004          ``INFO``, bits 11:8 ``MEM_TAPS``, bits 1:0 ``inst_id``
0x010          ``FB_DELAY``
0x400 + 2s     captured output sample s (0 to 255), real part, sign-extended to 16 bits
0x401 + 2s     captured output sample s, imaginary part
0x600 + 2s     captured feedback sample s, real part
0x601 + 2s     captured feedback sample s, imaginary part
0x800 + 4r     training sum r: bits 15:0 of the real part
0x801 + 4r     bits 31:16 of the real part
0x802 + 4r     bits 15:0 of the imaginary part
0x803 + 4r     bits 31:16 of the imaginary part
other          read as 0
=============  =====================================================================================

A register slot returns the value that the register holds in the cycle in which the slot is sampled, that is,
its value after the previous edge. The contents of the capture and result RAMs are undefined until the first
training run after power-up has written them. Result words past the last sum read as 0.

``STATUS``:

====  ================  =====================================================
bit   name              meaning
====  ================  =====================================================
0     ``active_set``    set used by the gain tables
1     ``swap_pending``  a swap is latched or waiting for its boundary
2     ``train_busy``    the training engine is armed or running
3     ``train_done``    results valid: a run has completed since the last arm
4     ``aligned``       the timebase runs, set one edge after the first
                        strobe's edge
====  ================  =====================================================

``ERROR`` (sticky, cleared by ``ERROR_CLEAR`` and by reset). Each bit is set, and ``DROP_COUNT`` advances,
within 64 cycles of its cause (for ``short_block``, of the block's last edge):

====  ================  =======================================================================
bit   name              set by
====  ================  =======================================================================
0     ``strobe``        a realignment
1     ``overflow``      a 25th sample in a block
2     ``short_block``   a block that ends with 1 to 23 samples
3     ``write_drop``    a table write or swap that arrives while a swap is pending
4     ``arm_drop``      an arm that arrives while the engine is busy
5     ``packet_drop``   a packet dropped as described under Configuration chain
====  ================  =======================================================================

Requests that meet
------------------

==================================================  ====================================================
case                                                outcome
==================================================  ====================================================
table write while a swap is pending                 dropped, ``write_drop`` set
swap while a swap is pending                        dropped, ``write_drop`` set
table write in the same cycle as a datapath read    the read sees the old word, and the write goes to
of the same entry                                   the other half of the word (the shadow set)
capture arm while the engine is busy                dropped, ``arm_drop`` set
read of the capture or result RAM while busy        zero data in those slots, bit 15 of the address
                                                    word set, decided once at the header
packet cut short by ``sop`` or a gap                dropped and counted, nothing applied
broadcast read                                      not answered, passes unchanged
read whose answered bit is already set              not answered again
two packets in the same cycle                       cannot happen on one chain
swap latched at a realignment                       applied at once to both units
==================================================  ====================================================

Reset
-----

``rst_n`` is registered at the north edge and spread by a register tree, so the internal reset acts d = 3
cycles after the port. Let ``rst_n`` be sampled low first at edge a and high again first at edge b.

- Transfers sampled at edges a + 3 to b + 2 are ignored on every input (``smp_valid``, ``fb_valid``,
  ``cfg_in_valid``, ``blk_strobe``). The first transfer that is accepted again is one sampled at edge b + 3.
- ``dac_valid``, ``cfg_out_valid`` and ``cfg_out_sop`` are low after edges a + 3 to b + 2, so the chain is
  broken at this instance while it is in reset. After edge b + 3, ``cfg_out_*`` follows ``cfg_in_*`` sampled
  at edge b + 3, and ``dac_valid`` stays low until the first output of a sample accepted after the reset.
- Transfers sampled up to edge a + 2 enter the pipeline but are discarded by the reset: no output follows
  from them after edge a + 2, and a packet that has not ended by edge a + 2 is not applied.
- Reset returns the timebase to idle, set 0 as the active set in both units, no swap pending, the engine idle
  with ``train_done`` low, ``FB_DELAY`` and ``LAG`` at 0, and ``ERROR`` and ``DROP_COUNT`` at 0. The RAM contents
  are kept, and so the tables survive a reset.
- A reset during a training run ends the run. Nothing is written to the capture or result RAM after edge a + 3,
  and the words written before it are kept. Their values depend on how far the run had come, so the model
  does not give them, but they no longer change: two reads of the same words with no arm between them return
  the same data.
- The first block after reset reads its eight overlap samples as zero, and the predistorter starts with zero
  history.

``rst_n`` drives no path from an input port to an output port.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz and enables every
clock gate. The chains are stitched in the flow, balanced to within one flop. The
integration notes give each chain's length and polarity.
