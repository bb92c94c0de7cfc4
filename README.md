# gopak-dpd

`dpd` is the transmit linearizer of one E-band transmit chain: an overlap-save frequency-domain equalizer
built on a pair of 32-point serial commutator transforms, a memory-polynomial predistorter with three gain
tables, a training engine that captures the output and the PA feedback, and a 16-bit configuration chain. It
is hardened as one arrayable ASAP7 macro at 1.0 GHz with eight SRAM macros; the chip abuts four instances in
a row.

![routed layout](runs/dpd_routed_small.png)

Figures come from run `route-12`, the release run of 1.2: `make signoff` in a fresh clone with empty build and
home folders at commit 7c1b175 (`runs/release_1_2.rst`). The RTL is that of commit 2ea40b1, release 1.1's RTL
(987737d) with the training engine's pipeline reset at reset. The bench figures come from commit ab5758e,
whose bench and vectors are those of 7c1b175 (`runs/mutants.rst`). The sign-off figures are from `signoff run
signoff/dpd.toml --release` on route-12's database at commit 9bff271, which holds route-12's own views; it
ended SIGNOFF PASS. Route-12's own sign-off step ended SIGNOFF FAIL on `rebuilt` alone (Status). `--record` on
the same database wrote `runs/signoff.csv`. The rest comes from our own checks on the same database. The SRAM
macros have a typical Liberty only, so every timing figure on a path through them is an estimate with a 10%
derate.

| target (specification) | measured in route-12 | source | met |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | +2.0 ps worst slack (func, the chain input `cfg_in_sop`) | sign-off slack | yes |
| hold at FF, 8 ps uncertainty | +7.2 ps (a scan shift path), both modes | sign-off slack | yes |
| scan shift at 100 MHz (mode shift), `scan_en` timed | +4,388.8 ps setup (on `scan_en`), +7.2 ps hold | sign-off slack | yes |
| insertion delay at most 350 ps at SS | 312.6 ps latest clock pin, 280.6 ps mean | `check_targets.py` | yes |
| skew at most 80 ps | 46.0 ps over 6,536 register and macro clock pins | `check_targets.py` | yes |
| port budgets: north 500 ps, chain 400 ps, south 650 ps | met, chain constrained at 600 ps, port skew 12.7 ps at SS | sign-off sdc, slack, clocks | yes |
| four abutted instances, chain at SS setup and FF hold | +349.1 ps setup, +121.0 ps hold on each of 3 hops; +2.0 ps setup, +7.2 ps hold inside | `make check-abutted` | yes |
| abutted row: chain pins meet, seams keep spacing | 18 pin pairs a seam, nearest foreign shape 0.25 um | `make check-row` | yes |
| pins: samples, strobe, clock, ID, scan north; DAC and feedback south; chain west and east | as specified, north and south on M5, west and east on M4 | `check_layout.py` | yes |
| east pins mirror west pins | 18 of 18 in offset, layer and width, in the database and the LEF | `check_targets.py`, `check_twins.py` | yes |
| outline: die 21,000 to 21,700 um2, core aspect about 1.5 | die 120.096 x 179.280 um, 21,531 um2; core aspect 1.511 | sign-off goals, `check_layout.py` | yes |
| utilization 53% | 53.3% | `check_layout.py` | yes |
| signals on M1 to M7, nothing on M8 and M9 | no shape on M8, M9, V7 or V8 | `check_targets.py`, sign-off routing | yes |
| SLVT at most 28% of cells | 1.1% (648 of 59,277) | `check_targets.py` | yes |
| static IR drop at most 2% per rail, SRAMs at 1.5 mW, fed at the chip's M8 crossings | 1.19% VDD, 0.72% VSS (168 feed points a rail) | sign-off ir | yes |
| full scan, eight balanced chains | 8 chains of 815 and 816 flops, all 6,522 flops | `scan_shift.py`, `check_targets.py` | yes |
| clock gate on the training engine | one ICG, enabled by arm, run, chain reads and scan_en | RTL, sign-off structure | yes |
| throughput 0.75 samples per cycle | 0.75 | bench `workload` | yes |
| latency at most 200 cycles, equal in every instance | 169 in every run, spread 0 | bench, goals | yes |
| about 52,000 placed cells, eight SRAM macros | 52,560 cells without buffers and ties, 59,277 placed in all, 8 macros | sign-off size | yes |
| DRC and LVS | 0 markers beyond a stock block's, LVS clean | sign-off drc, lvs | yes |
| Liberty at SS, TT and FF within 10 ps of the routed macro | every arc, `scan_en`'s included, and the clock latency of both edges within 9.0 ps at every corner | `make check-models` | yes |
| LEF abstract | built, 18 twin pins match | `make views`, `check_twins.py` | yes |

## Status

The design is signed off at release 1.2 on run `route-12`'s database: `signoff run signoff/dpd.toml
--release` at commit 9bff271 ended SIGNOFF PASS (30 checks passed; lock, antenna, levels and faults not
applicable), and every target of the specification is met in that run. Route-12 itself, a clean `make
signoff` at commit 7c1b175, ended SIGNOFF FAIL on one check: `rebuilt` found its Liberty views other than the
committed ones, which came from route-11, a run of the same inputs on the same machine. The flow is not
repeatable (below, Open): the tree-repair stage mirrors a few cells differently in every run. Commit 9bff271
holds route-12's own views, and every other sign-off check and every own check and its test passed inside
route-12's `make signoff` (`runs/release_1_2.rst`). No clean `make signoff` of commit 9bff271 or later was
run, and one would likely fail `rebuilt` again for the same reason. What is still open is listed below.

Release 1.2 replaces the layout of release 1.1 because the bench found a bug in its RTL. The `errors` run now
ends a training run by a one-cycle reset in the middle of the sums and reads the result RAM twice. On the RTL
of release 1.1 the second read returned another word than the first (`MISMATCH edge 20297`), since the
engine's pipeline kept a sum's write through the reset and made it at the next chain read. Commit 2ea40b1
resets `stage_kind` and `write_pending`, the run passes on it and stays in the bench as its test, and the
layout was built again from that RTL (`runs/mutants.rst`, Miss). Route-10, the first release run of that RTL,
parted from the later runs before its ECO (+1.3 ps of setup against +2.2), perhaps by the same mirroring (not
checked: its database is gone), and its machine was replaced before it ended; route-12 is the release run
(`runs/release_1_2.rst`).

Closed:
- function: twelve bench runs bit-exact against the NumPy model, 99.8% of lines (1000 of 1002) and 99.585% of
  branches (480 of 482), and in the default draw 28 of 30 mutants and 19 of 20 in control logic caught. Six
  more draws (seeds 11 to 16) were run on the same bench, and every survivor of the seven draws was treated
  once: of 29 mutants, 11 are now caught by new bench cases, 7 are proved to change no port, and 11 stay open
  (below, `runs/mutants.rst`). Gate simulation of both netlists from random and all-ones starts, the
  four-state Icarus run and the scan shift of every chain pass.
- equivalence: `rtl` proves every register of the final netlist against the RTL by name, the exchange
  buffers included; 389 of 20,830 compare points (product registers of the predistorter's and training
  engine's multipliers) rest on 20,000 random cycles, as sign-off notes.
- layout: the outline of the specification, utilization 53.3%, setup and hold in both modes at every corner
  with `scan_en` timed in mode shift, the clock targets, IR at the chip's M8 crossings, DRC and LVS, and our
  own layout, target, scan, row and four-instance checks.
- clock entry: `core_clk` drives one buffer fixed under its pin, and the tree is rooted there. The pin
  carries 1.4 fF of its own instead of 19.3 fF, and the models' clock latency agrees with the routed macro
  within 1 ps on both edges at every corner (`runs/clock_entry.rst`).
- hand-off: GDS, LEF, Liberty at SS, TT and FF with `scan_en`'s arcs of mode shift, netlist, SPEF and SDC
  (`make views`), and the model check shown failing on a model with one setup arc moved 15 ps.

Open:
- `scan_en` reaches its 6,522 scan flops through a chain of buffers that repair_design built for slew (143
  `BUFx24` in route-07, 140 `scan_en` buffers in route-12's power breakdown), about 1.4 ns from the pin to the
  farthest flop at SS. Shift and capture at 100 MHz meet it with 4.4 ns to spare, and the models state it
  (setup arc 1,110 ps at SS in route-12), but it is not a balanced tree (`runs/scan_enable.rst`).
- the ECO stage's repair path has run on one database only: in eco-04 it repaired a hold violation on
  route-05's routed database and routed it again to 0 markers, and sign-off's timing, routing and frozen
  groups passed on the result. Routing every signal net again costs a whole detailed route (49 minutes on 8
  threads). In the release run it found nothing under its margins (`runs/eco_repair.rst`).
- the committed models, route-12's, read the chain outputs' clock-to-output up to 9.0 ps early (the earliest
  arc of `cfg_out_data[14]`, falling, at FF), within our 10 ps bound. write_timing_model builds an output's
  table from its buffer alone and leaves out the wire from the buffer to the pin, 91 um on
  `cfg_out_data[14]`, and with 20 fF on the outputs those models were 44 ps early. The view scripts now
  measure the tables on the routed macro at each load. Models built so from route-12 are within 0.2 ps of
  it on every clock-to-output arc at 4 fF and within 0.5 ps at 0 and 20 fF, but they are not committed, so
  the committed ones differ from what `make views` builds until the next release commits new ones. A chip
  path through the model can carry an arc's error and the clock latency's error together.
- the tree builder keeps two delay buffers (57 ps at SS) on the register trunk to balance the clock gate's
  branch; taking them out was not tried.
- the LEF blocks M1 to M7 over the whole outline and was not tried in a top-level route. The Liberty models
  carry no on-chip variation, and the earliest clock-to-output arcs use `sdf_cond : "earliest"`, which
  readers other than OpenSTA may treat differently.
- setup at SS is met by +2.0 ps (sign-off, from `cfg_in_sop` to a chain register) and hold at FF by +7.2 ps
  on a scan shift path inside the block, the same in the abutted row. The flow's final report read +2.2 ps
  of setup, over the ECO's 2 ps margin, so the ECO did nothing. No margin beyond the specification's
  uncertainty and derate is left on that path, which passes three hold buffers (63 ps) that the same input
  needs for hold at FF (`runs/route-12_paths.txt`).
- the flow does not repeat itself. From the same tree database (byte for byte the same in route-11 and
  route-12), the tree-repair stage's `optimize_mirroring` mirrors 16,669 cells, and 2 to 7 of them come out
  the other way between any two runs. Six scratch runs of that stage from route-11's tree database, two each
  with 8 threads, with one thread around `optimize_mirroring` and with address randomization off, gave six
  different databases; two runs without `optimize_mirroring` wrote the same database byte for byte. Those few
  cells move hold by about 1 ps and the Liberty arcs beyond sign-off's 1%, so a fresh `make signoff` fails
  `rebuilt` against committed views unless it happens to mirror the same way. Without `optimize_mirroring`,
  scratch run route-13 (flow edit not committed) routed to 0 markers with setup +4.8 ps and hold +6.3 ps in
  the flow's final report, against route-12's +2.2 ps and +7.2 ps; it had no sign-off and ran once
  (`runs/release_1_2.rst`). The flow change and a release from it are not done.
- the extra draws of sign-off's mutants on the final bench (seeds 11 to 16, `runs/mutants.rst`) pass their
  bars except seed 14, which catches 25 of 30 over all modules, one short of 85%. Five of its eight
  survivors are proved to change no port, but sign-off counts them as survivors. We found no value defined
  at a port that any survivor below changes, and none of them has a proof that meets our rule (a miter with
  every input free that reports `Property proved` and fails on a nearby port-changing mutant):
  - default #11, tap 1's gain RAM read at every edge: the read word is proved equal, the path to the DAC
    rests on the argument.
  - default #106, the inverse transform's pair register loaded every cycle: argument and random
    simulations, no proof.
  - seed 11 #90, the output RAM read at every edge: the output buffer's part is proved, the miter through
    the predistorter stayed undecided.
  - seed 11 #101, `block_count` kept through reset, and seed 13 #14, the coefficient RAM written on the
    falling edge: argument and random simulations, no proof.
  - seed 12 #20, the accumulator loaded at every edge: proved only on a miter reduced by register
    equalities that were not proved themselves; the plain miter stayed undecided.
  - seed 12 #97, the training engine's clock gate held open during chain reads: miter undecided.
  - seed 14 #3 (`keep` held at 1 in the output buffer) and seed 15 #95 (`block_index` reset to 2): miters
    undecided.
  - seed 14 #8, a Booth digit of the equalizer's coefficient: a combinational check of the register-free
    pipeline only.
  - seed 14 #10, the `reset` net: a port changes only from a power-up state with the engine running and its
    gate closed, which no bench can set; no proof.
- a one-cycle reset during a capture can leave a feedback pair waiting for the capture RAM, and the engine
  writes it at the next opening of its clock gate, after edge a + 3. A reset of two cycles writes it at
  a + 4. The interface says that nothing is written after a + 3. `make check-ram-writes` runs the bench with
  probes on the two training RAMs, and it fails on the RTL of commit 2ea40b1 in the `errors` run and in the
  new `capture_reset` case, which resets the engine with a pair waiting (`runs/capture_reset.rst`). Sign-off's
  bench cannot hold the probes, and it passes. The first RAM access of a chain read comes one edge after
  that write, and the word is one that the ended run may have written by a + 3, so no read in our runs
  differs, but we have no proof that no port can show it. The RTL was not changed for it.
- branch coverage is 99.585% (480 of 482), under 99.6%: the two `default` arms of the twiddle tables in
  `dpd_fft_stage` cannot be reached.
- the cause of the router's DRT-1231 on a reloaded routed database is not known; the ECO avoids it by
  routing every net again.

## Hand-off views

| file | how it is built | committed |
|---|---|---|
| `build/dpd/6_final.gds`, copied to `build/views/dpd.gds` | `make gds`, `make views` | no |
| `views/dpd.lef` | `make views`, then `make views-commit` | yes |
| `views/dpd_ss.lib`, `dpd_tt.lib`, `dpd_ff.lib` | `make views`, then `make views-commit` | yes |
| `build/views/dpd.v` (final netlist) | `make final`, `make views` | no |
| `build/views/dpd_ss.spef`, `dpd_tt.spef`, `dpd_ff.spef` | `make views` | no |
| `build/views/dpd_func.sdc`, `dpd_shift.sdc` | `make views` | no |

Sign-off compares the committed LEF and Liberty with a fresh build (`[[rebuilt]]`). The integration notes
(`doc/integration.rst`) give what the chip must provide and may rely on.

## Releases

| release | commit | run | what it brought |
|---|---|---|---|
| 1.2 | 470d299 | `route-12` (views and sign-off at 9bff271) | the training engine's pipeline reset at reset (a bug that the new `errors` run found), twelve bench runs with the cases that catch 11 more mutants, the survivors' record, the power and area breakdown |
| 1.1 | 5d3aad2 | `route-08` | the clock entry buffer, `scan_en` timed in mode shift and in the flow, models within 10 ps at every corner with `scan_en`'s arcs, a model check that catches its bad model, an ECO stage that routes every net again and a frozen check on it |
| 1.0 | 6621650 | `route-05` (release comparison `route-06`) | the first signed-off macro; the models' falling-edge clock latency missed 10 ps at SS and TT |

Release 1.0 stays buildable from its commit. Its record is in `runs/closure.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD (with OpenSTA), Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy and pytest, and the OpenROAD flow scripts' ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, used in place. `.ci/run` installs the packages it needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, the unit benches, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan and constraint checks, sign-off's early checks on the placed database, the four-state and scan shift checks, the IR feed points on the placed database, the target, abutted-timing, row and feed-point checks on their bad inputs, and last the training RAM write check with its test; it ends with `ci: 16 passed, 0 failed`. With 14 steps it printed `ci: 14 passed, 0 failed` after 1,007 s from `.ci/run` in a fresh clone of commit 1229e2c with empty build and home folders. On the RTL of commit 2ea40b1 it stops at `check-ram-writes` (Open) |
| `make signoff` | rebuilds every stage from an empty build folder to GDS, the ECO and the hand-off views, runs the whole sign-off in both modes (func, shift) and our own checks; 128 minutes on 8 threads in route-12 (on a shared machine), outside CI; it fails sign-off's `rebuilt` check unless the flow mirrors the cells as the committed views' run did (Open) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each; a stage reruns when the content of its inputs changes (its script, the settings files it names, the constraints) |
| `make views` | the hand-off views from the final database into `build/views/`; `make views-commit` copies the LEF and Liberty files into `views/` |
| `make check-targets`, `check-abutted`, `check-row`, `check-models`, `check-power-sources`, `check-scan`, `check-fourstate` | our own checks on the final database, each with a `test-` target that shows it failing on a bad input |
| `make check-ram-writes`, `test-ram-writes` | the bench runs with write probes bound to the capture and result RAMs, which fail on a write after edge a + 3 of a reset before the next arm, and the same on the engine of release 1.1 (`runs/capture_reset.rst`) |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases/` from the NumPy model |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan, clocking, closure and power grid), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file, with wrappers for the macros and the clock gate |
| `model/` | the NumPy reference model, its tests and the vector generator |
| `tb/` | the top-level testbench, the macro and clock-gate simulation models, unit benches, the scan shift bench |
| `tests/cases/` | vectors and bad inputs that the project writes |
| `constraints/` | SDC by mode (func, shift) and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/settings/`, the settings by stage |
| `mk/` | make rules of the hand-off views and of the abutted row |
| `views/` | the committed hand-off views (LEF, Liberty at SS, TT and FF), generated by `make views` |
| `scripts/` | our own checks of what sign-off does not measure, and the generators of the views' Liberty edits and the IR feed points |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
