# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 37,800 cells (about 50,000 placed, with buffers and 1,455 spare cells) and
12 SRAM macros, with 148 clock gates and 85 gate clones.

<img src="doc/images/acr_routed.png" alt="Routed block" width="480">

The picture is the routed base of release 1.3 (run 025; run 027 gave the same layout), drawn from its GDS: ring banks in the west column,
candidate and score RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a
pin channel that holds its own registers.

## Release 1.3

Release 1.3 rebuilds the tree of `clk_core` from a plan (`flow/clock_plan.tcl`, see `doc/specification.rst`,
Clock tree) to bring the power on the workload under the limit of 35.0 mW, with the RTL, the function at the ports,
the outline, the pins, the spares and the other targets of 1.2 kept. Every register reaches the clock through the
same 11 stages: a spine and a trunk whose branches carry equal repeaters, regional taps, the 148 clock gates with 85
clones beside a free stage for the ungated registers, one stage buffer, and leaves of up to 8 registers (6 near the
late-change units). No delay chain and no fanout split remain.

**Release 1.3 is signed off by run 027**, one `make signoff` of 8588316 from a clean clone (build folder empty,
empty `HOME`): `SIGNOFF PASS acr: 29 passed` at 27.86 mW and `SIGNOFF PASS acr_eco: 30 passed` at 27.93 mW, every
project check passing, exit 0 after 148 minutes. Its layouts are those of run 025 (the base) and run 026 (the ECO
revision), byte for byte in the routed DEF, and so are its figures, and the flow that builds the layout is that of 8588316 (after it, ac83d9b takes back 805de8e,
and the other commits change documents, add two measurement scripts and add the via cut check to `make signoff`
and `make test`). The skew at the slow corner, 0.533 ns, misses the
release's aim of 0.50 ns and stands in `signoff/pending`. A third attempt, delay cells on the light stages that
set the early end (805de8e), gave 0.450 ns in run 029 but failed LVS on one `Via1` cut pair that Magic merges and
setup in the ECO revision, so it was taken back. Records: `runs/022_clock_plan_trials.rst` (the tree at the tree
stage), `runs/023_plan_tree_first_run.rst`, `runs/024_release_1_3_runs.rst` (runs 024 to 026, with the tables
against release 1.2) and `runs/027_skew_third_attempt.rst` (runs 027 to 029).

| Target | Limit or aim | Release 1.2 (run 020) | Base, run 027 (= run 025) | ECO revision, run 027 (= run 026) |
|---|---|---|---|---|
| Power on the workload, typical | at most 35.0 mW | 37.96 mW | 27.86 mW | 27.93 mW |
| Insertion of `clk_core`, slow, clock report | at most 2.60 ns (aim 2.45) | 2.778 ns | 2.431 ns | 2.433 ns |
| Skew, slow, clock report | at most 0.50 ns base, 0.55 ns ECO | 0.510 ns | **0.533 ns (missed)** | 0.530 ns |
| Skew, every corner | at most 0.6 ns | 0.510 / 0.357 / 0.270 ns | 0.533 / 0.326 / 0.201 ns (slow, typical, fast) | 0.530 / 0.324 / 0.200 ns |
| Clock slew, sign-off | 150 ps (aim 125 ps) | 138.0 ps | 121.5 ps | 121.5 ps |
| Capacitance, slew and fanout, sign-off | Liberty limits, fanout 8 | met | met | met (run 025: `place10482/X` 337.4 fF, mended since 1de0276) |
| Hold, fast, sign-off | base at least 20 ps, ECO at least 0 | +4.7 ps | +47.4 ps (shift), +56.8 ps (func) | +47.1 ps (worst), +57.7 ps (func) |
| Setup, slow, sign-off | met, aim at least 50 ps | +0.110 ns | +0.094 ns | +0.094 ns |
| Clock buffers / levels of `clk_core` | reported | 2,383 (all clocks) / 19 | 1,916 (all clocks) / 12 | same tree |
| Gates and clones | reported | 148 | 148 and 85 clones | same |
| Capacitance a register sink, `clk_core` | reported | 15.3 fF | 10.5 fF | |
| Outline, utilization at start | 2,906.40 x 1,818.18 um core, band of the floorplan check | kept, 45.53% | kept, 45.53% | kept |
| DRC, LVS, antennas, IR drop | clean, 3% | pass, 0.10% | pass, 0.11% | pass, 0.11% |
| Cycles, segment / search | 38,400 / 16,394 or fewer | 38,400 / 16,394 | 38,400 / 16,394 | 38,400 / 16,394 |
| Cells | ceiling of the limits | 48,202 synthesized | 48,202 | 48,217 |
| ECO 1 and ECO 2 in metal only | 0 cells added, 0 moved, `frozen` passes | passes | | 0 added, 0 moved, 94 spares reconnected; `frozen` passes |

The base of run 024 (3327e4b, the same tree without the capacitance margin) is signed off as well, with the same
figures within 0.3 ps and 0.01 mW; its ECO revision failed capacitance on the same buffer and setup by 0.178 ns
where no spare buffer stood near.

Open in release 1.3:

- The skew at the slow corner (0.533 ns; aim 0.50 ns). Five registers on two light leaves of `u_search` set the
  early end: their stages cannot be slowed enough with buffers alone (record 027). Delay cells there met the aim
  (0.450 ns, run 029), but that layout failed LVS and ECO setup for the reasons below, and no run of a fix fitted
  in the time.
- Two `Via1` cuts of different nets 0.22 um apart are legal for the router and the DRC deck, but the kit's Magic
  rules merge them, and sign-off's LVS then reads a short. Runs 023 and 029 each had one such pair, between the
  same two nets at the same place; runs 024, 025 and 027 had none. `scripts/check_via_cuts.py` (`make
  check-via-cuts`, run by `make signoff` on both revisions) finds them, and passes run 027's layouts; the flow does
  not yet reroute such a pair, and the check was added after run 027, so no full run has run it yet.

Weaknesses that the sign-off does not judge:

- The metal-only ECO round closes timing only with spares that stand near a path. In run 024 the round found no
  spare buffer within 150 um of a slow base buffer, and sign-off read -0.178 ns on that path; in run 029, with
  another tree, -0.107 ns on `u_search.best_index[9]` to `best_score[9]` (nearest spare 159.1 um away).
- Four clock gates of the search's line-of-sight bank take their enables from the decode of the ring address, deep
  logic timed at a gate pin that sees its clock before the launching register (runs 018 and later).
- A stricter copy of the kit's antenna deck, without credit for a diode that only a higher metal joins, flags one
  gate in run 025's base at a ratio of 203.1 against 200: the input of `hold13448`, a delay gate on port
  `smp_b_q[1]` (the same gate and ratio as in 1.2). The two gates inside `u_xprod_ram` that 1.2 showed at 200.8
  and 218.6 are no longer flagged. The kit's deck in sign-off passes it, and it lies under 220 (record 024). The
  probe was not run on the ECO revision.
- The utilization at start is 45.53%, 0.03 points inside the floorplan check's band.
- The mutant check leaves the four survivors of release 1.2, each equivalent at the ports or unable to change
  while used (record 020 and `doc/design_review.rst`).

## Earlier releases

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
scan pin, the spare, chain and leaf checks on their good and bad cases, and the via cut check on two cuts 0.29 and 0.22 um
apart, each bad input failing as it must. It
ends with a line
`N passed, M failed`. CI runs it through `.ci/run` on a clean clone with an empty `HOME`; on b127278 it gave 13
passed, 0 failed in 9.1 minutes on this machine.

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
