Release 1.1 (run route-08)
==========================

Run ``route-08`` is ``make signoff THREADS=8`` in a fresh clone with empty build and home folders, started at
commit d68b04e. Before its extraction stage began the clone was brought to commit 335ded9, which changes the
ECO stage, its extraction and the sign-off configuration's ``[frozen]`` table, and before its sign-off step
to commit 85eac79, whose ``runs/signoff.csv`` holds route-07's figures for the record check. No stage before
the extraction has an input that differs between these commits. The ``make`` that was running kept the
Makefile of d68b04e, so inside it the ECO database was not extracted a second time and the test targets
that commit 74320d8 added to ``make signoff`` did not run. The ECO found every slack within its margins
(+12.6 ps setup at SS, +5.9 ps hold at FF) and passed the routed database on unchanged, so its second
extraction would have read the same layout. The test targets were run afterwards on the same database.

``make signoff`` ended with exit status 0 after 118 minutes. The machine was shared during that time with
the ECO run eco-04 (8 threads) and route-07's sign-off, so the time is an upper bound for 8 threads.

The final DEF of route-08 is byte for byte that of route-07, the development run of the same inputs, and so
are the final report, the clock figures and the models (``[[rebuilt]]`` passed against the views committed
from route-07).

Results
-------

===================================================  ==============================================
step                                                 result
===================================================  ==============================================
flow to GDS, views                                   done; setup +12.6 ps at SS, hold +5.9 ps at FF
``signoff run`` in ``make signoff``                  SIGNOFF PASS, 30 checks passed (frozen 6 of 6,
                                                     record 17 of 17); lock, antenna, levels and
                                                     faults not applicable
own checks in ``make signoff``                       power sources, layout (339 of 339), targets
                                                     (21 of 21), abutted row, row geometry, models
                                                     (every corner), test-models, four-state, scan:
                                                     all passed
test targets afterwards                              test-power-sources, test-check, test-targets,
                                                     test-abutted, test-row, test-fourstate,
                                                     test-scan: each failed its bad input as expected
``signoff run signoff/dpd.toml --release``           SIGNOFF PASS, 30 checks passed (record 17 of 17)
``signoff run signoff/dpd.toml --record``            SIGNOFF PASS, 29 checks passed; it wrote the same
                                                     figures as route-07's record
===================================================  ==============================================

The lock check is not applicable in a clone outside the project's own checkout, since it has no locked copy
to compare with. ``signoff run signoff/dpd.toml --only lock`` in the project's checkout passes.

The worst setup and hold paths of each mode are in ``runs/route-08_paths.txt``, excerpted from sign-off's
timing reports. In mode func the worst setup path enters at ``cfg_in_data[4]`` (+13.2 ps at SS), and the
worst hold path in both modes is a scan shift path of the training engine into ``dac_i[3]`` (+5.9 ps at
FF). In mode shift the worst setup path is ``scan_en`` (+4,429.5 ps at SS).

More draws of DRC windows and mutants
-------------------------------------

Sign-off's drc check runs the deck on a sample of the die's 234 windows (47 in each run), and mutants on a
sample of mutations. Three more seeds were run on route-08's database, each with its own output folder
(``signoff run signoff/dpd.toml --only drc,mutants --seed N``):

====  ===================================  ===================  ==================  ===================
seed  drc (47 windows each)                mutants, all         mutants, control    time (drc, mutants)
====  ===================================  ===================  ==================  ===================
11    PASS, 0 markers judged (63,588 in    30 of 30 caught      16 of 20 caught     1,263 s, 1,428 s
      15 rules that stock blocks break)
12    PASS, 0 judged (63,116 stock)        29 of 30             18 of 20            1,266 s, 1,453 s
13    PASS, 0 judged (63,354 stock)        26 of 30             18 of 20            1,250 s, 1,478 s
====  ===================================  ===================  ==================  ===================

Every run passed its bars (85% of all mutants, 70% in control logic). The release run's own draw had
60,846 stock markers in 14 rules and 28 of 30 and 19 of 20 mutants caught. How far the three draws of
windows overlap each other and the release run's was not counted. The new draws left these mutants alive,
as sign-off names them:

- seed 11: 90 (``u_outbuf.read_enable`` stuck at 1), 96 (``reset_stage2`` stuck at 1 in the logic of
  ``u_config.read_header``), 99 (``swap_waiting && swap_count <= 3'd1`` stuck at 1, ``u_config.swap_complete``),
  101 (``reset_stage2`` stuck at 1, ``u_timebase.block_count``).
- seed 12: 20 (``stage_kind[2] == KIND_CORRELATE`` stuck at 1 in ``dpd_train``), 97 (``u_config.read_header``
  stuck at 1 in ``read_header || read_live``), 105 (``u_train.step[0]`` inverted, ``u_train.output_spare``).
- seed 13: 0 (a bit of the constant in ``shifted < -32'sd2048`` of ``u_train.basis``), 2 (a bit of a reset
  constant of ``u_timebase.sample_slot``), 14 (a clock inverted at pin ``wclk`` of
  ``u_equalizer.u_ram.u_macro``), 21 (``!swap_complete`` stuck at 0 in ``u_config.swap_finishing``), 106 (the condition of
  ``capture_delay <= fb_delay`` inverted), 109 (bit 1 of ``read_remaining - 9'd1`` stuck at 1).

Each of these needs a better test, or an argument like those in ``runs/mutants.rst`` that no port-visible
value can differ. Neither was done in this release; they are listed under Open in the README.

Not checked
-----------

- The release run's timing figures come from one database. The ECO's repair path did not run in it; it ran
  on route-05's database in eco-04 (``runs/eco_repair.rst``).
- The lock check was not applicable in the clone (above).
