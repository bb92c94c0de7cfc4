Design review
=============

The plan was reviewed before any design work from the requirements and the plan alone. Each finding below
came with a concrete failing case. The plan was corrected for every serious finding, and each row names the
bench run (``+test=NAME`` of ``tb/dpd_tb.sv``) or flow run that covers it. A second review of the plan, also
done by reading only, added the cases S1 to S5, which the specification now settles.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Framer, coefficient, two gain and capture macros stacked in the west column measured 165.2 um plus the
       chain band, in a core 161 um tall.
     - serious
     - Columns assigned from the LEF heights: west 131.6 um, east 116.8 um with three taps, a fourth gain
       table on top of the east column (150.4 um); the outline is sized from the routed area.
     - ``flow/floorplan.tcl`` (stops when a column does not fit), ``make check-layout`` (column heights,
       keep-outs, orientation) in ``make ci``, and sign-off's macros and placement checks.
   * - R2
     - Output slots tied to the strobe gave a latency of 169 cycles for front-loaded samples and 161 for
       end-loaded ones, so the spread was 8 and instances with other valid phases differed.
     - serious
     - Each accepted sample's flag is delayed by exactly L to form ``dac_valid``, and the output buffer
       releases the next slot on each flag.
     - ``patterns`` (front-loaded, end-loaded, 3-in-4, shifted phase), every run's latency check, goals
       ``bench_max_latency_cycles`` and ``latency_spread_cycles``.
   * - R3
     - A swap at the strobe switched the equalizer in mid-block and the gain tables on another block, so
       blocks were processed with mixed sets.
     - serious
     - The block that starts at the latching boundary carries the new set bit, and each unit switches when
       that block reaches it. Done is reported after the gain tables switch, writes during a pending swap
       are dropped, and a swap names the set to make active.
     - ``swap``: two sets a factor of 2 apart, swaps latched on either side of the ``e + 4 - k`` limit,
       bit-exact against the model block by block.
   * - R4
     - An inverse transform with the forward's exchange order (7, 3, 1, 15) paired the wrong bins when fed
       the forward's output order.
     - serious
     - The inverse uses the exchanges 15, 1, 3, 7 with conjugate twiddles and returns samples in the
       forward's input order.
     - ``model/test_model.py`` (both transforms against numpy.fft), ``roundtrip``.
   * - R5
     - With the input shifted left by two, a bin-centred tone saturated the forward transform above
       -18 dBFS and -12 dBFS rms traffic clipped in-band bins.
     - serious
     - Input shifted left by one, output rounded by one bit; the headroom is stated in the plan.
     - ``model/test_model.py`` (tone and traffic headroom), ``roundtrip`` (tone at the limit and above).
   * - R6
     - An index from bits 23 to 17 of the 24-bit \|x\|^2 reached only 0 to 31 inside the full-scale
       circle.
     - serious
     - \|x\|^2 saturated to 22 bits and the index taken from bits 21 to 15.
     - ``index`` (every index 0 to 127 read, corners (-2048, -2048) and (2047, 2047)).
   * - R7
     - A reset released between strobes started a block off the shared schedule, and the first block read
       its overlap from unwritten RAM.
     - serious
     - After reset the timebase idles until the first strobe, which aligns it without error; the first
       block's overlap reads as zero.
     - ``reset`` (releases at phases 1, 16 and 31, accesses in the first accepted cycle), sign-off's gatesim
       from random and all-ones starts, ``make check-fourstate`` (Icarus from an all-X start).
   * - R8
     - A reset spread by a register tree left outputs running for d cycles, and gating the outputs straight
       from ``rst_n`` needed 1,180 ps in a 1,000 ps cycle.
     - serious
     - ``rst_n`` drives no port-to-port path; inputs stop being accepted and outputs go low d = 3 cycles
       after each edge of ``rst_n``, stated cycle by cycle in the interface.
     - ``reset`` (outputs and a configuration write checked through the window), sign-off's slack and
       constrained checks in mode func.
   * - R9
     - With 400 ps outside on both chain directions, each instance could use 570 ps inside, so an abutted
       hop could need 1,140 ps while both instances passed alone.
     - serious
     - The SDC sets 600 ps outside on ``cfg_in_*`` and ``cfg_out_*``, keeping each side within 370 ps.
     - ``make check-abutted``: flat timing of two abutted copies of the final netlist with their SPEF, the hop
       at SS setup and FF hold.
   * - R10
     - A read whose gap before the response slots was sent with ``valid`` low met the cut-short rule and was
       dropped everywhere.
     - minor
     - Pad words and slots are valid words counted in the length; four pad words cover the RAM read and the
       clock gate.
     - ``chain`` (reads with the addressed ID ahead, equal and behind, drop counter), ``train_early`` and
       ``train_late`` (RAM reads).
   * - R11
     - At a lag of -16 the basis taps 1 and 2 read z[-1] and z[-2], wrapping to samples 254 and 255.
     - minor
     - The accumulation starts at n = 16 + ``MEM_TAPS`` - 1.
     - ``train_early`` (lag -16) and ``train_late`` (lag +16) with marked end samples.
   * - R12
     - The platform's register-file simulation models are single-port while the LEF and Liberty are
       two-port.
     - minor
     - Own two-port models with a write mask, defining a read that meets a masked write.
     - Sign-off's gatesim on the synthesized and the final netlist (tb/models).
   * - R13
     - The ``dac_*`` load of 10 fF was given only in mode func.
     - minor
     - The limits give ``dac_*`` 10 fF in every mode.
     - ``signoff validate`` on the limits, sign-off's sdc check in both modes.
   * - R14
     - An outline sized from the synthesized area would route at 61 to 68% utilization.
     - minor
     - The outline is sized from the routed area of the first full pass and fixed at RTL freeze.
     - ``make check-targets`` on the routed database (utilization, and the outline that 53% gives).
   * - R15
     - The limits set 104,000 cells, twice the planned 52,000, and carry no goal on insertion delay or
       skew.
     - not a fault
     - The cell ceiling allows for synthesis settings; insertion and skew are measured by our own script
       over all registers and macro clock pins.
     - Cell counts in ``runs/runs.csv``, ``make check-targets`` (insertion and skew at SS over every register
       and macro clock pin).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A swap sent before traffic starts never completed, because the gain tables switched only at a
       block's first sample, and later writes were dropped as pending.
     - serious
     - The delay line carries the block boundary and its set bit, and the gain tables switch and done is
       reported at the delayed boundary whether or not the block holds samples.
     - ``startup``.
   * - S2
     - A block of 23 samples followed by one of 24 shifted all later output by one sample, because the
       output buffer released the next sample on each flag across blocks.
     - serious
     - The output buffer resets its read pointer to slot 0 at each delayed boundary and discards the old
       block's unreleased slots.
     - ``errors`` (short block then full block, bit-exact).
   * - S3
     - The fate of blocks in flight at a realigning strobe was undefined, and corrupted samples could leave
       with ``dac_valid`` high.
     - serious
     - A realignment discards every flag in flight and restarts the datapath with zero history, keeping the
       tables and completing a pending swap.
     - ``errors`` (strobes 20 cycles apart mid-traffic).
   * - S4
     - A training RAM read that overlapped the start or end of an engine run returned unmarked bad data.
     - serious
     - The engine is busy from the arm packet until its results are written, and busy is decided once at
       each read's header for the whole packet.
     - ``train_early`` and ``train_late`` (read while busy, arm while busy).
   * - S5
     - The first outputs after a reset used the predistorter's delayed samples from before it.
     - serious
     - The predistorter starts with zero history after every restart, by a valid bit on each delayed
       sample.
     - ``reset`` (non-zero second and third taps).

Power recovery review (release 1.4)
-----------------------------------

The plan's section on power recovery was read against the kit's Liberty and release 1.3's layout before the
work of release 1.4 began, with the findings P1 to P6. Each row names the run that covers it; the figures
are in ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - ``ICGx1_ASAP7_75t_L`` driving a 25 fF register-file clock pin takes about 151 ps at SS with a 314 ps
       slew, over the macro's 227 ps limit, and the tree builder adds no buffer to a one-sink net.
     - serious
     - Each register-file clock pin has its own ``ICGx5p33DC_ASAP7_75t_L`` in ``dpd_ram_clock_gate``, with a
       simulation model beside the ``ICGx1`` model.
     - The gates' delay and output slew at SS in the flow's clock reports of route-18, after the tree
       and on the final database; sign-off's electrical and slack checks and gate simulation in route-18.
   * - P2
     - Skew over every register, gate and macro clock pin took the engine's gate pin and a macro pin, about
       204 ps against 80 ps, and every new gate adds another early pin.
     - serious
     - Insertion delay and skew are taken over the sinks, every register and macro clock pin with the gated
       ones included and no gate's own clock pin; each gate is judged by its clock-gating setup and hold.
     - ``make check-targets`` and the flow's clock reports of route-18 (each gate's clock-gating setup
       and hold); sign-off's slack in route-18.
   * - P3
     - The workload is two-thirds idle, so a whole-run figure undercounts the power in traffic and makes busy
       register groups look idle.
     - serious
     - Sign-off's power and IR are windowed to the traffic (``[power] from_ns`` and ``to_ns``), release 1.3
       was measured over the same window, the target is a saving of 16 mW or more, register groups were
       chosen over the window, and the whole-run figure is given beside it.
     - Baseline power8-01 and power8-03 (``runs/power_baseline.rst``); sign-off's power in route-18 over the
       window and the whole run, and its breakdown over the window.
   * - P4
     - The clock stage hangs each macro clock pin under a leaf buffer of its own; behind a gate it finds no
       leaf buffer, or the gate pins fall into a separate tree and clock early.
     - minor
     - The clock stage takes each gate's clock pin off the net before the tree and hangs it where the
       macro's leaf buffer stood, so the gate takes that buffer's place and delay.
     - Macro pin arrivals and hold at the RAM inputs at FF, before (base-17, the tree of commit 96617ff)
       and after (route-18), after the tree; sign-off's hold in route-18.
   * - P5
     - "Test enable tied low" disagreed with the scan stage, which moves every ICG's ``SE`` to ``scan_en``;
       either way the RAMs take random writes while shifting.
     - minor
     - ``scan_en`` is every gate's test enable, the scan check requires it, and the integration notes say
       that the tables are loaded again after a scan test.
     - ``make check-scan test-scan`` on the final netlist of route-18; ``doc/integration.rst`` (Scan).
   * - P6
     - Release 1.3's IR drop was judged at the whole-run average power, below the power in traffic.
     - minor
     - The window of P3 applies to IR as well.
     - Sign-off's ir with the window on release 1.3 (power8-01) and in route-18.
