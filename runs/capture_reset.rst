Training RAM writes after a reset
=================================

The interface (Reset) says that a reset during a training run ends the run and that nothing is written to the
capture or result RAM after edge a + 3, where a is the first edge at which ``rst_n`` is sampled low. We added
a check of that rule at the write pins of the two RAMs and a bench case that drives a one-cycle reset into the
edge at which a feedback pair waits for the capture RAM. On the RTL of commit 2ea40b1 the check fails, and no
port shows the late write. The RTL is unchanged.

The check
---------

A probe is bound to each of the two macros that the training engine writes, ``fakeram_256x64`` inside the
capture RAM wrapper (``u_capture_ram``) and ``fakeram7_128x64`` inside the result RAM wrapper
(``u_result_ram``). Their ``ce_in`` and ``we_in`` are the wrappers' ``chip_enable`` and ``write_enable``, and no
other instance uses either macro. The probes count the writes, and ``tb/dpd_tb.sv`` judges them against what
it sees at the ports:

- every reset after the one that starts the simulation bars writes from edge a + 4 on, so a write at a + 3
  itself is allowed, as "after edge a + 3" reads,
- the bar ends with the next arm, a header with opcode 3 and length 0 addressed to the instance and sampled
  outside the reset, and a write in the edge of that header still counts,
- a barred write is a ``MISMATCH`` at the edge of the write, and the run ends with ``BENCH FAIL``.

The reset that starts the simulation is left out, because it acts on an unknown state (sign-off's gate runs
start from random values and all ones).

Sign-off's design check does not let the bench reach inside the design, and it counts a bind as such. With
the bind file in ``design.json`` it reported::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/dpd_ram_binds.sv:2 bind fakeram_256x64, tb/dpd_ram_binds.sv:10 bind fakeram7_128x64

The bind file ``tb/dpd_ram_binds.sv`` therefore stays out of ``design.json``. ``design.json`` names only
``tb/dpd_ram_writes.sv``, the probes and the package that they fill, and the bench prints ``RAM writes are not
probed in this run`` there. ``scripts/ram_writes.sh`` builds the same bench with the bind file and runs every
run of ``design.json`` with ``+ram_probes=1``, which also makes the bench fail when it does not find one probe
on each RAM.

=========================  ==============================================================================
command                    what it runs
=========================  ==============================================================================
``make check-ram-writes``  the twelve runs of ``design.json`` with the probes
``make test-ram-writes``   the ``errors`` and ``capture_reset`` run on the engine of release 1.1, whose
                           pipeline kept a sum's write through a reset, which must report a late result
                           RAM write
=========================  ==============================================================================

A single run goes through the script, for example
``scripts/ram_writes.sh --out build/checks/ram_writes "+test=capture_reset"``.

The case
--------

``capture_reset`` (instance 2) comes from ``model/gen_cases.py``, and its expected words from the model, as for
the other cases. The engine writes a feedback pair two edges after the port samples the pair's second sample,
one edge later when an output pair takes the single port in that edge. The generator picks a as the first edge
from 100 edges into the capture at which the port samples the second sample of a feedback pair at a + 1 and the
DAC samples the second output of a pair at a + 3. The case has five armed runs:

===  ===================================================  ==============================================
run  end                                                  reads after it
===  ===================================================  ==============================================
1    one-cycle reset 400 edges after its captures         none
     complete, in the lag search
2    one-cycle reset from 4947, feedback pair 38 waiting  feedback pairs 37 to 39 and the output words at
                                                          the same addresses from b + 3, again 200 edges
                                                          later, then ``STATUS``
3    two-cycle reset from 5619, pair 38 waiting           as run 2
4    one-cycle reset from 6291, pair 38 waiting           none, the next arm comes at 6498
5    completes, lag 9                                     ``STATUS``, pairs 37 to 39 of both captures and
                                                          the sums
===  ===================================================  ==============================================

The model gives no word of an ended run, so each word of the first read after runs 2 and 3 is remembered and
the second read must return it. Run 5 is read as the model gives it. The bench may hold twelve runs at most,
and all twelve are taken, so the case runs in one simulation right after ``errors``
(``+test=errors +then=capture_reset``). Alone it runs as ``+test=capture_reset``.

Result on commit 2ea40b1
------------------------

Sign-off's function checks pass on the tree of this change, without the probes:

=========================================================  =============================================
``signoff run signoff/dpd.toml --only ...``                result
=========================================================  =============================================
``lock,design,bench``                                      design 14 of 14, bench 15 of 15, lock not
                                                           applicable outside the main checkout
``design,bench,coverage,mutants``                          99.8% of lines, 99.585% of branches, default
                                                           draw 28 of 30 and 19 of 20 (survivors 11, 25
                                                           and 106, as before)
=========================================================  =============================================

Every run other than the new case prints the same summary as before. ``make check-ram-writes`` fails on the
one run that holds both cases::

    ram_writes: test=errors,then=capture_reset FAIL: 3 mismatches, 3 of them RAM writes
    MISMATCH edge 20926: capture RAM: word a6 written with 00000e3f552f8f82 after edge 20923, a + 3 of the reset from edge 20920, and before any arm
    MISMATCH edge 4953: capture RAM: word a6 written with 0000fdffb5f3e093 after edge 4950, a + 3 of the reset from edge 4947, and before any arm
    MISMATCH edge 5623: capture RAM: word a6 written with 0000efa0700e1fd7 after edge 5622, a + 3 of the reset from edge 5619, and before any arm
    RAM WRITES FAIL: 1 of 12 runs failed

The first line is the ``errors`` run's second reset, where the pair completes at a + 3 itself, and it is
written at the first gated edge of the read whose header is sampled at 20924. The second is run 2 of the new
case. At 4950 the output pair takes the port and the feedback pair waits, the engine goes idle, and the pair
is written at 4953, when the read whose header is sampled at 4951 opens the gate. The third is the two-cycle
reset of run 3. The gate is still open at a + 4 for the reset, and the engine, idle there, writes the pair.
Run 4 writes its pair at 6501, three edges after the arm, which the check allows. The other eleven runs have
no barred write.

``make test-ram-writes`` passes, since the release 1.1 engine makes the check report the result RAM too::

    MISMATCH edge 19820: result RAM: word 21 written with 000001a100017db4 after edge 19817, a + 3 of the reset from edge 19814, and before any arm

Seen at a port
--------------

We found no port that shows the late write. The reads after run 2 return the same words both times, and the
run passes at its ports. Pair 38 reads back as ``0093 ff3e ffb5 ffdf``, the feedback samples sampled at 4947
and 4948. Before run 2 the word held run 1's pair 38, which the model gives as (316, 551) and (-79, 702),
and it still held them at a + 3. Pair 39, which run 2 never reached, still returns run 1's words. Two facts keep the write out
of sight:

- the write takes the first edge at which the gate opens after the reset. When a read opens it, the read's
  first RAM access comes one edge later (the word of pair 37 at 4954), so no read can see the word before the
  write. When an arm opens it, the new capture writes every pair again before a read can reach them, since
  reads return zero while the engine is busy.
- the interface leaves the words of an ended run to how far the run had come, and the port sampled the two
  samples of the pair at a and a + 1, before the reset acts. An engine that had written the pair by a + 3
  would read back the same words, so a read cannot tell the late write from an allowed one.

Open
----

- ``make check-ram-writes`` fails on commit 2ea40b1. ``make ci`` now runs it last, so ci fails on this RTL.
  We did not run ``make ci`` as a whole. The RTL was not changed.
- sign-off's own bench cannot hold the probes, so the rule is checked only by our own script.
