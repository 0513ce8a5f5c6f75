# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 38,100 cells (about 53,400 placed, with buffers, 1,491 spare cells and 4,209
antenna diodes) and 12 SRAM macros, with 148 clock gates and 84 gate clones.

<img src="doc/images/acr_routed.png" alt="Routed block" width="480">

The picture is the routed base of release 1.3.2 (run 035), drawn from its GDS: ring banks in the west column,
candidate and score RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a
pin channel that holds its own registers.

## Release 1.3.2

Release 1.3.2 mends the antenna fault of release 1.3.1 at an SRAM pin, with the RTL, targets, outline, pins and
limits of 1.3.1 (record 033). Every SRAM input, and every cell input that an SRAM output drives, has an antenna
diode of its own beside it from global route on (`flow/macro_diodes.tcl`), and every routed stage checks that.

**Release 1.3.2 is signed off by run 035**: `SIGNOFF PASS acr: 29 passed` at 28.70 mW and `SIGNOFF PASS acr_eco: 30
passed` at 28.77 mW, every project check passing on both revisions, and no failed target in the log of `make
signoff`, which took 127 minutes. Run 035 is `make signoff` of 8e0480c in the build folder of runs 033 and 034, which started empty; make
found the stamps of every stage up to the first timing round unchanged (run 034, a6244bf), and redid the second
timing round (`flow/route_eco_hold.tcl`, the only input that changed) and every stage after it. Record:
`runs/033_sram_diodes.rst`.

| Target | Limit or aim | Release 1.3.1 (run 032) | Base, run 035 | ECO revision, run 035 |
|---|---|---|---|---|
| Power on the workload, typical | at most 35.0 mW | 28.68 mW | 28.70 mW | 28.77 mW |
| Insertion of `clk_core`, slow, clock report | at most 2.60 ns (aim 2.45) | 2.538 ns | **2.510 ns (aim missed)** | 2.511 ns |
| Skew, slow, clock report | at most 0.50 ns base, 0.55 ns ECO (aims) | 0.507 ns | 0.462 ns | 0.459 ns |
| Skew, every corner | at most 0.6 ns | 0.507 / 0.316 / 0.203 ns | 0.462 / 0.293 / 0.194 ns (slow, typical, fast) | 0.459 / 0.291 / 0.193 ns |
| Clock slew, sign-off | 150 ps (aim 125 ps) | 137.5 ps | **136.3 ps (aim missed)** | 136.3 ps |
| Setup, slow, sign-off | met, aim at least 50 ps | +0.184 ns | +0.186 ns | +0.149 ns |
| Hold, fast, sign-off | base at least 20 ps, ECO at least 0 | +51.8 ps | +65.1 ps | +65.7 ps |
| Capacitance, slew and fanout, sign-off | Liberty limits, fanout 8 | met | met | met |
| Clock gates and clones | reported | 148 and 84 | 148 and 84 | same tree |
| Outline, utilization at start | 2,906.40 x 1,818.18 um core, 45.5% to 46.5% | kept, 45.63% | kept, 45.63% | kept |
| DRC, LVS, antennas, IR drop | clean, 3% | pass | pass | pass |
| Cycles, segment / search | 38,400 / 16,394 or fewer | 38,400 / 16,394 | 38,400 / 16,394 | 38,400 / 16,394 |
| Cells, synthesis (without buffers) | ceiling of the limits | 48,650 (38,070) | 48,650 (38,070) | 48,507 |
| ECO 1 and ECO 2 in metal only | 0 cells added, 0 moved, `frozen` passes | | | 0 added, 0 moved, 90 spares reconnected (1 and 89); `frozen` passes |

Open in release 1.3.2:

- The insertion of `clk_core` at the slow corner, 2.510 ns, misses its aim of 2.45 ns, and the clock slew at
  sign-off, 136.3 ps, misses its aim of 125 ps; each is within its limit (2.60 ns, 150 ps). The tree is the plan of
  1.3. Both items stand in `signoff/pending`.

Weaknesses that the sign-off does not judge:

- The stricter copy of the kit's antenna deck (record 033), which counts the wire inside the SRAMs and credits a
  driver or diode only from the metal that joins it, flags no SRAM pin in run 035's GDS of either revision. It
  flags two gates, each the input of a delay gate of hold repair on a sample port at the west edge: `hold13565` on
  `smp_b_q[0]` at 202.3 against 200 (Metal2 198.5) and `hold13594` on `smp_b_i[1]` at 200.2 (Metal2 177.6, Metal3
  18.7), in both revisions. Both are under the 220 that may stand, and neither sign-off nor the router's check
  lists them.
- The metal-only ECO round closes timing only with spares that stand near a path. In run 024 the round found no
  spare buffer within 150 um of a slow base buffer, and sign-off read -0.178 ns on that path; in run 029, with
  another tree, -0.107 ns on `u_search.best_index[9]` to `best_score[9]` (nearest spare 159.1 um away). In run 033,
  with another placement, the ECO revision failed setup at -0.743 ns on a read-back path of ECO 2.
- The second timing round buffers drivers that its own reroutes take over its guards, and checks again after each
  round; in run 035 it took three rounds (4, 4 and 1 drivers) before its check found none. The stage stops if a
  fourth check still finds one.
- The utilization at start is 45.63%, 0.13 points inside the floorplan check's band.
- The mutant check leaves the four survivors of release 1.2, each equivalent at the ports or unable to change
  while used (record 020 and `doc/design_review.rst`).

## Earlier releases

- **Release 1.3.1**: commit 5b1b341, run 032 (record `runs/030_repairs.rst`). Four defects of the RTL mended; both
  revisions signed off at 28.68 and 28.75 mW. Its GDS breaks the antenna rule at one SRAM pin,
  `u_xprod.u_xprod_ram.u_sram/A_ADDR[4]`, at 222 against 200 on Metal2, counted with the wire inside the macro,
  which sign-off does not count (record 033).
- **Release 1.3**: commit 8588316, run 027 (records `runs/024_release_1_3_runs.rst` and
  `runs/027_skew_third_attempt.rst`). The clock tree by plan; both revisions signed off at 27.86 and 27.93 mW, with
  the skew at the slow corner (0.533 ns) over its aim of 0.50 ns.
- **Release 1.2**: commit a85e525 for its design and flow (cb61b4b the last commit before its release run, run 020,
  record `runs/020_release_1_2.rst`). Both revisions signed off at 37.96 and 38.04 mW under the limits of its time
  (power at most 46.0 mW). To rebuild it, check out 3d26b2a in a clone of its own, link its `build/` to an empty
  folder and run `make signoff`; its limits file is that of the commit.
- **Release 1.1**: commit 1f9c839, run 016 (record `runs/016_release_1_1.rst`). Spare cells in the base and both
  ECOs in metal only; both revisions signed off under limits with no power goal (56.49 mW).
- **Release 1.0**: commit 4c38120, run 014 (record `runs/014_signed_off.rst`). Both revisions signed off, the ECOs
  made with new cells.

Each is rebuilt the same way from its commit. Their detail stays in their records.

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
reset run with its bad input, the testbench on the ECO revision's RTL with its bad input, the ECO 2 proof on a
wrong plan and on a wrong spare plan, the ECO 2 check on spare plans with a cell that is no spare and with a tied
scan pin, the spare, chain and leaf checks on their good and bad cases, the via cut check on two cuts 0.29 and 0.22 um
apart, and bench case `requests_meet` on the RTL with each of its four repairs taken back, each bad input failing as
it must. It ends with a line `N passed, M failed`. CI runs it through `.ci/run` on a clean clone with an empty
`HOME`; on a7bfd7b it gave 14 passed, 0 failed in 13 minutes on this machine.

`make signoff` builds the base from the RTL to the routed database, the timing ECO stage, GDS, picture and
hand-off views, runs `signoff run signoff/acr.toml --record`, and then the project's own checks: the clock report
on the extracted views, the floorplan check, the via cut check on the routed DEF (no two cuts of different nets
that Magic merges), the scan flush of the final netlist and the four-state reset run, each with its bad input. Beside the base's sign-off it builds the ECO revision from the base's routed database (`make signoff-eco`):
ECO 1, the ECO 2 proof and ECO 2 with their cell counts, the views, `signoff run signoff/acr_eco.toml --record`, the clock report and the
scan flush, the ECO 2 proof on its bad plans and the ECO 2 check on bad spare plans. Run 027 took 148 minutes on 8 threads
beside other runs, most of it in detailed routing and DRC; the time depends on the machine. The project's
checks run whatever the sign-off verdict, and `make signoff` fails if any part failed.

Other targets: `make place`, `make route-global`, `make route`, `make route-eco`, `make gds`, `make views`,
`make clock-report`, `make power-table`, `make clock-table`, `make activity-table`, `make check-floorplan`, `make scan-flush`, `make xcheck`, `make eco`, `make check-via-cuts`, `make eco-views`,
`make eco-bench`, `make eco-scan-flush`. `FLOW=build/other` builds the base in another folder.
