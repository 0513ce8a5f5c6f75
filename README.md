# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 40,500 cells (52,300 placed, with buffers and 1,599 spare cells) and 12
SRAM macros.

<img src="doc/images/acr_routed.png" alt="Routed block" width="480">

The picture is the routed base of run 016 (release 1.1), drawn from its GDS: ring banks in the west column, candidate and
score RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a
pin channel that holds its own registers.

## Release 1.1

Release 1.1 is commit 1f9c839. It puts 1,599 spare cells in 78 groups into the base (`flow/spares.tcl`, plan in
`doc/specification.rst`, Spare cells; groups in `doc/images/acr_spares.png`) and makes ECO 1 and ECO 2 in metal
and vias only on them (`eco/eco1.tcl`, `eco/eco2.tcl`, `eco/eco2_repair.tcl`; mapping and proof in
`eco/eco2_map.py` and `eco/eco2_check.py`). **Both revisions are signed off**: `signoff run` gives `SIGNOFF PASS acr: 29 passed` and `SIGNOFF PASS
acr_eco: 30 passed`, DRC and LVS included. ECO 1 and ECO 2 add no cell and move none, and the ECO revision's
`frozen` check passes with the base layers, clock tree, pins and outline kept (only the eight spare flops that
join clock leaves are excepted). The project's clock report, floorplan and leaf checks, spare checks, scan flush
and four-state reset run pass, and every bad input fails as it must. `signoff/pending` is empty.

Its figures come from run 016 (record `runs/016_release_1_1.rst`): one `make signoff` from a clean clone of
1f9c839, with `build/` linked to an empty folder, an empty `HOME` and the locked limits beside the checkout, on
8 threads. It ended with exit 0 after 293 minutes, while the second ECO trial, its checks and a CI run shared the machine. The commits after 1f9c839 change only documents, records, pictures and `signoff/pending`.

## Release 1.0

Release 1.0 is commit 4c38120. It holds two revisions of the block: the frozen base, and the ECO
revision, which carries ECO 1 (mixer rounding) and ECO 2 (best candidate held by a margin) on the base's routed
database. **Both revisions are signed off**: `signoff run` gives `SIGNOFF PASS` for `acr` and for `acr_eco` in
both modes at the slow, typical and fast corners, DRC and LVS included, and the project's clock report, floorplan
check, scan flush and four-state reset run pass. `signoff/pending` is empty.

The figures of both revisions come from run 014 (record `runs/014_signed_off.rst`): a clean clone, `make route`
at commit e7fa3f2 and `make signoff` at commit 9ebae48, whose flow files up to detailed routing are the same; its
first sign-off failed only on the four pending rows of run 013, under which nothing failed any more. Commit
938f0da removed them, and `make signoff` at that commit, in the same clone, kept every stage and database by their
content stamps and signed both revisions off. The flow and ECO files of release 1.0 are those of that run.

To rebuild release 1.0, check out commit 4c38120 in a clone of its own (`git worktree add ../acr-1.0 4c38120`),
link its `build/` to an empty folder, and run `make signoff` there.

## Targets and results

| Target | Specification | Base, run 016 | ECO revision, run 016 |
|---|---|---|---|
| Core clock, setup at the slow corner, extracted | 8.68 ns | +0.007 ns | +0.007 ns (the same SRAM read path) |
| Hold, every corner, extracted | met | +0.050 ns slow, +0.053 ns typical, +0.044 ns fast | +0.050, +0.053, +0.044 ns |
| Scan shift, setup and hold | 40 ns | setup +4.29 ns (slow), hold +0.044 ns (fast) | setup +4.21 ns, hold +0.044 ns |
| Insertion delay / skew of `clk_core` | 3.0 ns / 0.6 ns | slow 2.462 / 0.484, typical 1.611 / 0.341, fast 1.125 / 0.252 | slow 2.463 / 0.484, typical 1.612 / 0.341, fast 1.126 / 0.252 |
| Clock slew at the clock pins, typical | 150 ps | 114.8 ps, 0 of 7,189 pins over | 114.8 ps, 0 of 7,197 pins over |
| Capacitance, slew and fanout | Liberty limits, fanout 8 | met | met |
| Global routing | no overflow | 0 overflow units | |
| Detailed routing, antennas | no violation | 0 router violations; antenna check passes | passes; 2 spare diodes joined |
| Kit DRC deck | no violation | clean | clean |
| LVS | clean | passes | passes |
| RTL against the final netlist | proved | passes | passes |
| Gate-level bench on the final netlist | passes | passes | passes |
| Frozen base layers, clock tree, pins and outline | metal only | | passes: base layers 0 changes, 8 spare flops on the clock tree (excepted), 0 cells added, 0 moved |
| Static IR drop | 3% a rail | passes (0.14%), fed at the TopMetal2 strap crossings | passes (0.14%) |
| Power on the workload | | 56.49 mW | 56.59 mW |
| Utilization at start, outline | 46%, 1.6:1, die at most 5,400,000 um2 | 46.0% before the spares, core 2,906.40 x 1,818.18 um, die 5,387,387 um2 | same outline |
| Segment processing, 32 channels | at most 38,400 cycles | 38,400 (bench `workload`) | 38,400 |
| Search, 16 satellites x 1,024 candidates | at most 16,500 cycles | 16,394 (bench `workload`) | 16,394 |
| Coverage | 90% of lines and branches | passes | passes |
| Mutants | 85% of 30, 70% of 20 | passes | passes |
| Cells | about 40,500 (planned at `TAPS` = 6, the lowest accepted value; first estimate 32,000) | 40,452 flat without buffers; 52,302 placed with 1,599 spares | |
| Spare cells | plan in the specification | 1,599 in 78 groups, 18,924 um2, 0.22 uW at typical, 3.27% of placed cells | |
| Clock leaves near the late-change units | at most 6 register sinks | 627 leaves, none over 6 | |
| Scan chains | 8 on `clk_core` within 10%, 1 each on `clk_smp`, `clk_ring` | flush passes on all ten, and fails on a cut chain; no spare flop in a chain | flush passes on all ten, with the eight margin flops in a core chain |
| ECO 1 | metal only: 0 added, 0 moved | | 0 added, 0 moved; 1 spare high tie reconnected |
| ECO 2 | metal only: 0 added, 0 moved | | 0 added, 0 moved; 78 spares reconnected, plan proved before the database |

## Status

Closed since the first full pass (runs 007 and 008), each cause and fix with figures before and after in records
009, 010, 012, 013 and 014:

- LVS passes. Its five faults were the Metal1 rail of the row along each R0 SRAM's bottom edge, which overlapped the
  macro. Rows now keep 2 um from the SRAMs' top and bottom edges, and the floorplan check holds that.
- The kit's DRC deck went from 3,558 markers to 0 (runs 012 to 014).
- Setup went from -1.209 ns to +0.080 ns in both revisions. The flow's wire RC comes from the extraction
  (`flow/layer_rc.tcl`, table in run 009), and a timing ECO stage repairs the routed database on its own
  extraction before fill, in two rounds (`flow/route_eco.tcl`, then `flow/route_eco_hold.tcl` on the first
  round's extraction).
- Hold went from -0.044 ns on 7 SRAM inputs (run 013) to +0.036 ns at the fast corner: the second round repairs
  hold once the first round's SRAM clock delay nets are routed and extracted (run 014).
- Capacitance misses went from 29 pins to 0 (delay gates now serve hold repair only) and antennas pass. Clock
  slew went from 9 pins at 264 ps (run 010) to 2 pins at 168.8 ps (runs 012 and 013) and to none, worst 114.1 ps
  (run 014): each pin channel's clock loads have their own buffer, long nets leaving a channel are buffered at its
  open end, and the second round moves registers that hang on an inner tree net far from its driver onto a leaf
  beside them.
- The project's clock skew passes at every corner (0.587 ns at the slow corner, from 0.744 ns in run 008): where
  sizing cannot slow an early SRAM clock within its slew guard, a delay buffer in its branch slows it (run 013,
  after four attempts in runs 008 to 012).
- ECO 2 is correct: its plan is proved equivalent to the patched synthesis before the database stage
  (`eco/eco2_check.py`, which fails as it should on a wrong plan), and the ECO revision passes the gate-level
  bench, `rtl`, `equiv` and `frozen`. A second round repairs ECO 2's cells on the routed first round's own
  extraction (`eco/eco2_repair.tcl`), which took its setup from -0.664 ns (run 012) to +0.023 ns (run 013).
- Both late changes are made in metal and vias only on the base's spare cells (release 1.1, run 016): ECO 1
  moves the bias net onto a spare high tie, ECO 2 takes 78 spares (8 flops on existing clock leaves and in an
  existing chain), the metal-only round runs no cell-adding repair, and the `frozen` check passes with 0 cells
  added and 0 moved. The base's skew fell from 0.587 ns to 0.484 ns at the slow corner, and every leaf near the
  late-change units holds 6 register sinks or fewer.

For release 1.0 nothing was open in `signoff/pending`. Its two weaknesses are fixed in the base of release 1.1
(run 016): the SRAM clock delay buffer now stands beside the SRAM's clock pin, and the skew of `clk_core` at the
slow corner is 0.484 ns, 116 ps inside its limit (0.587 ns in run 014). Weaknesses that the sign-off does not
judge, each in record 016 or below:

- Setup at the slow corner has 7 ps of margin in the base (80 ps in run 014), on an SRAM read path
  (`u_ring_bank3` `A_DOUT[31]` into `u_ring.pair_capture[1][31]`). The likely cause, not traced: the SRAM floor now
  stands 0.50 ns below the latest register (0.55 ns in run 014), so an SRAM clock arrives up to 50 ps later and
  its read path has that much less time.
- The metal-only ECO round closes timing only with the spares that stand near a path: its first round missed setup
  by 0.13 ns in this run, on compare paths that a constant margin hid from timing in the base, and the second round
  closed them by handing two base buffers' nets to spare buffers. A later change with longer paths may find no
  spare buffer near enough.

After release 1.0, commit 03e1544 corrected a comment and a log message in `flow/route_eco.tcl` that placed the
SRAM delay buffer beside the pin. No command changed, but the stage's content stamp did. A `make signoff` from a
clean clone of 4e6c9d9, with `build/` linked to an empty folder and an empty `HOME`, reran every stage and ended
with exit 0 in 143 minutes on 8 threads: `SIGNOFF PASS` for `acr` (29 passed, the lock check included) and for
`acr_eco` (30 passed), the same clock report figures at every corner, and a `runs/signoff.csv` identical to the
committed one.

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
reset run with its bad input, the testbench on the ECO revision's RTL with its bad input, the ECO 2 proof on a
wrong plan and on a wrong spare plan, the ECO 2 check on spare plans with a cell that is no spare and with a tied
scan pin, and the spare, chain and leaf checks on their good and bad cases, each bad input failing as it must. It
ends with a line
`N passed, M failed`. CI runs it through `.ci/run`: on a clean clone of commit 9b49458 (release 1.1 with its record) and an empty
`HOME` it gave 12 passed, 0 failed in 15.3 minutes on this machine, and on 1f9c839 the same in 18.5 minutes while
the release run used 8 of its cores.

`make signoff` builds the base from the RTL to the routed database, the timing ECO stage, GDS, picture and
hand-off views, runs `signoff run signoff/acr.toml --record`, and then the project's own checks: the clock report
on the extracted views, the floorplan check, the scan flush of the final netlist and the four-state reset run, each
with its bad input. Beside the base's sign-off it builds the ECO revision from the base's routed database (`make signoff-eco`):
ECO 1, the ECO 2 proof and ECO 2 with their cell counts, the views, `signoff run signoff/acr_eco.toml --record`, the clock report and the
scan flush, the ECO 2 proof on its bad plans and the ECO 2 check on bad spare plans. One such run of commit
4e6c9d9 took 143 minutes on 8 threads and the release run of 1f9c839 293 minutes, most of it in detailed
routing and DRC; the time depends on the machine. The project's
checks run whatever the sign-off verdict, and `make signoff` fails if any part failed.

Other targets: `make place`, `make route-global`, `make route`, `make route-eco`, `make gds`, `make views`,
`make clock-report`, `make check-floorplan`, `make scan-flush`, `make xcheck`, `make eco`, `make eco-views`,
`make eco-bench`, `make eco-scan-flush`. `FLOW=build/other` builds the base in another folder.
