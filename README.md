# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** The RTL is frozen (commit `f006428`). Run R10 took the design from synthesis to a
routed, streamed layout and ran `make signoff` on it. Its detailed route stage stopped after one pass of the
router, which left 54,511 router violations, so the layout is not clean: the sign-off's LVS finds 1,291 shorts,
and antenna and ECO repair wait for a clean route. Setup misses by 20.4 ps at SS and hold by 5.6 ps at FF on the
sign-off's extraction. The function, logic, placement, grid, power and parasitic checks pass on the routed
database, as do the scan shift simulation, the reset check, the SLVT share and the read-path check. The sign-off
run ended SIGNOFF FAIL, with routing, drc, lvs, slack, clocks and electrical failing, each listed in
`signoff/pending` (records R9 and R10; open items below).

Run R12 rebuilt the layout from the floorplan with half the grid's rail stacks, a placement density of 0.58 and
a new clock tree stage (a buffer for each SRAM, chains restitched by leaf, repairs kept off the tree). It reached
global route at -36.8 ps (TNS -0.29 ns) with hold met at both corners, 90,926 cells and no overflow. Run R13 then
put one rail stack of each net every 10.8 um with one cut a layer, and gave global route less of M2 and M3. The
router's first pass left 35,582 violations in 1 h 6 min (R12: 46,333 in 1 h 12 min), the second left 6,148 after
another 1 h 42 min (R11's second pass: 14,798) and the third 4,583 after 1 h 9 min. The route was in its fourth pass
(3,448 at 30%) when the session ended, so it has no database, and a route still takes longer than a session holds
(record R13).

Since R13's tree stage the flow builds the tree without dummy loads (trial T5: 1,444 fewer cells), and synthesis and
repair leave out the five masters that carried a quarter of the router's M2 markers (trial T6). Neither has been
routed yet.

![routed layout of run R10](runs/r10_route.png)

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | routed, sign-off extraction -20.4 ps (8 endpoints, TNS -0.05 ns); global route -36.8 ps (TNS -0.29 ns) in R12 | R10, R12 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | bench `+test=workload` |
| outline | 2:1, long side north | 263.52 x 131.76 um core, 267.84 x 133.92 um die (35,869 um2, limit 35,870), frozen | R12 |
| starting utilization | 54% | 54.0% (60.1% placed, 63.1% after global route) | R12 |
| hold at FF | WNS >= 0 | -5.6 ps, 27 endpoints (sign-off, routed); +4.0 ps at global route in R12 | R10, R12 |
| SLVT share | at most 25% of cells | 2.64% on the routed database | R10 |
| size | about 50,000 instances | 81,358 cells at synthesis (83,411 placed, 90,926 at global route), WINDOW_ENTRIES = 24; the committed synthesis without the five masters gives 84,420 | R12, R13, trial T6 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R6 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R6 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; one router pass left 54,511 violations, LVS 1,291 shorts (R10); R13's first pass left 35,582 (M2 end-of-line keep-out 11,460, M6 spacing 3,365) | R10, R13 |
| static IR drop | at most 2% per rail | sign-off ir check at TT on the routed database: VDD 0.91%, VSS 0.89%; with R13's grid on R10's routing VDD 0.92%, VSS 1.20% | R10, R13 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 runs; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | sign-off function checks on the frozen RTL |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

Figures from the bench come from `signoff run --only design,bench` on the committed RTL. Timing figures are the
flow's own, on placement or global-route parasitics, so they are only a guide to sign-off.

## Open items

- Routing is not clean. The detailed route stage runs the router's own schedule (to at most pass 24). In R13 the
  first pass left 35,582 violations after 1 h 6 min at 12 threads: M2 end-of-line keep-out 11,460, M2 recheck
  4,364, M6 spacing 3,365 and M3 recheck 3,167; the second 6,148 and the third 4,583 (M2 end-of-line
  keep-out 1,599, M6 spacing 766). A route can't be resumed from a saved pass, since the
  router does not read its markers back (record R11), so a route has to end inside one session. Most M2 markers lie
  inside cells, not between them, and five masters held a quarter of them in R10 (record R13); the synthesis that
  leaves them out (T6) and the tree without dummy loads (T5) are the next run's changes. Antenna repair (ASAP7
  has no antenna rules, and the check finds none) and the ECO stage's repairs run only on a clean route, so the
  setup, hold and slew misses stay unrepaired.
- Setup at global route is -36.8 ps in R12, worst at the four-way fold adder (`combine.fold_operand`). Its path
  holds 25 carry cells in series (785 ps of 1,204 ps), so the adder is a ripple carry and a parallel-prefix carry
  in the RTL is the fix (record R12). That RTL change has not been made.
- The clock latency is about 490 ps at SS, and the 5% derates across branches that share only the root drive the
  hold repair. R12's tree needed 2,400 delay cells (R10: 10,053). 15,547 of the 19,668 registers sit behind 403
  clock gates, most with 9 to 37 registers, and the tree builder puts two or three levels of buffers below each
  gate (2,383 of its 3,119 buffers). A plan for the gated branches has not been tried.
- The sign-off has not run since R10, so its clock slew (R10: 171.9 ps on payload bank 1's leaf), SE slews and
  the shift mode's new `scan_en` timing are measured only by the flow. On R12's global-route database at TT the
  flow's own timing puts the worst clock pin at 42.7 ps and the SRAMs' clock pins at 26 to 28 ps (a scratch
  script, not the sign-off).
- The final stage's router checker needs more than the machine's 47 GB on a routed database, so the stage takes
  the router's own count; the sign-off's routing check runs its own.
- The size is 1.6 times the plan's 50,000 instances at the smallest legal window.
- CI takes 36 to 47 minutes against an aim of 20. The function checks already run beside the flow and take about
  9 minutes; synthesis and the timing- and routability-driven global placement are the long pole.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS |
|---|---|---|---|---|
| payload bank 0, 1 (operand, compare value) | one `fakeram_256x128` each | four `fakeram7_128x64` each, two deep by two wide | 256 x 128 | +473 (bank 0), +459 (bank 1) |
| metadata bank 0, 1 (opcode, address bit 2, tag, link) | `fakeram7_256x32` each | unchanged | 256 x 32 | +253 (bank 0), +265 (bank 1) |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +705 |

The slack is that of the paths from each macro's read data, in ps, from `make check-read-path` on the routed
database of run R10 with the flow's extraction. The macros have a typical timing view only, so these figures are
estimates with a 10% derate on the macro. The same run gives the macros' input paths (address, enable, write
data) +28.6 ps (payload bank 0), -4.2 ps (payload bank 1), +25.4 ps (metadata bank 0), +34.0 ps (metadata bank 1)
and +516.5 ps (group store).

## Building and testing

The project needs the machine's tools where they are installed: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, mutants and coverage; the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets); `signoff run --early` on the placed database; the four-state reset check |
| `make synth floorplan pdn place` | the flow stages, one Tcl script each in `flow/`, databases in `build/afe/` |
| `make cts groute droute finish eco gds` | the back-end stages; each runs again when the content of its script, settings or input database changes |
| `make views` | the hand-off views in `build/afe/views/`: LEF abstract, netlists with and without physical cells, Liberty and SPEF for SS and FF, SDC for `func` and `shift`, and the GDS (see `doc/integration.rst`) |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make signoff-function` | the bench, coverage and mutants through `signoff` |
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` (generated by the sign-off run, last by R10) |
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
