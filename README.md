# gopak-dpd

`dpd` is the transmit linearizer of one E-band transmit chain: an overlap-save frequency-domain equalizer
built on a pair of 32-point serial commutator transforms, a memory-polynomial predistorter with three gain
tables, a training engine that captures the output and the PA feedback, and a 16-bit configuration chain. It
is hardened as one arrayable ASAP7 macro at 1.0 GHz with eight SRAM macros; the chip abuts four instances in
a row.

![routed layout](runs/dpd_routed_small.png)

Figures come from run `route-01`, the first full pass: RTL of commit 84880fb (the RTL of this commit),
routed by the flow scripts as they stood before commit 9f03023, which changed the core size and the repair
margins for the next pass. The sign-off figures are from `signoff run signoff/dpd.toml --record`, run at
commit 9f03023 on that database (`runs/signoff.csv`); the rest from our own checks on it. The SRAM macros have a typical Liberty
only, so every timing figure on a path through them is an estimate with a 10% derate.

| target (specification) | measured | source | met |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | +6.9 ps worst slack | sign-off slack | yes |
| hold at FF, 8 ps uncertainty | +3.1 ps worst slack | sign-off slack | yes |
| scan shift at 100 MHz (mode shift) | +5,631 ps setup, +3.1 ps hold | sign-off slack | yes |
| insertion delay at most 350 ps at SS | 306 ps latest clock pin, 271 ps mean | `check_targets.py`, sign-off clocks | yes |
| skew at most 80 ps | 43 ps over 6,536 register and macro clock pins | `check_targets.py` | yes |
| port budgets: north 500 ps, chain 400 ps, south 650 ps | met, chain constrained at 600 ps | sign-off sdc, slack | yes |
| abutted chain hop (two instances, flat) | +450 ps setup at SS, +88 ps hold at FF | `abutted_timing.tcl` | yes |
| pins: samples, strobe, clock, ID, scan north; DAC and feedback south; chain west and east | as specified, north and south on M5, west and east on M4 | `check_layout.py` | yes |
| east pins mirror west pins | 18 of 18 in offset, layer and width | `check_targets.py` | yes |
| outline: core aspect about 1.5 | 1.496 (122.7 x 183.6 um) | `check_targets.py` | yes |
| utilization 53% | 47.4% | `check_targets.py` | no, pending |
| signals on M1 to M7, nothing on M8 and M9 | no shape on M8, M9, V7 or V8 | `check_targets.py`, sign-off routing | yes |
| SLVT at most 28% of cells | 1.6% (907 of 57,156) | `check_targets.py` | yes |
| static IR drop at most 2% per rail, SRAMs at 1.5 mW | 0.40% | sign-off ir | yes, see Status |
| full scan, eight balanced chains | 8 chains of 815 and 816 flops, all 6,522 flops | `scan_shift.py` | yes |
| clock gate on the training engine | one ICG, enabled by arm, run, chain reads and scan_en | RTL, sign-off structure | yes |
| throughput 0.75 samples per cycle | 0.75 | bench `workload` | yes |
| latency at most 200 cycles, equal in every instance | 169 in every run, spread 0 | bench, goals | yes |
| about 52,000 placed cells, eight SRAM macros | 57,156 placed cells (52,122 logic cells), 8 macros | sign-off placement, size | near |
| DRC and LVS | 0 markers beyond a stock block's, LVS clean | sign-off drc, lvs | yes |
| Liberty at SS, TT and FF within 10 ps of the routed macro, LEF | not built yet | | no, open |

## Status

The first full pass is done, and the RTL is frozen at commit 987737d, whose RTL equals that of commit
84880fb, from which run `route-01` was built. A restructured equalizer and training multiplier that
gains about 60 ps at placement (commit 06a35bd, proved equivalent) was reverted for this pass and is not
part of the frozen RTL.

Closed:
- function: eleven bench runs bit-exact against the NumPy model, 99.8% of lines and 99.6% of branches, 28 of
  30 mutants and 19 of 20 in control logic caught, gate simulation of both netlists from random and all-ones
  starts, the four-state Icarus run and the scan shift of every chain;
- a whole `signoff run` on `route-01` ended SIGNOFF PASS with 28 checks passed (`runs/signoff.csv`,
  `runs/signoff_first_pass.rst`), and our own checks of insertion, skew, SLVT share, chains, pin twins, M8
  and M9, and the abutted chain hop passed on it.

Open:
- the design is not signed off. `make signoff` from a clean checkout has not been run on this commit; the
  flow's settings now differ from those that made `route-01` (core sized for 53%, repair margins), and the
  next pass (`route-02`) was stopped after global route. Our utilization check fails on `route-01`.
- utilization is 47.4% against 53% (`signoff/pending`). The routed area gives a core of 115.9 x 173.9 um and
  a die of 120.2 x 178.2 um at 53% and an aspect of 1.5; the outline is to be fixed from it.
- the static IR figure feeds every M7 strap of the block. The chip's M8 straps reach only some of them, so
  the figure is optimistic until the crossing points are given as sources.
- hold at FF has 3.1 ps of slack, and the flat pair loses 1.2 ps more; the next pass repairs hold with a
  larger margin.
- the hand-off views beyond GDS, DEF, netlist and SPEF are not built: LEF and the Liberty models at SS, TT and
  FF with their clock latency, and the check that each port arc lies within 10 ps of the routed macro.
- three mutants survive: an always-on read enable of a gain table, a held packet bit that is always used one
  cycle after it is loaded, and an index register of the inverse transform whose only effect falls on
  discarded samples. No bench output can differ for them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy
and pytest, and the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME/platforms/asap7`, used in place.
`.ci/run` installs the Python packages it needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, the unit benches, sign-off's lock, design, bench and mutants checks, the flow through placement with its floorplan and constraint checks, sign-off's early checks on the placed database, the four-state and scan shift checks, and the target and abutted-timing checks on their bad inputs; it ends with `ci: 11 passed, 0 failed` |
| `make signoff` | rebuilds every stage from a clean build folder to GDS, runs the whole sign-off in both modes (func, shift) and our own checks; it takes hours and runs outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, ... | one stage each; a stage reruns when the content of its inputs changes |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases/` from the NumPy model |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file, with wrappers for the macros and the clock gate |
| `model/` | the NumPy reference model, its tests and the vector generator |
| `tb/` | the top-level testbench, the macro and clock-gate simulation models, unit benches, the scan shift bench |
| `tests/cases/` | vectors and bad inputs that the project writes |
| `constraints/` | SDC by mode (func, shift) and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | our own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
