First whole sign-off run
========================

The first routed database (run ``route-01``: three taps, area-flow mapping, core 122.7 x 183.6 um) went
through ``signoff run signoff/dpd.toml`` in both modes. The RTL was that of commit 84880fb, and the run took
20 minutes with ``patience = 3``. It ended::

    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of function, timing, layout and the decks passed on the first routed database. The two
failures had these causes.

- ``rtl`` failed because the working tree held the restructured equalizer and training multiplier (commit
  06a35bd) while the netlist came from the RTL before it::

      fail registers: 384 of 6142 registers' next states differ from the RTL: equalized_real[0], ...

  We reverted that commit for this pass (987737d). The check then still found 392 registers without a
  partner, all in the two transforms, where synthesis names the exchange buffers and pair registers of the
  ``g_stage`` generate blocks with bit names of its own (``buffer_imag[0][100]_reg`` in the netlist against
  two-index names such as ``buffer_real[8][12]`` in the RTL). They are listed under ``[[retimed]]`` in ``signoff/dpd.toml``, so that what they feed
  is compared by random runs. ``signoff run --only rtl`` then passed::

      PASS  rtl          7 of 7 items passed, 624 s
              note: not a full proof: 389 of 20892 compare points rest on 20000 random cycles

- ``record`` failed because ``runs/signoff.csv`` did not exist yet. It is written by a run with ``--record``.

Figures of the run:

=============================  ======================
figure                         value
=============================  ======================
setup slack, SS / TT / FF      +6.9 / +128.9 / +181.9 ps
hold slack, FF / TT / SS       +3.1 / +12.7 / +22.3 ps
clock latency, skew at SS      271.3 ps, 23.2 ps
port skew                      8.4 ps
clock slew at TT               18.3 ps
synthesized cells              55,868
placed cells                   57,156
cell area                      7,982.5 um2
utilization                    47.4%
power on the workload (TT)     70.3 mW (macros 45.5 mW)
static IR drop                 0.40% (2.8 mV)
DRC, router violations         0, 0
mutants caught                 93.3% (28 of 30), control 95.0%
coverage, lines / branches     99.8% / 99.6%
=============================  ======================

The IR figure feeds every M7 strap of the block, since ``[power]`` gives no sources. The chip's M8 straps
reach only some of them, so the figure is optimistic; a run with the crossing points as sources is still to
be made. Utilization is 5.6 points under the 53% target, because the core was sized with a growth of 30% over
the synthesized area and the design grew by 12%; the next pass sizes the core from this run.

Second run, with the record
---------------------------

With the RTL reverted and the renamed registers listed, the same database went through a whole run again,
with ``--record`` (24 minutes)::

    PASS  rtl          7 of 7 items passed, 1020 s
    PASS  routing      6 of 6 items passed, 840 s
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The verdict is on ``route-01`` alone: the flow's settings have moved
since that database was made (commit 9f03023), and our own utilization check still fails (47.4% against
53%), so the design is not signed off until ``make signoff`` passes from a clean checkout.
