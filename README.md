# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 40,500 cells (50,000 placed, with buffers) and 12 SRAM macros.

<img src="doc/images/acr_routed.png" alt="Routed block" width="480">

The picture is the routed base of run 010, drawn from its GDS: ring banks in the west column, candidate and
score RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a
pin channel that holds its own registers.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. It holds two revisions of the block: the frozen base, and the ECO
revision, which carries ECO 1 (mixer rounding) and ECO 2 (best candidate held by a margin) on the base's routed
database. **Neither revision is signed off.** The base meets setup, hold, LVS, antennas, IR drop and the function
checks, and misses three of sign-off's checks and the project's clock skew limit by small margins. The ECO
revision's ECO 2 is wrong in the database. Each miss is listed with its figure and cause in `signoff/pending` and
below.

The base's figures come from run 010, one `make signoff` from a clean clone, whose flow files are those of commit
f715f4f. The ECO revision's come from run 011, built on the database of run 009, an earlier closure run of the same
session. Their records are `runs/010_closure_clock.rst`, `runs/011_eco_revision.rst` and `runs/009_closure.rst`.

## Targets and results

| Target | Specification | Base, run 010 | ECO revision, run 011 |
|---|---|---|---|
| Core clock, setup at the slow corner, extracted | 8.68 ns | +0.097 ns | -0.780 ns, 5 endpoints into the MARGIN flops |
| Hold, every corner, extracted | met | +0.049 ns (fast) | met |
| Scan shift, setup and hold | 40 ns | setup +3.94 ns, hold +0.049 ns | met |
| Insertion delay / skew of `clk_core` | 3.0 ns / 0.6 ns | slow 2.47 / 0.655 (skew over), typical 1.62 / 0.46, fast 1.14 / 0.35 | slow 2.40 / 0.613 (skew over), typical 1.56 / 0.42, fast 1.09 / 0.30 |
| Clock slew at the clock pins, typical | 150 ps | 264 ps on 9 pins of `u_search.candidate_capture[1]` | 271 ps on 8 pins (run 009's base) |
| Capacitance, slew and fanout | Liberty limits, fanout 8 | 4 pins over 300 fF (worst 331 fF) | 9 over 300 fF, 4 over slew, 1 over fanout |
| Global routing | no overflow | 0 overflow units | |
| Detailed routing, antennas | no violation | 0 router violations; antenna check passes | 0; passes |
| Kit DRC deck | no violation | 3 NW.b1 at SRAM top edges | the base's 3 NW.b1 |
| LVS | clean | passes | passes |
| RTL against the final netlist | proved | every output and macro input proved; 17 of 7,218 register next states rest on random cycles | 7 registers of ECO 2 differ |
| Gate-level bench on the final netlist | passes | passes | `margin` and `registers` fail on MARGIN reads |
| Static IR drop | 3% a rail | 0.13% (VDD), 0.12% (VSS), fed at the TopMetal2 strap crossings | 0.13% (VDD), 0.11% (VSS) |
| Power on the workload | | 56.8 mW, 29.6 mW of it in the clock network | 56.3 mW |
| Utilization at start, outline | 46%, 1.6:1, die at most 5,400,000 um2 | 46.0%, core 2,906.40 x 1,818.18 um, die 5,387,387 um2 | same outline |
| Segment processing, 32 channels | at most 38,400 cycles | 38,400 (bench `workload`) | 38,400 |
| Search, 16 satellites x 1,024 candidates | at most 16,500 cycles | 16,394 (bench `workload`) | 16,394 |
| Coverage | 90% of lines and branches | 99.2% / 98.3% | 99.2% / 98.3% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 27 of 30, 17 of 20 (on the patched RTL and bench) |
| Cells | about 40,500 (planned at `TAPS` = 6, the lowest accepted value; first estimate 32,000) | 40,464 flat without buffers | |
| Scan chains | 8 on `clk_core` within 10%, 1 each on `clk_smp`, `clk_ring` | 842 to 843, 145, 268 flops; flush passes, and fails on a cut chain | chain 2 gains 8 flops (851); flush passes on all ten |
| ECO 1 | at most 150 added, 1% moved | | 1 added, 1 removed, 0 moved of 50,464 |
| ECO 2 | at most 150 added, 1% moved | | 48 added, 8 removed, 0 moved of 50,464 |

## Status

Runs 009 and 010 closed these items of the first full pass (runs 007 and 008), each cause and fix with figures
before and after in their records:

- LVS passes. Its five faults were the Metal1 rail of the row along each R0 SRAM's bottom edge, which overlapped the
  macro by 0.22 um. Rows now keep 1 um from the SRAMs' top and bottom edges, and the floorplan check holds that.
- The kit's DRC deck went from 3,558 markers to 3.
- Setup went from -1.209 ns to +0.097 ns and hold is met. The one-hot read select takes the ring channels' address
  path from a flop. The flow's wire RC comes from the extraction (`flow/layer_rc.tcl`, table in run 009), and a
  timing ECO stage (`flow/route_eco.tcl`) repairs the routed database on its own extraction before fill.
- Capacitance misses went from 29 pins to 4.

Open in the base, each in `signoff/pending`:

- **drc**: 3 NW.b1 markers where the first row above an SRAM placed MX is an FS row 1.44 um above its edge. A row
  margin of 2 um removes that row. The floorplan must change, so this needs a full run.
- **electrical**: 4 pins 3% to 10% over 300 fF, outputs of candidate-channel registers and one ECO buffer.
- **clocks**: 9 register clock pins in the candidate channel hang on a tree buffer in the score channel, whose net
  runs out of one channel and into the other (264 ps of slew). The tree must split such a net at the channel, a
  buffer for each channel's loads.
- **clock skew** (own): 0.655 ns at the slow corner, from a candidate-channel register (2.47 ns) to an SRAM clock
  whose branch could not be slowed further within its slew guard. The latest registers are those of the same
  cross-channel clock net, so the split above is also the next step for skew. Three attempts were made: the leaf
  feeding of run 008 (0.744 ns), the channel clock cells and a smaller SRAM lead of run 009 (0.611 ns), and the
  clock gates and the SRAM trim of run 010 (0.655 ns).

Open in the ECO revision: ECO 2's patch is wrong in the database (gate-level bench, `rtl` and `equiv` fail on the
MARGIN bits 0, 4 and 6), which also fails setup and the electrical limits on its new gates. Its plan pairs the two
syntheses' nets by random simulation, and it must be proved at netlist level before routing. Neither ECO runs a
timing repair, and the ECO revision was built on run 009's database, not on run 010's.

The next full run needs three changes, each from the records: a row margin of 2 um (drc), a clock net split at
each pin channel that its loads lie in (clocks and skew), and an ECO 2 plan that is proved equivalent to the
patched synthesis before routing, then the ECO revision on the new base with a timing repair round.

`scripts/scan_flush.tcl` stopped on run 010's netlist, because repair had buffered `scan_mode` through a delay
cell that the script did not follow. It now does, and on the same netlist it passes on all ten chains and fails on
the cut chain (record 010).

The RTL is frozen at commit feafa1f, whose one-hot read select has run 008 as its reason. Coverage and mutants run
in CI through `make test`.

The mutant check leaves six survivors in the base, and no test catches them. Each was run beside the design on
every bench run, and none changed an output in any cycle. Four are equivalent at the ports for a reason that the
design guarantees: a mixer sum that is always odd (5), a code fraction that is always a multiple of 8 (9), a phase
register that only the search reads (17), and a false acknowledge that the real one overwrites (19). Survivor 105
is a flag that cannot change while it is used. Survivor 98 holds the search's clock gate open, which costs power
only: every port matched the design cycle for cycle in all ten cases, and the bench may not look inside the block,
so no bench check can see it. Survivor 92, one arbitration cycle lost after a restart, is now caught by a check of
the record spacing in the `backpressure` case, whose restart was aligned with a result by simulation. A change of
one cycle in the ingest or results latency can make that case stop catching it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `acr.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model; `cases.py` writes `tests/cases/`, `eco_cases.py` `tests/cases/eco/` |
| `tests/` | model tests, bench cases of both revisions, bad inputs for the project's own checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the shared `acr.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the flow settings |
| `eco/` | the two ECOs: RTL patches, database scripts, their make rules |
| `scripts/` | the project's own checks and the test runner |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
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
through global placement with the floorplan check, `signoff run --early` on the placed database, the four-state
reset run with its bad input, and the testbench on the ECO revision's RTL with its bad input. It ends with a line
`N passed, M failed`. CI runs it through `.ci/run`.

`make signoff` builds the base from the RTL to the routed database, the timing ECO stage, GDS, picture and
hand-off views, runs `signoff run signoff/acr.toml --record`, and then the project's own checks: the clock report
on the extracted views, the floorplan check, the scan flush of the final netlist and the four-state reset run, each
with its bad input. It then builds the ECO revision from the base's routed database (`make signoff-eco`): ECO 1
and ECO 2 with their cell counts, the views, `signoff run signoff/acr_eco.toml --record`, the clock report and the
scan flush. The base takes about four hours on 8 threads, most of it in detailed routing and DRC. The project's
checks run whatever the sign-off verdict, and `make signoff` fails if any part failed.

Other targets: `make place`, `make route-global`, `make route`, `make route-eco`, `make gds`, `make views`,
`make clock-report`, `make check-floorplan`, `make scan-flush`, `make xcheck`, `make eco`, `make eco-views`,
`make eco-bench`, `make eco-scan-flush`. `FLOW=build/other` builds the base in another folder.
