# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** The RTL is frozen (commit `f006428`). Its bench, coverage and mutants pass in the
sign-off, and so does the rtl check on its scan netlist. The flow has taken it through the clock tree and global
routing (run R9: no overflow, setup -42.9 ps at SS and hold +4.1 ps at FF on global-route parasitics), and the
sign-off's equiv and gatesim checks pass on R9's global-route netlist, with all twelve SRAMs clocked from ungated
leaves of the tree. Detailed routing has not ended: in R9 its first pass took 2 h 26 min at 8 threads and left
54,511 violations, and the second ran four times slower, so R9 was stopped in it. There is no routed database,
GDS or full sign-off run yet (records R7 and R9).

![placement of run R6](runs/r6_place.png)

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | placement +1.2 ps (ideal clocks, R6); after the tree -13.1 ps; global route -42.9 ps (TNS -0.26 ns); routed timing not run | R9 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | bench `+test=workload` |
| outline | 2:1, long side north | 263.5 x 131.8 um core, 267.84 x 133.92 um die | R6 |
| starting utilization | 54% | 54.0% (59.1% placed, 64.4% after global route) | R6 |
| SLVT share | at most 25% of cells | 0.7% after placement (R6), 2.6% after global route (R9) | R6, R9 |
| size | about 50,000 instances | 81,358 cells at synthesis (86,173 instances placed), WINDOW_ENTRIES = 24 | R6 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R6 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R6 |
| routing layers | signals M1 to M7, grid on M8 and M9 | global route on M2 to M7 with no overflow (32.1% of resources); the grid also uses M7 straps; detailed routing's first pass left 54,511 violations, two thirds of them on M2 and M3, and 8,911 spacing violations on M6 | R9 |
| static IR drop | at most 2% per rail | own estimate with `analyze_power_grid` on R5's placement (TT, activity 0.1, 142 mW): 1.76% (VDD), 1.81% (VSS) on the current grid; the sign-off's ir check not run | R5 placement |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 runs; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | sign-off function checks on the frozen RTL |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

Figures from the bench come from `signoff run --only design,bench` on the committed RTL. Timing figures are the
flow's own, on placement or global-route parasitics, so they are only a guide to sign-off.

## Open items

- No routed database yet. On this design one detailed-routing pass takes about two and a half hours at 8
  threads and 39 GB (runs R7 and R9), and R9's second pass ran four times slower than its first, so a full route
  does not fit in a working session. The stage now stops after one pass (R9 had run with a setting that
  allowed two), so the first routed database will carry the violations that the pass leaves. Fill, GDS, the
  ECO stage and `make signoff` (the full sign-off run and the own checks on the final database) have not run end
  to end, so extracted timing, hold, power, IR drop, DRC, LVS, and the scan shift simulation and read-path slack
  on the routed database are all open. On R6's global-route netlist the scan shift simulation passes through
  all eight chains (973 s), and the floorplan check finds all 19,662 scan flops on their chains.
- Why a pass is so slow is not settled. A flat ASAP7 block of 59,000 cells has been taken to GDS in about 100
  minutes on 8 cores. Probes on R9's database (record R9): taking out every stack of the grid makes the first
  pass only a fifth faster at 30%, though it halves the violations there.
  One site of placement padding on each side of every cell cuts pin access from 11 minutes to 13 s but
  leaves the pass no faster. The grid is the larger lever, through the violations that the later passes must
  clear; a grid with fewer stacks has to be judged by the sign-off's ir check, which needs a routed database.
- The sign-off's power and ir checks need a routed database; the static drop of the current grid is an own
  estimate (1.8% on R5's placement at an assumed activity), close to the 2% limit. A grid with half the stacks
  misses 2% in that estimate (2.92% and 3.95%, trial T1 in R7), so the grid stays until the sign-off's figure is
  known.
- The clock latency is about 500 ps, and the 5% derates on it across branches that share only the root drive hold
  repair (1,552 hold buffers after the tree and 676 more at global route in R9). Clock gates are clocked 100 to
  160 ps ahead of their registers, so gate enables are among the worst setup paths after the tree. A shorter tree
  has not been tried.
- Setup after global route is -42.9 ps (fold adder, and the address inputs of bank 1's payload macros, which
  share one leaf), left to the ECO stage on extracted parasitics.
- The size is 1.6 times the plan's 50,000 instances at the smallest legal window.
- CI takes about 35 minutes, against an aim of 20, mostly in routability-driven global placement.
- Skew and insertion delay at the port registers are left to the sign-off's clocks check, which measures them.

## Memory map

The release withdraws `fakeram_256x128` and `fakeram_256x64`. The flow's setup stage builds the macro list from the
platform and drops both.

| logical array | before the release | now | depth x width | read-path slack at SS |
|---|---|---|---|---|
| payload bank 0, 1 (operand, compare value) | one `fakeram_256x128` each | four `fakeram7_128x64` each, two deep by two wide | 256 x 128 | +426 (bank 0), +537 (bank 1) |
| metadata bank 0, 1 (opcode, address bit 2, tag, link) | `fakeram7_256x32` each | unchanged | 256 x 32 | +219 (bank 0), +247 (bank 1) |
| group store (tags, prefixes) | two `fakeram7_64x256` | unchanged | 128 x 256 | +706 |

The slack is that of the paths from each macro's read data, in ps, from `make check-read-path` on the global-route
database of run R6 (propagated clocks, global-route parasitics, not yet extracted). The macros have a typical
timing view only, so these figures are estimates with a 10% derate on the macro. The same run gives the macros'
input paths (address, enable, write data) +5.7 ps (payload bank 0), +6.3 ps (payload bank 1), -5.5 ps (metadata
bank 0), +6.3 ps (metadata bank 1) and +492 ps (group store).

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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` beside the own checks on the final database; a miss passes only where `signoff/pending` lists it; `RECORD=1` renews `runs/signoff.csv` from the run |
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
