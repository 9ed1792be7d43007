# Babusar-AFE

Babusar-AFE is the relaxed-atomic ordering and merge front end of one GPU L2 slice. It takes atomics from the
slice's tag pipeline, keeps them in order per 8-byte word, folds up to four relaxed commutative updates to one word
into a single read-modify-write (RMW) for the data bank, and rebuilds every atomic's return value from the old value
that the bank sends back. The block is one flat level, `afe`, on ASAP7 with 12 SRAM macros, aimed at 800 MHz at
SS (0.63 V, 100 C). The specification is in `doc/specification.rst` and the ports and registers in
`doc/interface.rst`.

**Status: not signed off.** The RTL is frozen (commit `f006428`). Its bench, coverage and mutants pass in the
sign-off, and so does the rtl check on its scan netlist. The flow has taken it through the clock tree and global
routing (run R6: no overflow, setup -33.3 ps at SS and hold +4.8 ps at FF on global-route parasitics). Detailed
routing has not ended yet: its first pass on R6's database took 2 h 30 min and left 62,166 violations, and the
run was stopped at the start of the second (run R7). The stage now stops after one pass. The sign-off's equiv and
gatesim checks on the global-route netlist of run R8 found seven SRAMs clocked from gated leaves of the tree;
the clock tree stage is fixed (commit `957e7f4`), and the clock tree of R6, which R7 and R8 use, carries the fault. So there is no
routed database, GDS or full sign-off run yet.

![placement of run R6](runs/r6_place.png)

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C), `func` | 800 MHz, setup WNS >= 0 | placement +1.2 ps (ideal clocks); after the tree -13.1 ps; global route -33.3 ps (TNS -1.49 ns); routed timing not run | R6 |
| latency, request to RMW, uncontended | at most 9 cycles | 9 | bench `+test=workload` |
| throughput: requests, RMWs, responses | one per cycle each (at least 990 per 1,000 cycles) | 1000, 1000, 1000 per 1,000 cycles | bench `+test=workload` |
| outline | 2:1, long side north | 263.5 x 131.8 um core, 267.84 x 133.92 um die | R6 |
| starting utilization | 54% | 54.0% (59.1% placed, 64.4% after global route) | R6 |
| SLVT share | at most 25% of cells | 0.7% after placement, 2.7% after global route | R6 |
| size | about 50,000 instances | 81,358 cells at synthesis (86,173 instances placed), WINDOW_ENTRIES = 24 | R6 |
| macros | 12 on the release's list | 8 x `fakeram7_128x64`, 2 x `fakeram7_256x32`, 2 x `fakeram7_64x256` | R6 |
| pins | north in the tag pipeline's order, register port, clocks and scan west | as specified, held by `scripts/check_floorplan.tcl` | R6 |
| routing layers | signals M1 to M7, grid on M8 and M9 | global route on M2 to M7 with no overflow (30.5% of resources); the grid also uses M7 straps; detailed routing's first pass left 62,166 violations, three quarters on M2 and M3 | R6, R7 |
| static IR drop | at most 2% per rail | own estimate with `analyze_power_grid` on R5's placement (TT, activity 0.1, 142 mW): 1.76% (VDD), 1.81% (VSS) on the current grid; the sign-off's ir check not run | R5 placement |
| testbench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 11 of 11 runs; 99.87% lines, 99.67% branches; 26 of 30 and 18 of 20 mutants caught | sign-off function checks on the frozen RTL |
| protocol model | no error at the smallest colliding size | both models pass, seven bad variants caught | `make model` |

Figures from the bench come from `signoff run --only design,bench` on the committed RTL. Timing figures are the
flow's own, on placement or global-route parasitics, so they are only a guide to sign-off.

## Open items

- No routed database yet. Detailed routing's first pass takes about two and a half hours at 8 threads on this
  design, and a full route did not fit in a working session (run R7). The stage now stops after one pass, so the
  first routed database will carry the violations that the pass leaves. Fill, GDS, the ECO stage and
  `make signoff` (the full sign-off run and the own checks on the final database) have not run end to end, so
  extracted timing, hold, power, IR drop, DRC, LVS, and the scan shift simulation and read-path slack on the
  routed database are all open. On R6's global-route netlist the scan shift simulation passes through all eight
  chains (973 s), and the floorplan check finds all 19,662 scan flops on their chains.
- On R8's global-route netlist the sign-off's size, structure and crossings checks pass; equiv and gatesim fail
  because of the SRAM clock fault above, which is fixed in the flow but not yet in a run.
- The power grid's 36,803 stacks from the rails to M7 slow detailed routing a little (about a tenth, trial T1 in
  R7), but a grid with half of them misses the 2% drop in the own estimate (2.92% and 3.95%), so it stays.
- The clock latency is about 500 ps, and the 5% derates on it across branches that share only the root drive hold
  repair (1,537 delay cells after the tree in R6). Clock gates are clocked 100 to 160 ps ahead of their registers,
  so gate enables are among the worst setup paths after the tree. A shorter tree has not been tried.
- Setup after global route is -33.3 ps (fold adder), left to the ECO stage on extracted parasitics.
- The static drop of the current grid is an own estimate (1.8%) at an assumed activity, close to the 2% limit.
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
| `make signoff` | the layout to GDS, then `signoff run signoff/afe.toml` and the own checks on the final database; a miss passes only where `signoff/pending` lists it |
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
