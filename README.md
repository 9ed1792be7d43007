# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off; only the route is open.** Release 1.0 is tagged `v1.0` (commit `4e13bbe`, run R14).
The latest full run is R15: `RECORD=1 make signoff` on main at `7b119d1`, which carries release 1.0's flow with
the two fixes that R14's sign-off called for (record R15). In R15's sign-off every check that reads the routed
database passes but routing, DRC and LVS: equivalence, gate-level simulation and the RTL comparison of the final
netlist, the grid, power, IR drop, slack (setup +13.2 ps, hold +1.1 ps), slew and clocks. Its verdict line reads
`SIGNOFF FAIL`, but each of its eight failures is only a pending row that had nothing left under it; those rows are
removed, so the open items under `signoff/pending` are routing, DRC and LVS.

The flow stops the router after one pass, since a stopped route leaves no database and one pass is what lets the
whole flow and the sign-off end inside a working session. That pass left 31,401 violations in R15, so routing,
DRC and LVS fail on the unfinished route. Three attempts at a route that converges inside a session (R12, R13,
R14) have missed; the best pass counts and the classes that limit them are under Open items.

Main has changed since R15, and no full run has been made of it yet: CI places without the timing and routability
drives in a build folder of its own; the rail stacks' M5 to M6 via is narrower; hold is repaired with 10 ps and
slews at global route with 20% (trial T10 took these to the router's first pass); the fold stage's carry is mapped
for delay (trial T8); the floorplan check holds the frozen netlist's starting utilization, as the
specification's limit states it; and synthesis maps the clock gates onto their LVT twin, whose setup time is 13 to
17 ps shorter on the enables that are the worst paths (record R15).

![routed layout of run R15](runs/r15_route.png)

## Targets and measured results

Figures are from R15's sign-off unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | +13.2 ps (`ingress.pin_data[33]` to a clock-gate enable of the address table); the flow's global route -6.2 ps | R15 |
| hold at FF | WNS >= 0 | +1.1 ps (`scan_in[1]` to `sequence_queue.new_request[84]`) in both modes | R15 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | R15, bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | R15, bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R15 |
| starting utilization | 54% of the frozen netlist | 54.0% for the frozen netlist's 12,060 um2 of cells in the frozen outline, held by the floorplan check within one point; R15's netlist starts at 54.7% (T8's at 55.2%); 63.1% after global route | R15 |
| SLVT share | at most 25% of cells | 2.49% on the final database | R15 |
| size | about 50,000 instances | 84,420 cells at synthesis, 91,953 after global route, WINDOW_ENTRIES = 24 | R15 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R15 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R15 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; one router pass left 31,401 violations; the sign-off's routing check 19,902 markers (M2 end-of-line keep-out 7,476, M6 spacing 3,656) and 2,220 shorts; LVS 1,511 shorts | R15 |
| static IR drop | at most 2% per rail | VDD 1.25%, VSS 1.48% (an estimate: the macros draw the specification's assumed power) | R15 |
| power | no limit; the sign-off reports it | 72.07 mW at TT on `test=workload` (macros 44.18 mW, an estimate as above; clock 7.05 mW) | R15 |
| slew | 0.32 ns | none over; worst 0.307 ns at SS, 0.306 ns at FF | R15 |
| clock slew at TT | 60 ps | 32.2 ps worst, 0 of 19,668 pins over | R15 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 RTL runs and 11 of 11 on the final netlist; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | R15 |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

## Open items

- Routing does not converge inside a session. The stage stops the router after its first pass
  (`droute_end_iter 0`, derived in `flow/backend.tcl`). First passes: R12 46,333 violations in 1 h 12 min, R13
  35,582 in 1 h 6 min, R14 30,736 in 55 min and R15 31,401 in 1 h 7 min at 12 threads; R13's second and third
  passes left 6,148 and 4,583 after another 1 h 42 min and 1 h 9 min, about a quarter fewer each. In R15's pass
  the classes are M2 end-of-line keep-out 7,578 (R14: the scan flop `SDFHx1` held 3,216 of the 9,241 M2 markers
  that lie in a cell), M2 recheck 4,282, M6 spacing 3,664 (3,653 against the rail stacks' pads) and M3 recheck
  3,186. R14's pass is the best figure of the three attempts, and routing, DRC and LVS stay open with it.
- The rail stacks' M6 pads: the narrower via on main (trial T10) keeps each pad at M6's width, so it no longer
  takes the wide-metal spacing. T10's pass was ended for memory at 60% with totals within 3% of R15's, so its
  effect on the M6 class has not been measured.
- Setup: after global route the worst paths are the enables of the address table's clock gates (R15: -6.2 ps),
  whose clock arrives 168 ps before the launching registers' (2,327 of the tree's 3,099 buffers lie below the
  403 gates, three under each gate of nine registers). Extraction puts them at +13.2 ps at sign-off. A plan for
  the gated branches (gates that drive their few registers themselves) is in record R15, not tried.
- The fold adder's carry was a ripple of complex cells from ABC's area recovery; mapping that cone for delay
  (trial T8) took it off the worst paths for 177 um2 more. The floorplan check held the netlist in hand to 54%
  plus or minus one point, which T8 failed at 55.2%; the specification's limit is 54% of the frozen netlist's
  cells in the frozen outline, so the check now holds that and reports the netlist in hand. T8 is on main and has
  not run through a full flow.
- Hold at sign-off is +1.1 ps. Main repairs hold with 10 ps instead of 5 (T10: +10.0 ps at FF at global route).
- CI took 42 to 63 minutes against an aim of 20, with the timing- and routability-driven global placement
  (31 minutes) as the long pole. CI now places without those drives in a build folder of its own, since none
  of its checks of the placed database judges slack. Dry runs of CI on clean clones took 18 minutes (1,063 s)
  on `7b45d69` beside two flow runs, and 12 minutes (739 s) on `8d51c5c`. The drives are exercised only by the full flow (`make signoff`).
- The size is 1.7 times the plan's 50,000 instances at the smallest legal window.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS (ps) | macro inputs (ps) |
|---|---|---|---|---|---|
| payload bank 0 (operand, compare value) | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +486.6 | +49.0 |
| payload bank 1 | one `fakeram_256x128` | four `fakeram7_128x64`, two deep by two wide | 256 x 128 | +569.0 | +17.2 |
| metadata bank 0 (opcode, address bit 2, tag, link) | `fakeram7_256x32` | unchanged | 256 x 32 | +290.1 | +35.3 |
| metadata bank 1 | `fakeram7_256x32` | unchanged | 256 x 32 | +314.6 | +17.6 |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +652.2 | +371.6 |

The slack is that of the paths from each macro's read data, and of the paths into its address, enable and write
data, from `make check-read-path` on R15's final database with its extraction (`make signoff` of R15). The block is not signed off, and the macros have a typical timing view only, so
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
