# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 39,000 cells and 12 SRAM macros.

![Placed floorplan](doc/images/acr_placed.png)

The picture is the placed design of run 003: ring banks in the west column, candidate and score RAMs in the east
column, context and cross-product RAMs along the south, logic in blue.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with OCV | 8.68 ns | +0.01 ns WNS at placement, ideal clocks | 003 |
| Scan shift | 40 ns | +2.47 ns WNS at placement | 003 |
| Setup after the clock tree, placement parasitics | 8.68 ns | -0.03 ns WNS | 004 |
| Hold after the clock tree, placement parasitics | met | +0.03 ns | 004 |
| Insertion delay / skew of `clk_core` (slow) | 3.0 ns / 0.6 ns | 2.41 ns / 0.47 ns, from the stage's own report, not extracted | 004 |
| Routing | no overflow, no DRC | global route does not converge (21,636 overflow units) | 005 |
| Utilization at start | 46% | 45.98% | 003 |
| Outline | 1.6:1 | 2,907.84 x 1,818.18 um core (1.599) | 003 |
| Segment processing, 32 channels | at most 38,400 cycles | 38,400 | bench `workload` |
| Search, 16 satellites x 1,024 candidates | at most 16,500 cycles | 16,394 | bench `workload` |
| Static IR drop | 3% a rail | not yet run | |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2% / 98.2%; 26 of 30, 15 of 20 | CI at b536482 |
| Cells | about 32,000 | 32,041 by unit, 38,771 flat (TAPS = 6) | 002 |
| ECO 1 on the placed base | at most 150 added, 1% moved | 1 added, 1 removed, 0 moved | `make eco1-trial` |

The design is not signed off. It is placed and has a clock tree, but global routing does not converge, because
nets of the ring's pin channels cross the west macro column (runs/005 gives the diagnosis and the next fix). No
sign-off check after placement has been run: timing on extracted parasitics, power, IR drop, DRC, LVS, gate-level
simulation and equivalence are all open. `acr` is flat, so flat timing across a hierarchy does not apply.
The RTL is not frozen yet: the routing fix may still change the ring's write and read paths. ECO 1 has its script
(`eco/eco1.tcl`) and RTL patch; ECO 2 has its RTL patch (`eco/eco2.patch`) but no netlist script yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `acr.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, and `cases.py`, which writes `tests/cases/` |
| `tests/` | model tests, bench cases, bad inputs for the project's own checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the shared `acr.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the flow settings |
| `eco/` | late-change scripts on the frozen database |
| `scripts/` | the project's own checks and the test runner |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, data path arithmetic, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`.

## Test command

```
make test
```

It runs the model's tests, `signoff run signoff/acr.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the floorplan check, `signoff run --early` on the placed database, and the
four-state reset run with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`.

Other targets: `make place` (the flow to the placed database), `make check-floorplan`, `make scan-flush`,
`make xcheck`, `make eco1-trial`.
