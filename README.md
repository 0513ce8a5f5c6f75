# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 40,500 cells (50,000 placed, with buffers) and 12 SRAM macros.

![Routed block](doc/images/acr_routed.png)

The picture is the routed block of run 008, drawn from its GDS: ring banks in the west column, candidate and score
RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a pin
channel that holds its own registers (runs/006).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner, extracted | 8.68 ns | -1.209 ns WNS, 9 endpoints, TNS -2.691 ns | 008 |
| Hold at the fast corner, extracted | met | -0.002 ns, 1 endpoint | 008 |
| Scan shift, setup and hold | 40 ns | setup +3.41 ns; hold -0.002 ns on the same endpoint as above | 008 |
| Insertion delay / skew of `clk_core`, extracted | 3.0 ns / 0.6 ns | 2.52 ns / 0.744 ns at the slow corner, skew over its limit; 1.67 / 0.54 ns typical, 1.19 / 0.41 ns fast, from `scripts/clock_report.tcl` on the extracted views | 008 |
| Clock slew at the register pins | 150 ps | 243 ps on 6 clock pins of `u_search.candidate_capture` | 008 |
| Global routing | no overflow | 0 overflow units | 006, 008 |
| Detailed routing, antennas | no violation | 0 router violations; antenna check passes | 008 |
| Kit DRC deck | no violation | 3,558 at the SRAM top and bottom edges | 007 |
| LVS | clean | 5 faults where a tie net meets the bottom edge of the SRAMs placed R0 | 007, 008 |
| RTL against the final netlist | proved | every register matched; 17 points rest on 20,000 random cycles | 008 |
| Static IR drop | 3% a rail | 0.27% (VDD), 0.34% (VSS), fed at the TopMetal2 strap crossings | 008 |
| Power on the workload | | 54.6 mW, 27.4 mW of it in the clock network | 008 |
| Utilization at start | 46% | 45.96% | 008 |
| Outline | 1.6:1 | 2,906.40 x 1,818.18 um core (1.599) | 008 |
| Segment processing, 32 channels | at most 38,400 cycles | 38,400 | bench `workload` |
| Search, 16 satellites x 1,024 candidates | at most 16,500 cycles | 16,394 | bench `workload` |
| Coverage | 90% of lines and branches | 99.2% / 98.2% | 007 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | 007 |
| Cells | about 40,500 (planned at `TAPS` = 6, the lowest accepted value; first estimate 32,000) | 40,458 flat without buffers, 52,139 with the synthesis buffers | 008 |
| Scan chains | 8 on `clk_core` within 10%, 1 each on `clk_smp`, `clk_ring` | 842 to 843, 145, 268 flops; flush passes, and fails on a cut chain | 008 |
| ECO 1 on the placed base | at most 150 added, 1% moved | 1 added, 1 removed, 0 moved of 47,157 | `make eco1-trial`, layout of 007 |

## Status

The design is not signed off. The full-size block is placed, clocked, routed with no router violation and
streamed to GDS from the files of commit 0940e29, by `make route` and then the GDS, view and clock-report scripts
that `make signoff` calls; `make signoff` itself has not been run in one piece. The whole sign-off has been run in
both modes at the slow, typical and fast corners. Run 007 ran every check and was recorded with `--record` in
`runs/signoff.csv`. Run 008, on the layout of the current flow, ran every check but DRC and the mutants, which
did not need running again. `signoff/pending` lists each miss with its figure and cause:

- Setup misses by 1.21 ns on long nets into the ring channels, and 29 pins are over the capacitance limit. Repair
  works from estimated parasitics, which come out lower than the extraction on these nets, and the timing ECO on
  the routed database that would repair from the extraction is not written yet. Hold misses by 2 ps on one path.
- The kit's DRC deck finds 3,558 Metal1 spacing and N-well violations where cell rows touch the top and bottom
  edges of the SRAMs. The rows need a margin there, which means a new floorplan and a full run.
- LVS finds 5 faults where a routed tie net of the BIST inputs meets the bottom edge of each SRAM placed R0,
  beside `A_BIST_REN` and `A_BIST_ADDR[1]`. The cause is not confirmed; one tie for each SRAM pin is the fix to try.
- Clock slew reaches 243 ps against 150 ps on 6 register clock pins in the search channel, whose leaf buffers
  sit outside the channel. The project's clock report reads a skew of 0.744 ns at the slow corner against its
  limit of 0.6 ns, with 2.52 ns of insertion, and meets both limits at the typical and fast corners.

`acr` is flat, so flat timing across a hierarchy does not apply: sign-off times the one level with its own
extraction. The four-state reset run shows no unknown control output after each reset (`make xcheck`), the scan
flush passes on every chain of the final netlist and fails on a cut chain, and the clock report fails at the
slow corner as above.

The RTL is frozen at commit 7483c32, the last change to `rtl/`. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit. Coverage and mutants run in CI through `make test`.

The mutant check leaves eight survivors, and no test catches them. Each was run beside the design on every bench
run, and none changed an output in any cycle. Six are equivalent at the ports for a reason that the design
guarantees: a mixer sum that is always odd (5), a code fraction that is always a multiple of 8 (9), a phase
register that only the search reads (17), a false acknowledge that the real one overwrites (19), and flags that
cannot change while they are used (95, 105). Survivor 98 holds a clock gate open, which costs power only.
Survivor 92 delays one arbitration cycle after a restart, which the bench, checking records rather than cycles,
does not see.

ECO 1 has its script (`eco/eco1.tcl`) and RTL patch. ECO 2 has its RTL patch (`eco/eco2.patch`) but no netlist
script or ECO configuration yet, and neither ECO has been applied to a routed database.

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

`make signoff` builds everything from the RTL to the routed database, GDS, picture and hand-off views, runs
`signoff run signoff/acr.toml`, and then the project's own checks: the clock report on the extracted views, the
floorplan check, the scan flush of the final netlist and the four-state reset run, each with its bad input. It
takes about four hours on 8 threads: under two for the flow, half of that in detailed routing, and close to two for
sign-off, most of it in DRC. A sign-off run that ends SIGNOFF FAIL, with a miss that `signoff/pending` does not
list, stops `make signoff` before the project's checks.

Other targets: `make place`, `make route-global`, `make route`, `make gds`, `make views`, `make clock-report`,
`make check-floorplan`, `make scan-flush`, `make xcheck`, `make eco1-trial`. `FLOW=build/other` builds in another
folder.
