# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: signed off.** Run R23 laid out main's RTL from synthesis on a clean clone of `42e1fe6`, with the locked
limits beside it, and `RECORD=1 make signoff` gave SIGNOFF PASS (28 checks passed, six not applicable) with every
own check passing (record R23). The last tagged release is 1.1 (tag `v1.1`, run R20, `55ce4e2`), whose RTL
settles at about 830 requests per 1,000 cycles when one request in ten goes to the word of the request before it.
Release 1.0 (tag `v1.0`, run R14) is not signed off.

The RTL carries three repairs made after R18's sign-off:

- The read scheduler reads fresh words (no op in the window, no RMW in flight) oldest first, by an age matrix over
  the 64 table entries.
- In a cycle in which a push holds the bank of the oldest fresh word's head, the round-robin grant reads another
  word, so the read port stays in use at one request per cycle when some requests repeat a word.
- A group slot is outstanding from the edge after its RMW's transfer.

Each was laid out by a new run from synthesis (R20 for the first and the third, R23 for all three), not by an ECO
of a routed database, so no ECO patch or metal change for them exists.

![routed layout of run R23, before its ECO stage](runs/r23_route.png)

## Targets and measured results

Figures are from R23's sign-off (`RECORD=1 make signoff` on a clean clone of `42e1fe6`) unless the row names
another source.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +5.0 ps (`ingress.queue_count[0]` to the enable of `address_table.entries[31].head_gate`); the final database before the ECO was at -17.0 ps on the flow's extraction | R23 |
| hold at FF | WNS >= 0 | +8.4 ps (`combine.fold_operand[28]` to `rmw_data[68]`), in both modes | R23 |
| latency, request to RMW, uncontended | at most 9 cycles | 9; under load, the bound of the interface's row "issue window full" holds in every request of `+test=fresh_stream` | R23 |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles on `+test=workload`; with one request in ten to the word before it (end of `+test=fresh_stream +seed=10`), 1000 requests, 996 RMWs and 999 responses, with `req_credit` never withheld (828, 829 and 828 on release 1.1's RTL, record R22) | R23 |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R23 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; main's netlist starts at 58.6% (13,659 um2), 68.4% on the final database | R23 |
| SLVT share | at most 25% of cells | 1.75% (1,779 of 101,443 cells) on the final database | R23 |
| size | about 50,000 instances | 92,650 cells at synthesis (the sign-off's count; R18: 85,414), 101,443 on the final database, WINDOW_ENTRIES = 24 | R23 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R23 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R23 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; the route ended with 0 violations after seven passes and the ECO's reroute of 289 nets after four; the sign-off's routing check 0 violations, 0 shorts, 0 of 102,854 nets open; LVS 0 shorts, 0 opens | R23 |
| DRC | the deck's rules | 0 violations on the 76 windows the deck ran (36,626 markers in the 20 rules that stock blocks break too, not judged) | R23 |
| static IR drop | at most 2% per rail | VDD 1.14%, VSS 1.49% (an estimate: the macros draw the specification's assumed power) | R23 |
| power | no limit; the sign-off reports it | 76.30 mW at TT on `test=workload` (the macros' 44.18 mW are an estimate as above) | R23 |
| slew | 0.32 ns | none over at any corner, worst 0.288 ns at SS | R23 |
| clock slew at TT | 60 ps | 39.3 ps worst, 0 of 21,692 pins over | R23 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all 12 RTL runs and the runs on the synthesized and final netlists pass; 99.87% lines, 99.69% branches; 27 of 30 (3 more proved equivalent) and 19 of 20 mutants caught | R23 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- Timing is thin: setup at SS is +5.0 ps in R23's sign-off, after the ECO's Vt swaps from -17.0 ps on the final
  database, whose worst path runs from `address_table.push_entry[5]` through the index encode of the read grant to
  `address_table.link_entry[0]`. No further swap raised the path to `address_table.entries[31].head_gate`'s enable.
  The scheduler's paths start with a decode of the pushed entry that a one-hot register would remove; not tried.
- The bound of the interface's row "issue window full" is argued from the read order, not proved, and assumes that
  the window does not fill while the word waits. `+test=fresh_stream` checks it on streams without gaps or repeated
  words only.
- With one request in ten to the word before it, a request to a word with no op in the block waits up to 24
  cycles at the end of `+test=fresh_stream +seed=10` (R23's bench). Alone, `+test=repeat_rate +seed=11` gives 24
  on this RTL and 14 on R18's.
- The age matrix costs 2,016 flops, and main's netlist starts at 58.6% of the frozen outline, so the placer
  raises its target density from 0.58 by itself. A cheaper order of the fresh words is not tried.
- Hold at FF is thin: +8.4 ps in R23's sign-off (R20: +5.3 ps).
- The router's memory: R23's route peaked at 39.9 GB and its ECO reroute at 42.3 GB (R22's route 46.3 GB) of the
  machine's 47 GB, so nothing else can run beside them.
- The ECO stage's setup repair is Vt swap only, since the moves that rebuild a net's tree from its global route
  stopped with RSZ-0074 on the routed database (record R18).
- The rail stacks' M6 pads (0.054 um squares) sit at every offset from M6's tracks and draw most of the router's
  M6 markers in its first pass (record R17). A grid whose rail stacks end on M5 straps is not tried.
- Trial T11 (seven more masters barred for pin access) is on a branch, not on main.
- The size is 1.85 times the plan's 50,000 instances at the smallest legal window (92,650 cells at synthesis, R23).

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +447.3 | +43.0 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +485.9 | +52.0 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +281.0 | +62.8 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +299.0 | +58.3 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +664.3 | +497.5 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R23's final database with its extraction (`make signoff` of R23). The macros have a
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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R23) |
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
