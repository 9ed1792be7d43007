# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** The RTL is frozen (commit `f006428`). Run R10 took the design from synthesis to a
routed, streamed layout and ran `make signoff` on it. Its detailed route stage stopped after one pass of the
router (1 h 10 min at 12 threads), which left 54,511 router violations, so the layout is not clean: the sign-off's
LVS finds 1,291 shorts, and antenna and ECO repair wait for a clean route. Setup misses by 20.4 ps at SS and hold
by 5.6 ps at FF on the sign-off's extraction. The function, logic, placement, grid, power and parasitic checks
pass on the routed database, as do the scan shift simulation, the reset check, the SLVT share and the read-path
check. The sign-off run ended SIGNOFF FAIL, with routing, drc, lvs, slack, clocks and electrical failing, each
listed in `signoff/pending` (records R9 and R10; open items below). Run R11 gave the router its later passes on R10's
global route: the second pass cut the violations from 54,511 to 14,798 in 1 h 30 min, and the third had 12,744
left at 60%, so a clean route does not yet fit in one working session (record R11).

![routed layout of run R10](runs/r10_route.png)

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | placement +1.2 ps (ideal clocks); global route -42.9 ps; routed, sign-off extraction -20.4 ps (8 endpoints, TNS -0.05 ns) | R10 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | bench `+test=workload` |
| outline | 2:1, long side north | 263.5 x 131.8 um core, 267.84 x 133.92 um die | R6 |
| starting utilization | 54% | 54.0% (59.1% placed, 64.4% after global route) | R6 |
| hold at FF | WNS >= 0 | -5.6 ps, 27 endpoints (sign-off, routed) | R10 |
| SLVT share | at most 25% of cells | 2.64% on the routed database | R10 |
| size | about 50,000 instances | 81,358 cells at synthesis (86,173 instances placed), WINDOW_ENTRIES = 24 | R6 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R6 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R6 |
| routing layers | signals M1 to M7, grid on M8 and M9 | routed on M2 to M7; one router pass left 54,511 violations (M2 23,615, M3 12,594, M6 spacing to the grid 8,911); LVS 1,291 shorts | R10 |
| static IR drop | at most 2% per rail | sign-off ir check at TT on the routed database: VDD 0.91%, VSS 0.89% | R10 |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 runs; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | sign-off function checks on the frozen RTL |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

Figures from the bench come from `signoff run --only design,bench` on the committed RTL. Timing figures are the
flow's own, on placement or global-route parasitics, so they are only a guide to sign-off.

## Open items

- Routing is not clean. The detailed route stage now runs the router's own schedule (to at most pass 24), but
  its passes take 1 h 15 min to 1 h 30 min at 12 threads and 40 to 44 GB, and the counts fall slowly (54,511,
  14,798, 12,744 at 60% of the third pass in R11). A route can't be resumed from a saved pass, since the
  router does not read its markers back (record R11). Most M6 and a quarter of M3 markers of the first pass are
  signal wires against the grid's landing pads, and M2's are between signals. Antenna repair (ASAP7 has no
  antenna rules, and the check finds none) and the ECO stage's timing repair run only on a clean route, so the
  setup and hold misses stay unrepaired.
- Trial T4 (not committed) stitches the chains by leaf after the tree, gives each SRAM its own clock buffer, and
  repairs slews with a 10% margin: 89,552 cells and 62.1% utilization at global route, hold met at both corners,
  setup -40.8 ps but TNS -2.32 ns, because setup repair swapped seven of the tree's buffers to SLVT and moved
  the clock gates' clock 35 ps earlier. With the repairs kept off the tree's cells, its global route gave
  -36.5 ps (TNS -0.32 ns), +17.4 / +5.0 ps of hold and 89,460 cells (record R11).
- The tree and its repairs make the router's pass about three times the work of the placed design's (probes in
  record R10). The tree's hold repair adds 10,053 delay cells, 8,500 of them on scan paths, since the chains
  are stitched before the tree. Trials T3 and T4 stitch them again by leaf after the tree (above).
- The final stage's router checker needs more than the machine's 47 GB on the routed database, so the stage
  takes the router's own count; the sign-off's routing check runs its own.
- The grid was kept at its stack density because the own estimate on R5's placement read 1.8%. The sign-off's
  ir check reads 0.9% on both rails on the routed database at its workload, so a grid with fewer stacks, which
  the router's violations call for, can now be judged by that check.
- The clock latency is about 500 ps, and the 5% derates across branches that share only the root drive the hold
  repair. A shorter tree has not been tried.
- The size is 1.6 times the plan's 50,000 instances at the smallest legal window.
- CI takes about 36 minutes (a clean clone of commit `d33b98f`), against an aim of 20, mostly in
  routability-driven global placement.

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
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
