# gopak-dpd

`dpd` is the transmit linearizer of one E-band transmit chain: an overlap-save frequency-domain equalizer
built on a pair of 32-point serial commutator transforms, a memory-polynomial predistorter with three gain
tables, a training engine that captures the output and the PA feedback, and a 16-bit configuration chain. It
is hardened as one arrayable ASAP7 macro at 1.0 GHz with eight SRAM macros; the chip abuts four instances in
a row.

![routed layout](runs/dpd_routed_small.png)

Figures come from run `route-20`, the release run of 1.4: `make signoff` in a fresh clone of commit 519dd52
with empty build and home folders, on 8 threads, which ended SIGNOFF PASS (31 checks passed; antenna, levels
and faults not applicable) with every own check and its test passing and make's exit status 0, then
`signoff run signoff/dpd.toml --release` on its database, which passed (`runs/route-20_release.txt`).
Commit 519dd52 holds the record, views and picture of the build run `route-18` (commit 9038316);
route-20 rebuilt the same LEF and Liberty byte for byte and each of the 17 recorded figures equal. Power is sign-off's at TT over the traffic window of the workload run,
the 1,365 cycles from the first output sample to the last input sample (the plan, Power figure). The SRAM
macros have a typical Liberty only, so every timing and power figure that rests on them is an estimate.

| target (specification) | measured in route-20 | source | met |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | +18.8 ps worst slack (func, a rotator of the inverse transform) | sign-off slack | yes |
| hold at FF, 8 ps uncertainty | +9.2 ps (the output buffer's read enable into its RAM's `ren_in`), both modes | sign-off slack | yes |
| scan shift at 100 MHz (mode shift), `scan_en` timed | +5,405.9 ps setup (`scan_en` to the training engine's gate), +9.2 ps hold | sign-off slack | yes |
| power at TT over the traffic window: 16 mW or more below release 1.3's 77.871 mW (aim 20 mW) | 59.296 mW, 18.575 mW below; the aim is missed by 1.4 mW | sign-off power | yes |
| power at TT over the whole workload run, given beside it | 43.350 mW (release 1.3: 70.394 mW) | sign-off power, window taken out | - |
| insertion delay at most 350 ps at SS | 310.3 ps latest clock pin, 279.7 ps mean | `check_targets.py` | yes |
| skew at most 80 ps over the sinks | 45.5 ps over 6,600 register and macro clock pins, 1,314 of them behind clock gates | `check_targets.py` | yes |
| port budgets: north 500 ps, chain 400 ps, south 650 ps | met, chain constrained at 600 ps, port skew 14.9 ps | sign-off sdc, slack, clocks | yes |
| four abutted instances, chain at SS setup and FF hold | +379.2 ps setup, +108.7 ps hold on each of 3 hops; +18.8 ps setup, +9.2 ps hold inside | `make check-abutted` | yes |
| abutted row: chain pins meet, seams keep spacing | 18 pin pairs a seam, nearest foreign shape 0.294 um | `make check-row` | yes |
| pins: samples, strobe, clock, ID, scan north; DAC and feedback south; chain west and east | as specified, north and south on M5, west and east on M4 | `check_layout.py` | yes |
| east pins mirror west pins | 18 of 18 in offset, layer and width, in the database and the LEF | `check_targets.py`, `check_twins.py` | yes |
| outline: die 21,000 to 21,700 um2, core aspect about 1.5 | die 120.096 x 179.280 um, 21,531 um2; core aspect 1.511 | sign-off goals, `check_layout.py` | yes |
| utilization 53% | 52.5% | `check_targets.py` | yes |
| signals on M1 to M7, nothing on M8 and M9 | no shape on M8, M9, V7 or V8 | `check_targets.py`, sign-off routing | yes |
| SLVT at most 28% of cells | 1.2% (670 of 57,514) | `check_targets.py` | yes |
| static IR drop at most 2% per rail, SRAMs at 1.5 mW, fed at the chip's M8 crossings, over the traffic window | 0.91% VDD, 0.59% VSS (168 feed points a rail) | sign-off ir | yes |
| full scan, eight balanced chains | 8 chains of 823 and 824 flops, all 6,586 flops | `scan_shift.py`, `check_targets.py` | yes |
| hold buffers on scan shift paths: half or fewer of route-08's 2,238 | 227 of 1,731 hold buffers | `make power-breakdown` | yes |
| clock gates: the training engine, the register files' clock pins | the engine's ICG; one `ICGx5p33DC` on each of the 12 register-file clock pins, enabled by its port's enable; the chain unit's ICG; `scan_en` is every gate's test enable | RTL, sign-off structure, `scan_shift.py` | yes |
| throughput 0.75 samples per cycle | 0.75 | bench `workload` | yes |
| latency at most 200 cycles, equal in every instance | 169 in every run, spread 0 | bench, goals | yes |
| about 52,000 placed cells, eight SRAM macros | 52,908 cells without buffers and ties, 57,514 placed in all, 8 macros | sign-off size | yes |
| DRC and LVS | 0 markers beyond a stock block's, LVS clean | sign-off drc, lvs | yes |
| Liberty at SS, TT and FF within 10 ps of the routed macro | every arc, `scan_en`'s included, and the clock latency of both edges within 1.0 ps at every corner (0 of 1,056 figures a corner beyond 10 ps) | `make check-models` | yes |
| LEF abstract | built, 18 twin pins match | `make views`, `check_twins.py` | yes |

## Status

Release 1.4, the power recovery, is signed off at commit 519dd52. Its build run route-18 (commit 9038316)
ended SIGNOFF PASS with `--record`; its release run route-20, one clean `make signoff` in a fresh clone of
519dd52 with empty build and home folders, ended SIGNOFF PASS with every own check passing and make's exit
status 0 after 7,843 s (131 minutes), and
`--release` passed on its database in 13 minutes. `signoff lock` passes in the checkout. The commits after
519dd52 change documents only.

Release 1.4 against release 1.3, each with its record (`runs/release_1_4.rst`):
- each of the six register files' 12 clock pins is clocked through an `ICGx5p33DC_ASAP7_75t_L` of its own,
  enabled by that port's enable, with `scan_en` as its test enable. The gates take 40 to 43 ps at SS with
  62 to 67 ps of slew, and stand where release 1.3's macro leaf buffers stood.
- the framer writes each RAM word once per sample pair and reads only slots in use; the equalizer's
  coefficient reads and the output buffer's writes serve only blocks that carry samples; the chain unit's
  parser and read tracker sit behind a clock gate of their own.
- the clock tree has no dummy loads and sized leaves: 641 buffers instead of 1,169 cells.
- the scan chains are ordered along the clock tree, which took the hold buffers on shift paths from 2,260
  to 227, and `scan_en` has a buffer tree (`runs/scan_order.rst`).
- the ECO routes only the nets it changed and judges hold on its own extraction (`runs/eco_repair.rst`);
  the SDC views repeat line for line.
- sign-off's power and IR are counted over the traffic window. Over that window the power fell from 77.871
  to 59.296 mW, and over the whole run from 70.394 to 43.350 mW.

Closed (on route-20 unless named):
- function: twelve bench runs bit-exact against the NumPy model, unchanged from release 1.3 and locked;
  99.805% of lines (1024 of 1026) and 99.594% of branches (491 of 493); in the default draw 28 of 30
  mutants and 19 of 20 in control logic caught (run ci-18). Gate simulation of both netlists from random and
  all-ones starts, the four-state Icarus run with the gate cells' models, the training RAM write check and
  the scan shift of every chain pass.
- equivalence: `rtl` proves every register of the final netlist against the RTL by name; 541 of 21,034
  compare points rest on 20,000 random cycles, as sign-off notes.
- power: 18.575 mW below release 1.3 over the traffic window, lever by lever in `runs/release_1_4.rst`.
- layout: the outline of the specification, utilization 52.5%, setup and hold in both modes at every
  corner with `scan_en` timed in mode shift, the clock targets over every register and macro clock pin,
  IR at the chip's M8 crossings over the window, DRC and LVS, and our own layout, target, scan, row and
  four-instance checks.
- hold at FF: +9.2 ps, over the aim of 5 ps. Release 1.3's +3.3 ps on tap 0's gain RAM is gone: the ECO's
  hold pass reads its own extraction.
- hand-off: GDS, LEF, Liberty at SS, TT and FF with `scan_en`'s arcs of mode shift, netlist, SPEF and SDC
  (`make views`), the models within 1.0 ps of the routed macro at every corner.
- CI: `.ci/run` in a fresh clone of a69b9a5 with empty build and home folders printed
  `ci: 17 passed, 0 failed` after 1,056 s (run ci-20; ci-19 at 519dd52 took 1,900 s on another machine).

Open:
- route-18's build folder was lost with its machine, so route-20's databases were not compared with it stage
  by stage; route-20's views equal the committed ones and its recorded figures equal route-18's. Route-19,
  an earlier release attempt that did not finish, was equal to route-18 as DEF and guides up to detailed
  routing (`runs/release_1_4.rst`, Repeatability).
- the aim of 20 mW below release 1.3 is missed by 1.4 mW. The framer's and the equalizer's read ports stay
  enabled in every cycle of traffic (2.69 mW each), and the gain tables' and output buffer's ports at the
  sample rate; the plan (Memories) says why. The idle register groups left on `core_clk` draw about
  0.87 mW at their clock pins by the breakdown's estimate.
- the equalizer and the output buffer take their block-use bits on ports (`equalizer_used`,
  `output_used`) whose default is 1, so that the locked datapath unit bench, which does not drive them,
  sees every block. A port default is unusual in SystemVerilog, and some tools do not read it.
- no check of the project guards the port enables themselves: a unit that enabled a port in a cycle whose
  data is unused would pass every bench and only raise the power. Mutant #12 of the default draw (tap 1's
  gain RAM `ren_in` held at 1) survives for that reason: its gate is enabled by the same register, so the
  macro sees an edge only when the enable is high, and in mode func the mutant changes no port. It is an
  equivalent mutant of the gating logic in function; a test of the enable's duty would catch it, and
  waits until the bench is unlocked. The other two survivors (#26, #107) are the faults that survived on
  release 1.3's RTL, renumbered.
- the ECO took 74 minutes for one resized cell and two hold buffers, since each of its two passes runs the
  router's first passes over the whole block and the database is extracted three times. Its hold pass's
  first buffer made the slack on `scan_in_5_chain` worse (+8.0 to +4.7 ps) before a second one mended it;
  why was not looked into.
- the chains of the southern half reach their scan ports through wires of up to 184 um, and 185 hold buffers
  remain on hops between sibling clock leaves (`runs/scan_order.rst`).
- the committed Liberty models were checked at the loads of the constraints only (4 fF on the chain
  outputs, 10 fF on `dac_*`), and `check-models` compares no output slew.
- the LEF blocks M1 to M7 over the whole outline and was not tried in a top-level route. The Liberty models
  carry no on-chip variation, and the earliest clock-to-output arcs use `sdf_cond : "earliest"`, which
  readers other than OpenSTA may treat differently.
- the extra draws of sign-off's mutants (seeds 11 to 16, `runs/mutants.rst`) ran on the RTL of commit
  2ea40b1 and were not repeated on 5727c17 or on this release's RTL. On that RTL they passed their bars except seed 14, which caught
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
- branch coverage is 99.594% (491 of 493): the two `default` arms of the twiddle tables in `dpd_fft_stage`
  cannot be reached.
- sign-off's bench cannot hold the RAM write probes (it rejects a `bind` as reaching inside the design), so
  the capture reset rule is checked by our own `make check-ram-writes`, not by sign-off, and no proof shows
  that no other input sequence writes late.
- the lock check was not applicable in route-18's and ci-18's clones, which sit outside the project's
  checkout; it passed in ci-19's and route-20's clones beside the checkout, and `signoff lock` passes in the
  checkout.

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
| 1.4 | 519dd52 | `route-20` (views and record from `route-18`, the build of 9038316) | register-file clock gates, qualified port enables and a chain-unit gate, a clock tree without dummy loads, scan chains ordered along the tree and a `scan_en` tree, an ECO that routes only its changed nets with a hold pass on its own extraction; power over the traffic window 77.871 to 59.296 mW |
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
| `make ci` | the test command: the model's tests, the unit benches, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan and constraint checks, sign-off's early checks on the placed database, the four-state and scan shift checks, the IR feed points on the placed database, the target, abutted-timing, row, feed-point and build-comparison checks on their bad inputs, and last the training RAM write check with its test; it ends with `ci: 17 passed, 0 failed`. It printed `ci: 17 passed, 0 failed` after 1,056 s from `.ci/run` in a fresh clone of commit a69b9a5 beside the checkout with empty build and home folders, alone on the machine (run ci-20, with the lock check passing); ci-19 at 519dd52 took 1,900 s beside the release build on another machine; the commits after a69b9a5 change documents only |
| `make signoff` | rebuilds every stage from an empty build folder to GDS, the ECO and the hand-off views, runs the whole sign-off in both modes (func, shift) and our own checks; outside CI. It runs on 8 threads and refuses any other `THREADS`, since runs repeat exactly only at a fixed count. Route-20 (release 1.4) took 7,843 s (131 minutes) with make's exit status 0 and a peak of 30 GB; the same build took 202 minutes in route-18 on another machine, with 74 of them in the ECO (39 in route-20) |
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
