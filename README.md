# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: main's RTL is not signed off.** Run R22 laid out main's RTL (`2a96172`) from synthesis on a fresh clone
with the locked limits beside it. Its first recorded sign-off failed LVS, parasitics and DRC, on nets that the ECO
stage had left without wires and on wires that it had written after extraction without the router's patches
(record R22). With `flow/eco.tcl` at `7f8b989` the ECO stage reran on R22's final database to setup at SS +4.9 ps
and hold at FF +8.6 ps on the flow's extraction, and `signoff run --only drc,lvs` on that build passed both; the
full `make signoff` on it has not run. The last signed-off layout is R20 (`55ce4e2`), release 1.1 (tag `v1.1`), of
the RTL before the read scheduler's last repair. That RTL settles at about 830 requests per 1,000 cycles when one
request in ten goes to the word of the request before it.

The RTL carries three repairs made after R18's sign-off:

- The read scheduler reads fresh words (no op in the window, no RMW in flight) oldest first, by an age matrix over
  the 64 table entries.
- In a cycle in which a push holds the bank of the oldest fresh word's head, the round-robin grant reads another
  word, so the read port stays in use at one request per cycle when some requests repeat a word.
- A group slot is outstanding from the edge after its RMW's transfer.

Each was laid out by a new run from synthesis (R20 for the first and the third, R22 for the second), not by an ECO
of a routed database, so no ECO patch or metal change for them exists. Release 1.0 (tag `v1.0`, run R14) is of the
RTL before them and is not signed off.

![routed layout of run R22, before its ECO stage](runs/r22_route.png)

## Targets and measured results

Figures are from R20's sign-off (`make signoff` at `55ce4e2`, the RTL before the last repair) unless the row names
another run. R22's flow figures for main's RTL are in its record.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +7.0 ps (`address_table.push_entry[2]` to the enable of `sequence_queue.banks[1].metadata.macro`); the final database before the ECO was at -25.8 ps on the flow's extraction | R20 |
| hold at FF | WNS >= 0 | +5.3 ps (`address_table.entries[50].stored_head[5]` to `sequence_queue.banks[1].payload.upper_low/addr_in[5]`), in both modes | R20 |
| latency, request to RMW, uncontended | at most 9 cycles | 9; under load, the bound of the interface's row "issue window full" holds in every request of `+test=fresh_stream` | R20 bench; R22 bench |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles on `+test=workload`; with one request in ten to the word before it, 1000 requests, 996 RMWs and 999 responses on main's RTL (828, 829 and 828 on R20's) | R20; R22's bench (`+test=fresh_stream +seed=10`) |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R20 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; main's netlist starts at 58.5% (13,598 um2), 67.0% on the final database | R20 |
| SLVT share | at most 25% of cells | 1.99% on the final database | R20 |
| size | about 50,000 instances | 92,413 cells at synthesis (the sign-off's count; R18: 85,414), 100,555 on the final database, WINDOW_ENTRIES = 24 | R20 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R20 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R20 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; the route ended with 0 violations after six passes and the ECO's reroute of 196 nets after four; the sign-off's routing check 0 violations, 0 shorts, 0 of 101,966 nets open; LVS 0 shorts, 0 opens | R20 |
| DRC | the deck's rules | 0 violations on the 76 windows the deck ran (36,769 markers in the 18 rules that stock blocks break too, not judged) | R20 |
| static IR drop | at most 2% per rail | VDD 1.64%, VSS 1.23% (an estimate: the macros draw the specification's assumed power) | R20 |
| power | no limit; the sign-off reports it | 75.96 mW at TT on `test=workload` (the macros' 44.18 mW are an estimate as above) | R20 |
| slew | 0.32 ns | none over at any corner, worst 0.284 ns at SS | R20 |
| clock slew at TT | 60 ps | 40.8 ps worst, 0 of 21,692 pins over | R20 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all 12 RTL runs and the final-netlist runs pass; 99.87% lines, 99.68% branches; 27 of 30 (2 more proved equivalent, 1 set aside) and 19 of 20 mutants caught | R20 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- Main's RTL is not signed off (record R22). R22's ECO build at `7f8b989` passed DRC and LVS alone; the full
  `RECORD=1 make signoff` on it, or on a clean clone from synthesis, is the next step.
- Timing is thin: R22's final database read -16.8 ps at `address_table.link_entry[0]`, through the index encode of
  the read grant, and +4.9 ps after the ECO's Vt swaps; R20 signed off at +7.0 ps. The scheduler's paths start with
  a decode of the pushed entry that a one-hot register would remove; not tried.
- The bound of the interface's row "issue window full" is argued from the read order, not proved, and assumes that
  the window does not fill while the word waits. `+test=fresh_stream` checks it on streams without gaps or repeated
  words only.
- With one request in ten to the word before it, a request to a word with no op in the block waits up to 24
  cycles at the end of `+test=fresh_stream +seed=10` (R22's bench). Alone, `+test=repeat_rate +seed=11` gives 24
  on this RTL and 14 on R18's.
- The age matrix costs 2,016 flops, and main's netlist starts at 58.5% of the frozen outline, so the placer
  raises its target density from 0.58 by itself. A cheaper order of the fresh words is not tried.
- Hold at FF is thin: +5.3 ps in R20's sign-off (R18: +5.7 ps).
- The router's memory: R22's route peaked at 46.3 GB and its ECO reroute at 42.6 GB of the machine's 47 GB, so
  nothing else can run beside them.
- The ECO stage's setup repair is Vt swap only, since the moves that rebuild a net's tree from its global route
  stopped with RSZ-0074 on the routed database (record R18).
- The rail stacks' M6 pads (0.054 um squares) sit at every offset from M6's tracks and draw most of the router's
  M6 markers in its first pass (record R17). A grid whose rail stacks end on M5 straps is not tried.
- Trial T11 (seven more masters barred for pin access) is on a branch, not on main.
- The size is 1.85 times the plan's 50,000 instances at the smallest legal window (92,413 cells at synthesis, R20).

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +483.7 | +16.4 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +532.0 | +18.6 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +260.1 | +31.4 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +284.5 | +7.0 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +614.8 | +472.9 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R20's final database with its extraction (`make signoff` of R20). The macros have a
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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R20) |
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
