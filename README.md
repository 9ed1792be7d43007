# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: release 1.0, not signed off.** Release 1.0 is tagged `v1.0`. Its RTL, constraints and flow are those
of commit `69049eb`, and its figures come from run R14: `RECORD=1 make signoff` on a clean clone of that commit,
which built every stage from synthesis, the views and the GDS, and ran the sign-off and the own checks in one
session (record R14). The sign-off ended `SIGNOFF FAIL`: 15 checks passed; gatesim, equiv, rtl, grid, power, ir and clocks failed; routing, drc, lvs,
slack and electrical are open under `signoff/pending`. Clocks failed only on a stale pending row: clock slew
now passes (33.6 ps at TT against 60 ps), and the row is removed.

The flow stops the router after one pass, since a stopped route leaves no database and one pass is what lets the
whole flow and the sign-off end inside a working session. That pass left 30,736 violations, so routing, DRC and
LVS fail on the unfinished route, and the ECO stage, which repairs only a clean route, left setup at -4.2 ps (one
endpoint) and hold at -0.07 ps (one endpoint) on the sign-off's extraction. Three attempts at a route that
converges inside a session (R12, R13, R14) have missed; the best pass counts and the classes that limit them are
under Open items. R14's sign-off also found two faults of the flow, in stages that no run before R14 took to
sign-off: the scan restitch after the tree moved one functional input onto another register (equivalence and
gate-level simulation fail), and the tree's 3,099 buffers were left off the supply nets. Both are fixed on main
after release 1.0 and have not run through a flow since.

![routed layout of run R14](runs/r14_route.png)

## Targets and measured results

Figures are from R14's sign-off unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | -4.2 ps, 1 of 40,925 endpoints (`combine.fold_operand[39]`); the flow's global route -12.2 ps | R14 |
| hold at FF | WNS >= 0 | -0.07 ps, 1 endpoint (`sequence_queue.new_link[2]`) in both modes | R14 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | R14, bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | R14, bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R14 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; the netlist of R14 starts at 54.7%; 63.1% after global route | R14 |
| SLVT share | at most 25% of cells | 2.75% on the final database | R14 |
| size | about 50,000 instances | 84,420 cells at synthesis, 91,931 after global route, WINDOW_ENTRIES = 24 | R14 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R14 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R14 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; one router pass left 30,736 violations; the sign-off's routing check 20,053 markers (M2 end-of-line keep-out 7,830, M6 spacing 3,701) and 2,258 shorts; LVS 1,444 shorts | R14 |
| static IR drop | at most 2% per rail | not measured in R14: the power and IR checks need the workload to pass on the final netlist, which the restitch fault breaks. With R14's grid on R10's routing (sign-off `ir --only`) VDD 0.92%, VSS 1.20% | R14 |
| slew | 0.32 ns | none over at SS; 14 pins over at FF (worst 0.331 ns) | R14 |
| clock slew at TT | 60 ps | 33.6 ps worst (`combine.entry_fields[3].fields[114]`), 0 of 19,668 pins over | R14 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 RTL runs; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | R14 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- Routing does not converge inside a session. The stage stops the router after its first pass
  (`droute_end_iter 0`, derived in `flow/backend.tcl`). First passes: R12 46,333 violations in 1 h 12 min, R13
  35,582 in 1 h 6 min, R14 30,736 in 55 min at 12 threads; R13's second and third passes left 6,148 and 4,583
  after another 1 h 42 min and 1 h 9 min, about a quarter fewer each. In R14's pass the classes are M2
  end-of-line keep-out 7,917 (inside cells: the scan flop `SDFHx1` holds 3,216 of the 9,241 M2 markers that lie
  in a cell), M2 recheck 4,233, M6 spacing 3,707 (all but six against the rail stacks' pads) and M3 recheck
  2,951. This is the best figure of the three attempts, and routing, DRC and LVS stay open with it.
- The scan restitch after the tree reconnected the first pin on the way from each chain's last flop to
  `scan_out`. Where that pin was the input of a buffer that also fed logic, the logic moved onto the chain's new
  last flop: in R14 one NOR input in the ingress queue took another register, the sign-off's equivalence finds 9
  registers that differ, and every gate-level run of the final netlist fails (record R14). Since release 1.0
  the restitch reconnects only the input of the cell that drives the port's own net, and the tree stage stops if
  any functional input changes its source while the chains are stitched (on R14's placement: 205,138 sources
  kept; the old code stopped on the changed input). Not yet run through a flow.
- `global_connect` skips cells marked do-not-touch, which the tree's cells are since R12, so 6,198 supply pins
  of the tree's 3,099 buffers were on no net in R14 (the sign-off's grid check). Since release 1.0 the tree,
  final and ECO stages lift the marks to connect supplies and stop if a supply pin is left on no net (on R14's
  final database: 6,198 pins, then none). Not yet run through a flow.
- The sign-off's RTL comparison of the final netlist fails (2,614 of 19,317 registers, 327 without a partner;
  R10 passed it), and its power and IR checks could not run, since the sustained workload fails on the final
  netlist. All three follow the final netlist, so they are judged again only on a run without the restitch fault.
- The own check on bad inputs could not write its SLVT case on R14's database, since the tree's cells refuse a
  master swap, so `make signoff` reports it as failed. Since release 1.0 the case leaves them out (on R14's final
  database it wrote a copy at 30.8% SLVT, which the check failed).
- Setup: after global route the worst paths are the enables of the address table's clock gates (-12.2 ps),
  whose clock arrives early in the tree. The fold adder's carry was a ripple of complex cells from ABC's area
  recovery; mapping that cone for delay (trial T8) takes it off the worst paths for 177 um2 more. The floorplan
  check held the netlist in hand to 54% plus or minus one point, which T8 failed at 55.2%; the specification's
  limit is 54% of the frozen netlist's cells in the frozen outline, so the check now holds that and reports the
  netlist in hand, and T8 is in the flow (not yet run there).
- Clocks: 15,547 of the 19,668 registers sit behind 403 clock gates, and the tree puts two or three levels of
  buffers below each gate. A plan for the gated branches has not been tried. In R14 the clock slew at TT is 33.6 ps at worst, and the port registers lie within 24.4 ps of the mean arrival at SS (limit 62.5 ps).
- CI took 42 to 63 minutes against an aim of 20, with the timing- and routability-driven global placement
  (31 minutes) as the long pole. CI now places without those drives in a build folder of its own, since none
  of its checks of the placed database judges slack; a dry run of CI on a clean clone of `7b45d69` took
  18 minutes (1,063 s) beside two flow runs. The drives are exercised only by the full flow (`make signoff`).
- The size is 1.7 times the plan's 50,000 instances at the smallest legal window.
- R14 ran from a clean clone with no locked limits beside it, so the sign-off's lock check was not applied in that
  run (N/A); CI applies it on every landing.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +467.9 | +38.8 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +565.9 | +21.9 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +269.4 | +42.6 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +294.5 | +25.6 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +654.1 | +361.6 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R14's final database with its extraction (the sign-off's SPEF of R14 is the
same file but for its date line). The block is not signed off, and the macros have a typical timing view only, so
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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R14) |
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
