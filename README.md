# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: R18's sign-off passes.** Run R18 (record R18) is `RECORD=1 make signoff` on main in a clean worktree,
and its last line is "SIGNOFF PASS afe: 27 passed", with every own check passing. It was made in two sessions:
synthesis through global route at `6c12e59`, the detailed route and final stage at `a09d182`, the ECO at `34b83a2`
and the sign-off at `c3548b2`. The later commits change the ECO stage and a setting that the earlier stages do not
read (record R18). Its lock check had nothing to compare, since no locked limits lay beside the worktree; CI runs
that check on every landing. No run at one commit from a clean checkout has been made since, and
`signoff run --release` has not been run. Release 1.0 (tag `v1.0`, run R14) is not signed off, and R18's views
are not released.

The router's seven passes left 0 violations, and the ECO stage repaired setup by Vt swap (89 cells) and hold with
138 delay cells, then routed the 276 nets that changed back to 0 violations.

![routed layout of run R18](runs/r18_route.png)

## Targets and measured results

Figures are from R18's sign-off unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +3.6 ps (`ingress.queue_count[3]` to the enable of `address_table.entries[18].head_gate`); the flow's global route -25.7 ps | R18 |
| hold at FF | WNS >= 0 | +5.7 ps (`return_path.return_data[31]` to `return_path.queue_entry[1399]`), in both modes | R18 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | R18, bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | R18, bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R18 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; the netlist in hand (T8's fold mapping) starts at 55.2%; 63.2% on the final database | R18 |
| SLVT share | at most 25% of cells | 1.69% on the final database | R18 |
| size | about 50,000 instances | 85,426 cells at synthesis, 92,574 on the final database, WINDOW_ENTRIES = 24 | R18 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R18 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R18 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; 0 router violations; the sign-off's routing check 0 violations, 0 shorts, 0 opens; LVS 0 shorts, 0 opens | R18 |
| DRC | the deck's rules | 0 violations on the 76 windows the deck ran (32,942 markers in the 16 rules that stock blocks break too, not judged) | R18 |
| static IR drop | at most 2% per rail | VDD 1.19%, VSS 1.54% (an estimate: the macros draw the specification's assumed power) | R18 |
| power | no limit; the sign-off reports it | 72.33 mW at TT on `test=workload` (the macros are an estimate as above) | R18 |
| slew | 0.32 ns | none over at any corner, worst 0.268 ns at FF | R18 |
| clock slew at TT | 60 ps | 39.7 ps worst, 0 of 19,668 pins over | R18 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | every RTL and final-netlist run passes; 99.87% lines, 99.67% branches; 26 of 30 and 19 of 20 mutants caught | R18 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- A run of `make signoff` at one commit from a clean checkout, with the locked limits beside it, and then
  `signoff run --release` and the release of R18's views. R18 was resumed across two sessions (record R18).
- Margins are thin: setup +3.6 ps at the address table's clock-gate enables, whose clock arrives about 140 ps
  before the registers', and hold +5.7 ps at FF. A plan for the gated branches is in record R15, not tried.
- The router's memory: R18's route peaked at 43.5 GB of the machine's 47 GB at twelve threads, so nothing else
  of that size can run beside it.
- The ECO stage's setup repair is Vt swap only, since the moves that rebuild a net's tree from its global route
  stopped with RSZ-0074 on the routed database (record R18).
- The rail stacks' M6 pads (0.054 um squares) sit at every offset from M6's tracks and draw most of the router's
  M6 markers in its first pass (record R17). A grid whose rail stacks end on M5 straps is not tried.
- Trial T11 (seven more masters barred for pin access) is on a branch, not on main.
- The size is 1.7 times the plan's 50,000 instances at the smallest legal window.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +460.1 | +34.5 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +540.3 | +36.7 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +260.4 | +50.8 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +279.1 | +44.8 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +633.9 | +403.2 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R18's final database with its extraction (`make signoff` of R18). The macros have a
typical timing view only, so these figures are estimates with a 10% derate on the macro.

## Building and testing

The project needs the machine's tools where they are installed: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, mutants and coverage; the flow through global placement, without its timing and routability drives, in `build/ci-place`, with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets); `signoff run --early` on the placed database; the four-state reset check |
| `make synth floorplan pdn place` | the flow stages, one Tcl script each in `flow/`, databases in `build/afe/` |
| `make cts groute droute finish eco gds` | the back-end stages; each runs again when the content of its script, settings or input database changes |
| `make views` | the hand-off views in `build/afe/views/`: LEF abstract, netlists with and without physical cells, Liberty and SPEF for SS and FF, SDC for `func` and `shift`, and the GDS (see `doc/integration.rst`) |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make signoff-function` | the bench, coverage and mutants through `signoff` |
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R18) |
| `make check-scan check-slvt check-read-path check-floorplan check-reset-x` | the own checks one at a time |

`build/` may be a link to a folder outside the checkout. Stage outputs are never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking testbench, its reference model and the four-state reset bench |
| `model/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `scripts/` | the project's own checks and the CI sequence |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
