# gopak-dpd

`dpd` is the transmit linearizer of one E-band transmit chain: an overlap-save frequency-domain equalizer
built on a pair of 32-point serial commutator transforms, a memory-polynomial predistorter with three gain
tables, a training engine that captures the output and the PA feedback, and a 16-bit configuration chain. It
is hardened as one arrayable ASAP7 macro at 1.0 GHz with eight SRAM macros; the chip abuts four instances in
a row.

![routed layout](runs/dpd_routed_small.png)

Figures come from run `route-17`, the release run of 1.3: `make signoff` in a fresh clone of commit 96617ff
with empty build and home folders, on 8 threads, which ended SIGNOFF PASS with every own check passing and
make's exit status 0 (`runs/release_1_3.rst`). Commit 96617ff holds the views, the layout picture and the
sign-off record of route-15, a run of the same sources, and route-17 rebuilt all of them to within sign-off's
`rebuilt` and `record` checks. `signoff run signoff/dpd.toml --release` on route-17's database at 96617ff
also ended SIGNOFF PASS. The RTL is that of commit 5727c17, which clears the training engine's capture
registers at reset. The rest comes from our own checks on the same database. The SRAM macros have a typical
Liberty only, so every timing figure on a path through them is an estimate with a 10% derate.

| target (specification) | measured in route-17 | source | met |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | +14.0 ps worst slack (func, a multiplier of the training engine) | sign-off slack | yes |
| hold at FF, 8 ps uncertainty | +3.3 ps (tap 0's gain RAM write enable), both modes | sign-off slack | yes |
| scan shift at 100 MHz (mode shift), `scan_en` timed | +4,526.9 ps setup (on `scan_en`), +3.3 ps hold | sign-off slack | yes |
| insertion delay at most 350 ps at SS | 316.5 ps latest clock pin, 280.4 ps mean | `check_targets.py` | yes |
| skew at most 80 ps | 49.5 ps over 6,536 register and macro clock pins | `check_targets.py` | yes |
| port budgets: north 500 ps, chain 400 ps, south 650 ps | met, chain constrained at 600 ps, port skew 21.3 ps at SS | sign-off sdc, slack, clocks | yes |
| four abutted instances, chain at SS setup and FF hold | +362.8 ps setup, +110.1 ps hold on each of 3 hops; +14.0 ps setup, +3.3 ps hold inside | `make check-abutted` | yes |
| abutted row: chain pins meet, seams keep spacing | 18 pin pairs a seam, nearest foreign shape 0.25 um | `make check-row` | yes |
| pins: samples, strobe, clock, ID, scan north; DAC and feedback south; chain west and east | as specified, north and south on M5, west and east on M4 | `check_layout.py` | yes |
| east pins mirror west pins | 18 of 18 in offset, layer and width, in the database and the LEF | `check_targets.py`, `check_twins.py` | yes |
| outline: die 21,000 to 21,700 um2, core aspect about 1.5 | die 120.096 x 179.280 um, 21,531 um2; core aspect 1.511 | sign-off goals, `check_layout.py` | yes |
| utilization 53% | 53.6% | `check_layout.py` | yes |
| signals on M1 to M7, nothing on M8 and M9 | no shape on M8, M9, V7 or V8 | `check_targets.py`, sign-off routing | yes |
| SLVT at most 28% of cells | 1.1% (657 of 59,618) | `check_targets.py` | yes |
| static IR drop at most 2% per rail, SRAMs at 1.5 mW, fed at the chip's M8 crossings | 1.19% VDD, 0.72% VSS (168 feed points a rail) | sign-off ir | yes |
| full scan, eight balanced chains | 8 chains of 815 and 816 flops, all 6,522 flops | `scan_shift.py`, `check_targets.py` | yes |
| clock gate on the training engine | one ICG, enabled by arm, run, chain reads and scan_en | RTL, sign-off structure | yes |
| throughput 0.75 samples per cycle | 0.75 | bench `workload` | yes |
| latency at most 200 cycles, equal in every instance | 169 in every run, spread 0 | bench, goals | yes |
| about 52,000 placed cells, eight SRAM macros | 52,903 cells without buffers and ties, 59,618 placed in all, 8 macros | sign-off size | yes |
| DRC and LVS | 0 markers beyond a stock block's, LVS clean | sign-off drc, lvs | yes |
| Liberty at SS, TT and FF within 10 ps of the routed macro | every arc, `scan_en`'s included, and the clock latency of both edges within 1.0 ps at every corner | `make check-models` | yes |
| LEF abstract | built, 18 twin pins match | `make views`, `check_twins.py` | yes |

## Status

The design is signed off at release 1.3. One `make signoff` from a clean checkout of commit 96617ff (run
`route-17`) ended SIGNOFF PASS, with `rebuilt` and `record` passing against the committed views and record,
every own check and its test passing, and make's exit status 0. `--release` on its database passed too.
The flow repeats itself on 8 threads: route-15 and route-16, two runs of one commit side by side, wrote the
same database at every stage, and route-17 rebuilt route-15's views. `make signoff` refuses any other thread
count. What is still open is listed below.

Release 1.3 replaces release 1.2 for five reasons, each with its record:
- the flow did not repeat itself, since the tree-repair stage's `optimize_mirroring` mirrored a few cells
  differently in every run. It is no longer run there (`runs/release_1_3.rst`, Repeatability).
- the training engine wrote a waiting feedback pair to the capture RAM after edge a + 3 of a one-cycle reset,
  against the interface's Reset section. `make check-ram-writes` fails on the RTL of commit 2ea40b1 and
  passes on commit 5727c17, which clears the capture registers at reset (`runs/capture_reset.rst`,
  `runs/capture_reset_fix.rst`).
- route-12's worst setup path, +2.0 ps from `cfg_in_sop`, passed three hold buffers that hold repair had put
  on the chain decode that it shares with short paths. Hold repair after the tree now keeps the stage's
  setup margin, and the worst path from a chain input has +33.4 ps at SS in route-17 (+58.2 ps into
  `cfg_out_data[9]`).
- the ECO's margins were below the gaps measured between the flow and sign-off and between two runs. They
  are now the release aims plus those gaps, 12 ps of setup and 8 ps of hold (the plan, Timing closure).
- the models read the chain outputs' clock-to-output up to 9.0 ps early, because `write_timing_model`
  leaves out the wire from the output buffer to the pin. The view scripts now measure the tables on the
  routed macro, and the models agree with it within 1.0 ps.

Closed:
- function: twelve bench runs bit-exact against the NumPy model (the `errors` run goes on into the new
  `capture_reset` case), 99.8% of lines (1000 of 1002) and 99.585% of branches (480 of 482), and in
  the default draw 28 of 30 mutants and 19 of 20 in control logic caught, with the same three survivors as on
  release 1.2's RTL. Gate simulation of both netlists from random and all-ones starts, the four-state Icarus
  run, the training RAM write check and the scan shift of every chain pass.
- the capture reset: no capture or result RAM write follows edge a + 3 of a reset until the next arm in any
  bench run (`make check-ram-writes`, which fails on the RTL of commit 2ea40b1 at three edges). The other
  units were read for a register whose pending work can reach a RAM write or a port after a reset, and none
  was found (`runs/capture_reset_fix.rst`).
- equivalence: `rtl` proves every register of the final netlist against the RTL by name, the exchange
  buffers included; the product registers of the predistorter's and training engine's multipliers rest on
  random cycles, as sign-off notes.
- layout: the outline of the specification, utilization 53.6%, setup and hold in both modes at every
  corner with `scan_en` timed in mode shift, the clock targets, IR at the chip's M8 crossings, DRC and LVS,
  and our own layout, target, scan, row and four-instance checks.
- repeatability: two runs of one commit give the same databases, netlists, parasitics, GDS and views stage by
  stage (`make compare-builds`, `runs/release_1_3.rst`), and `make signoff` is pinned to 8 threads.
- clock entry: `core_clk` drives one buffer fixed under its pin, and the tree is rooted there
  (`runs/clock_entry.rst`).
- hand-off: GDS, LEF, Liberty at SS, TT and FF with `scan_en`'s arcs of mode shift, netlist, SPEF and SDC
  (`make views`). The clock-to-output tables are measured on the routed macro at each of the seven loads, and
  the model check fails on a model with one setup arc moved 15 ps.

Open:
- hold at FF is met by +3.3 ps, under our aim of 5 ps, on the write enable of tap 0's gain RAM. The SRAM
  wants 50 ps of hold, and its clock arrives about 40 ps after the launching register's. The flow's hold
  repair reads that path with global-route parasitics and found 15 ps, and routing took 12 ps of it. The ECO
  then tried one hold buffer there and took it back, after which the net's parasitics were estimated from
  its global route (9.2 ps against 3.3 ps extracted), so it saw nothing left to repair. Sign-off's setup
  slack of +14.0 ps meets the 10 ps aim.
- the ECO routes every signal net again after a change, a whole detailed route (about 30 minutes on 8
  threads in route-15). Scratch runs found the cause of the router's DRT-1231 on a reloaded routed database: a few wires end cut square 3 nm short of every access point of a scan flop's M2 pin strap, on the edge of a router box of a later pass. A stage that also strips those nets' wires routed only the changed nets of route-12's database to 0 markers, but it is not in this release's flow (`runs/release_1_3.rst`, The ECO route).
- the committed Liberty models were checked at the loads of the constraints only (4 fF on the chain
  outputs, 10 fF on `dac_*`), and `check-models` compares no output slew. A scratch run with 0 and 20 fF on
  the outputs agreed within 0.5 ps on route-12's database; route-17's was not run so.
- the chain outputs' buffers sit near the chain registers in the west half, so the wire from buffer to pin
  is up to 91 um (`cfg_out_data[14]`). The hop's setup slack is +362.8 ps; the placement was left as it is.
- `scan_en` reaches its 6,522 scan flops through a chain of buffers that repair_design built for slew, about
  1.4 ns from the pin to the farthest flop at SS. Shift and capture at 100 MHz meet it with 4.5 ns to spare,
  and the models state it, but it is not a balanced tree (`runs/scan_enable.rst`).
- the tree builder keeps two delay buffers (57 ps at SS) on the register trunk to balance the clock gate's
  branch; taking them out was not tried.
- the LEF blocks M1 to M7 over the whole outline and was not tried in a top-level route. The Liberty models
  carry no on-chip variation, and the earliest clock-to-output arcs use `sdf_cond : "earliest"`, which
  readers other than OpenSTA may treat differently.
- the extra draws of sign-off's mutants (seeds 11 to 16, `runs/mutants.rst`) ran on the RTL of commit
  2ea40b1 and were not repeated on 5727c17. On that RTL they passed their bars except seed 14, which caught
  25 of 30 over all modules, one short of 85%. We found no value defined at a port that any survivor below
  changes, and none of them has a proof that meets our rule (a miter with every input free that reports
  `Property proved` and fails on a nearby port-changing mutant):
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
- branch coverage is 99.585% (480 of 482), under 99.6%: the two `default` arms of the twiddle tables in
  `dpd_fft_stage` cannot be reached.
- sign-off's bench cannot hold the RAM write probes (it rejects a `bind` as reaching inside the design), so
  the capture reset rule is checked by our own `make check-ram-writes`, not by sign-off, and no proof shows
  that no other input sequence writes late.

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
| 1.3 | 96617ff | `route-17` (views and record from `route-15`) | a flow that repeats itself on 8 threads, the training engine's capture registers cleared at reset with a RAM write check, hold repair that keeps setup margin, ECO margins from measured gaps, models measured on the routed macro at each load, one clean `make signoff` to SIGNOFF PASS |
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
| `make ci` | the test command: the model's tests, the unit benches, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan and constraint checks, sign-off's early checks on the placed database, the four-state and scan shift checks, the IR feed points on the placed database, the target, abutted-timing, row, feed-point and build-comparison checks on their bad inputs, and last the training RAM write check with its test; it ends with `ci: 17 passed, 0 failed`. It printed `ci: 17 passed, 0 failed` after 1,099 s from `.ci/run` in a fresh clone of commit 96617ff with empty build and home folders; the commits after it change documents only |
| `make signoff` | rebuilds every stage from an empty build folder to GDS, the ECO and the hand-off views, runs the whole sign-off in both modes (func, shift) and our own checks; outside CI. It runs on 8 threads and refuses any other `THREADS`, since runs repeat exactly only at a fixed count. Route-17 took 8,473 s (141 minutes) with make's exit status 0, on a machine shared with other runs |
| `make compare-builds COMPARE_A=... COMPARE_B=...` | compares two build folders stage by stage: each database written out as DEF with its global-route guides, the netlists, parasitics, GDS and views, with dates masked; `make test-compare-builds` shows it failing on a mirrored macro and a changed gate |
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
