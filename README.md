# gopak-dpd

`dpd` is the transmit linearizer of one E-band transmit chain: an overlap-save frequency-domain equalizer
built on a pair of 32-point serial commutator transforms, a memory-polynomial predistorter with three gain
tables, a training engine that captures the output and the PA feedback, and a 16-bit configuration chain. It
is hardened as one arrayable ASAP7 macro at 1.0 GHz with eight SRAM macros; the chip abuts four instances in
a row.

![routed layout](runs/dpd_routed_small.png)

Figures come from run `route-08`, the release run of 1.1: `make signoff` in a fresh clone with empty build and
home folders, started at commit d68b04e and brought to commit 335ded9 before its extraction stage and to
85eac79 before its sign-off step, neither of which changes an input of an earlier stage
(`runs/release_1_1.rst`). The RTL is frozen at commit 987737d. The sign-off figures are from the sign-off step
of that run, which ended SIGNOFF PASS; on the same database `signoff run signoff/dpd.toml --release` ended
SIGNOFF PASS too, and `--record` wrote `runs/signoff.csv`. The rest comes from our own checks on the same
database. The SRAM macros have a typical Liberty only, so every timing figure on a path through them is an
estimate with a 10% derate.

| target (specification) | measured in route-08 | source | met |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | +13.2 ps worst slack (func, a chain input) | sign-off slack | yes |
| hold at FF, 8 ps uncertainty | +5.9 ps (a scan shift path), both modes | sign-off slack | yes |
| scan shift at 100 MHz (mode shift), `scan_en` timed | +4,429.5 ps setup (on `scan_en`), +5.9 ps hold | sign-off slack | yes |
| insertion delay at most 350 ps at SS | 314.9 ps latest clock pin, 281.6 ps mean | `check_targets.py` | yes |
| skew at most 80 ps | 46.7 ps over 6,536 register and macro clock pins | `check_targets.py` | yes |
| port budgets: north 500 ps, chain 400 ps, south 650 ps | met, chain constrained at 600 ps, port skew 13.1 ps at SS | sign-off sdc, slack, clocks | yes |
| four abutted instances, chain at SS setup and FF hold | +381.1 ps setup, +116.2 ps hold on each of 3 hops; +5.9 ps hold inside | `make check-abutted` | yes |
| abutted row: chain pins meet, seams keep spacing | 18 pin pairs a seam, nearest foreign shape 0.23 um | `make check-row` | yes |
| pins: samples, strobe, clock, ID, scan north; DAC and feedback south; chain west and east | as specified, north and south on M5, west and east on M4 | `check_layout.py` | yes |
| east pins mirror west pins | 18 of 18 in offset, layer and width, in the database and the LEF | `check_targets.py`, `check_twins.py` | yes |
| outline: die 21,000 to 21,700 um2, core aspect about 1.5 | die 120.096 x 179.280 um, 21,531 um2; core aspect 1.511 | sign-off goals, `check_layout.py` | yes |
| utilization 53% | 53.2% | `check_layout.py` | yes |
| signals on M1 to M7, nothing on M8 and M9 | no shape on M8, M9, V7 or V8 | `check_targets.py`, sign-off routing | yes |
| SLVT at most 28% of cells | 1.1% (642 of 58,799) | `check_targets.py` | yes |
| static IR drop at most 2% per rail, SRAMs at 1.5 mW, fed at the chip's M8 crossings | 1.19% VDD, 0.72% VSS (168 feed points a rail) | sign-off ir | yes |
| full scan, eight balanced chains | 8 chains of 815 and 816 flops, all 6,522 flops | `scan_shift.py`, `check_targets.py` | yes |
| clock gate on the training engine | one ICG, enabled by arm, run, chain reads and scan_en | RTL, sign-off structure | yes |
| throughput 0.75 samples per cycle | 0.75 | bench `workload` | yes |
| latency at most 200 cycles, equal in every instance | 169 in every run, spread 0 | bench, goals | yes |
| about 52,000 placed cells, eight SRAM macros | 52,121 cells without buffers and ties, 58,799 placed in all, 8 macros | sign-off size | yes |
| DRC and LVS | 0 markers beyond a stock block's, LVS clean | sign-off drc, lvs | yes |
| Liberty at SS, TT and FF within 10 ps of the routed macro | every arc, `scan_en`'s included, and the clock latency of both edges within 7.7 ps at every corner | `make check-models` | yes |
| LEF abstract | built, 18 twin pins match | `make views`, `check_twins.py` | yes |

## Status

The design is signed off at release 1.1: `make signoff` in a fresh clone ended SIGNOFF PASS, and every own
check and its test passed on the same database (seven of the tests ran after it, `runs/release_1_1.rst`).
Every target of the specification is met in run `route-08`; what is still open is listed below.

Closed:
- function: eleven bench runs bit-exact against the NumPy model, 99.8% of lines and 99.6% of branches, 28 of
  30 mutants and 19 of 20 in control logic caught, gate simulation of both netlists from random and all-ones
  starts, the four-state Icarus run and the scan shift of every chain. The three surviving mutants cannot
  change a value that the interface defines at a port (`runs/mutants.rst`).
- equivalence: `rtl` proves every register of the final netlist against the RTL by name, the exchange
  buffers included; 401 of 20,830 compare points (product registers of the predistorter's and training
  engine's multipliers) rest on 20,000 random cycles, as sign-off notes.
- layout: the outline of the specification, utilization 53.2%, setup and hold in both modes at every corner
  with `scan_en` timed in mode shift, the clock targets, IR at the chip's M8 crossings, DRC and LVS, and our
  own layout, target, scan, row and four-instance checks.
- clock entry: `core_clk` drives one buffer fixed under its pin, and the tree is rooted there. The pin
  carries 1.4 fF of its own instead of 19.3 fF, and the models' clock latency agrees with the routed macro
  within 1 ps on both edges at every corner (`runs/clock_entry.rst`).
- hand-off: GDS, LEF, Liberty at SS, TT and FF with `scan_en`'s arcs of mode shift, netlist, SPEF and SDC
  (`make views`), and the model check shown failing on a model with one setup arc moved 15 ps.

Open:
- `scan_en` reaches its 6,522 scan flops through a chain of 143 `BUFx24` that repair_design built for slew,
  1.4 ns from the pin to the farthest flop at SS. Shift and capture at 100 MHz meet it with 4.4 ns to spare,
  and the models state it (setup arc 1,071 ps at SS), but it is not a balanced tree (`runs/scan_enable.rst`).
- the ECO stage's repair path has run on one database only: in eco-04 it repaired a hold violation on
  route-05's routed database and routed it again to 0 markers, and sign-off's timing, routing and frozen
  groups passed on the result. Routing every signal net again costs a whole detailed route (49 minutes on 8
  threads). In the release run it found nothing under its margins (`runs/eco_repair.rst`).
- the models read the chain outputs' clock-to-output up to 7.7 ps early (`cfg_out_data[14]` at FF), within
  our 10 ps bound; the cause was not looked into. A chip path through the model can carry an arc's error and
  the clock latency's error together.
- the tree builder keeps two delay buffers (57 ps at SS) on the register trunk to balance the clock gate's
  branch; taking them out was not tried.
- the LEF blocks M1 to M7 over the whole outline and was not tried in a top-level route. The Liberty models
  carry no on-chip variation, and the earliest clock-to-output arcs use `sdf_cond : "earliest"`, which
  readers other than OpenSTA may treat differently.
- hold at FF is +5.9 ps on a scan shift path inside the block, and the same in the abutted row.
- three more draws of sign-off's drc and mutants on route-08's database (seeds 11, 12, 13) passed their
  bars, but left 13 mutants alive that the release run's draw had not made (4, 3 and 6 a seed). Each needs
  a better test or an argument that no port-visible value can differ; neither is done
  (`runs/release_1_1.rst`).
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
| `make ci` | the test command: the model's tests, the unit benches, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its floorplan and constraint checks, sign-off's early checks on the placed database, the four-state and scan shift checks, the IR feed points on the placed database, and the target, abutted-timing, row and feed-point checks on their bad inputs; it ends with `ci: 14 passed, 0 failed` |
| `make signoff` | rebuilds every stage from an empty build folder to GDS, the ECO and the hand-off views, runs the whole sign-off in both modes (func, shift) and our own checks; 118 minutes on 8 threads in the release run of 1.1 (`route-08`, on a shared machine), outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each; a stage reruns when the content of its inputs changes (its script, the settings files it names, the constraints) |
| `make views` | the hand-off views from the final database into `build/views/`; `make views-commit` copies the LEF and Liberty files into `views/` |
| `make check-targets`, `check-abutted`, `check-row`, `check-models`, `check-power-sources`, `check-scan`, `check-fourstate` | our own checks on the final database, each with a `test-` target that shows it failing on a bad input |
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
