# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** The RTL on main carries two repairs made after R18's sign-off: the read scheduler reads
fresh words (no op in the window, no RMW in flight) oldest first, by an age matrix over the 64 table entries, and a
group slot is outstanding from the edge after its RMW's transfer. Their layout is run R19 (record R19), made from
synthesis at `f74efac`, whose RTL differs from main's only in how the age matrix is written (`f73f4e6` and
`e6611af`, the same function). R19's detailed route ended with 0 violations after seven passes, and its final database is at setup
-16.1 ps and hold +4.2 ps at FF on the flow's extraction. Its ECO stage stopped twice, on two faults of the stage
that are now repaired (`60c0a43`, `7772ce0`). The third start ended at setup +6.4 ps and hold +8.7 ps at FF, with
13 router violations left after the reroute of 219 nets, and no sign-off of R19 has run. R18's sign-off (SIGNOFF PASS, record
R18) is of the RTL before the repairs. Release 1.0 (tag `v1.0`, run R14) is not signed off.

On main's RTL the bench passes its 12 runs, and coverage and mutants pass (`make signoff-function`).

The repairs were laid out by a new run from synthesis, not by an ECO of R18's database, so no ECO patch or metal
change for them exists.

![routed layout of run R18](runs/r18_route.png)

## Targets and measured results

Figures are from R18's sign-off, on the RTL before the two repairs, unless the row names R19 (the flow's own figures
on main's RTL) or a check of main.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +3.6 ps (`ingress.queue_count[3]` to the enable of `address_table.entries[18].head_gate`); R19: global route -1.6 ps, final database -16.1 ps at the payload macros' enables, +6.4 ps after the ECO (flow's extraction) | R18, R19 |
| hold at FF | WNS >= 0 | +5.7 ps (`return_path.return_data[31]` to `return_path.queue_entry[1399]`), in both modes; R19's final database +4.2 ps and +8.7 ps after the ECO on the flow's extraction | R18, R19 |
| latency, request to RMW, uncontended | at most 9 cycles | 9; under load, the bound of the interface's row "issue window full" holds in every request of `+test=fresh_stream` | main, bench |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | main, bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R18 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; main's netlist starts at 58.5% (R18: 55.2%), 67.7% on R19's final database (R18: 63.2%) | R18, R19 |
| SLVT share | at most 25% of cells | 1.69% on the final database | R18 |
| size | about 50,000 instances | 92,511 cells at synthesis (R18: 85,426), 100,751 on R19's final database, WINDOW_ENTRIES = 24 | R19 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R18 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R18 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; 0 router violations; the sign-off's routing check 0 violations, 0 shorts, 0 opens; LVS 0 shorts, 0 opens; R19's route 0 violations after seven passes, 13 after its ECO's reroute | R18, R19 |
| DRC | the deck's rules | 0 violations on the 76 windows the deck ran (32,942 markers in the 16 rules that stock blocks break too, not judged) | R18 |
| static IR drop | at most 2% per rail | VDD 1.19%, VSS 1.54% (an estimate: the macros draw the specification's assumed power) | R18 |
| power | no limit; the sign-off reports it | 72.33 mW at TT on `test=workload` (the macros are an estimate as above) | R18 |
| slew | 0.32 ns | none over at any corner, worst 0.268 ns at FF | R18 |
| clock slew at TT | 60 ps | 39.7 ps worst, 0 of 19,668 pins over | R18 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | every RTL run of main's 12 passes; 99.87% lines, 99.68% branches; 26 of 30 and 19 of 20 mutants caught; final-netlist runs of R18 only | main, R18 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- A sign-off of main's RTL: one `make signoff` at one commit from a clean checkout, with the locked limits beside
  it, then `signoff run --release` and a release of its views. R19 ended its ECO stage with 13 router
  violations, which need a repair first (record R19).
- The read scheduler's paths to the payload macros are the worst from the tree stage on (R19's final database
  -16.1 ps). They start with a decode of the pushed entry that a one-hot register would remove; not tried.
- The age matrix costs 2,016 flops, and main's netlist starts at 58.5% of the frozen outline, so the placer
  raises its target density from 0.58 to 0.66 by itself. A cheaper order of the fresh words is not tried.
- Hold at FF is thin: +5.7 ps in R18's sign-off and +4.2 ps on R19's final database.
- The router's memory: R18's route peaked at 43.5 GB and R19's at 41.9 GB of the machine's 47 GB at twelve
  threads, and R19's ECO reroute at about 42 GB, so nothing else of that size can run beside them.
- The ECO stage's setup repair is Vt swap only, since the moves that rebuild a net's tree from its global route
  stopped with RSZ-0074 on the routed database (record R18).
- The rail stacks' M6 pads (0.054 um squares) sit at every offset from M6's tracks and draw most of the router's
  M6 markers in its first pass (record R17). A grid whose rail stacks end on M5 straps is not tried.
- Trial T11 (seven more masters barred for pin access) is on a branch, not on main.
- The size is 1.85 times the plan's 50,000 instances at the smallest legal window (92,511 cells at synthesis).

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
