# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** Release 1.0 is tagged `v1.0` (commit `4e13bbe`, run R14). The latest full run is
R17 (record R17): `RECORD=1 make signoff` on main, with synthesis through the clock tree at `cb372e7` and the
stages from global route on at `98e5944`. The router now routes the tree's root nets at the default rule and runs
seven passes, and its route ended with 5 violations in 1 h 18 min. In R17's sign-off, routing shows those 5
markers and LVS is clean (0 shorts, 0 opens). Equivalence, gate-level simulation and the RTL comparison of the
final netlist, the grid, power, IR drop, clocks and setup (+8.3 ps) pass. Hold at FF (-1.4 ps on 2 endpoints),
slew at FF (26 pins) and one DRC rule fail; each is listed under `signoff/pending` and under Open items.

Main has changed since R17 in three places, none run through yet. The ECO stage now repairs timing on a route
that the router left with at most 100 violations (R17's stage left hold and slew alone because of the 5). The grid
keeps pdngen's M5 to M6 via in the rail stacks again, since the narrower via of trial T10 caused R17's DRC
failure. Stacked macros now keep a gap of 0.192 um, for the 5 routing markers.

![routed layout of run R17](runs/r17_route.png)

## Targets and measured results

Figures are from R17's sign-off unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +8.3 ps (`combine.entry_sequence[11]` to `combine.lane_key[9]`); the flow's global route -5.2 ps | R17 |
| hold at FF | WNS >= 0 | -1.4 ps on 2 of 40,915 endpoints (`return_path.return_data[22]` to `return_path.queue_entry[2614]`), in both modes; open | R17 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | R17, bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | R17, bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R17 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; the netlist in hand (T8's fold mapping) starts at 55.2%; 62.8% after global route | R17 |
| SLVT share | at most 25% of cells | 1.83% on the final database | R17 |
| size | about 50,000 instances | 85,426 cells at synthesis, 92,402 after global route, WINDOW_ENTRIES = 24 | R17 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R17 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R17 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; the router's seven passes left 5 violations; the sign-off's routing check 5 markers, 0 shorts, 0 opens; LVS 0 shorts | R17 |
| DRC | the deck's rules | one rule fails on the 76 windows the deck ran: M6.AUX.3, 9,366 markers at the narrowed vias of the rail stacks; open | R17 |
| static IR drop | at most 2% per rail | VDD 1.07%, VSS 1.56% (an estimate: the macros draw the specification's assumed power) | R17 |
| power | no limit; the sign-off reports it | 72.34 mW at TT on `test=workload` (the macros are an estimate as above) | R17 |
| slew | 0.32 ns | none over at SS and TT; 26 pins over at FF, worst 0.3267 ns; open | R17 |
| clock slew at TT | 60 ps | 45.8 ps worst, 0 of 19,668 pins over | R17 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 RTL runs and 11 of 11 on the final netlist; 99.87% lines, 99.67% branches; 26 of 30 and 19 of 20 mutants caught | R17 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- Hold and slew at FF. R17's ECO stage repaired nothing because the router had left 5 violations. The stage now
  repairs on a route with at most 100. Trial T12 ran it on R17's final database: 3 slew buffers and 137 hold
  buffers, and 278 nets sent back to the router, whose pass over the whole die was ended for memory beside the
  sign-off. A full run has not been made with it.
- Routing: 5 M4 spacing markers where two macros are stacked without a gap. The wire into the upper macro's
  read-data bit 0, whose pin lies 48 nm above the macro's lower edge, is too close to the lower macro. Main's
  floorplan now leaves four M4 pitches (0.192 um) between stacked macros; it has been placed, not routed.
- DRC: M6.AUX.3 ('M6 may not bend', 9,366 markers in R17) lies at the narrowed M5 to M6 vias of trial T10. Their
  M6 shape sticks out of the square M6 wire that pdngen puts in every stack. Main keeps pdngen's via again (R15
  had 46 such markers on an unfinished route).
- The router's memory: R17's route peaked at 46.0 GB of the machine's 47 GB at twelve threads.
- The rail stacks' M6 pads (0.054 um squares) sit at every offset from M6's tracks. A grid whose rail stacks
  end on M5 straps would leave M6 without them (record R17); not tried.
- Synthesis without seven more masters whose pins draw M2 end-of-line markers (trial T11) halved that class in a
  router probe, for 3.8% more cell area; it is on a branch, not on main.
- Setup: the worst paths after global route are the enables of the address table's clock gates (R15: -6.2 ps;
  record R15). A plan for the gated branches is in record R15, not tried.
- The size is 1.7 times the plan's 50,000 instances at the smallest legal window.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +491.3 | +38.3 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +559.1 | +67.8 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +246.6 | +41.8 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +264.3 | +57.9 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +654.3 | +404.4 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R17's final database with its extraction (`make signoff` of R17). The block is not signed off, and the macros have a typical timing view only, so
these figures are estimates with a 10% derate on the macro.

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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R17) |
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
