# Seaside-ACR attitude correlator

`acr` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2 at
115.2 MHz. It buffers 2-bit I/Q samples of antennas A and B in a ring of six SRAMs, correlates up to 32 L1 C/A
channels one at a time with six half-chip taps per antenna, forms A times the conjugate of B per tap, turns the
10 ms sums into differential carrier phase with a CORDIC, and scores 1,024 candidate baselines to report the
heading. It is one flat level of about 37,800 cells (50,000 placed, with buffers and 1,455 spare cells) and 12
SRAM macros, with 148 clock gates.

<img src="doc/images/acr_routed.png" alt="Routed block" width="480">

The picture is the routed base of release 1.2 (runs 019 and 020 give the same layout), drawn from its GDS: ring banks in the west column, candidate and
score RAMs in the east column, context and cross-product RAMs along the south. Each facing pair of SRAMs shares a
pin channel that holds its own registers.

## Release 1.3 (open)

Release 1.3 rebuilds the tree of `clk_core` from a plan, to bring the power on the workload to at most 35.0 mW in
both revisions (the limit in `signoff/acr.limits.toml` now), the insertion at the slow corner to at most 2.60 ns, the
skew to 0.50 ns (0.55 ns in the ECO revision) and the hold at the fast corner to 20 ps, with the RTL, the outline,
the pins, the spares and the other targets of 1.2 kept. It is not signed off: no routed run of it exists yet, and
`make signoff` on this commit fails on power until one does (release 1.2 drew 37.96 mW).

- Run 021 (record `runs/021_clock_tree_1_2.rst`) measures the 1.2 tree: 10.8 pF and 1.79 mW of padding, 30.3 pF
  in the `buf_16` stages inside the gated subtrees, a clock gate whose output stage is a `buf_1` (0.34 ns later
  than a `buf_8` into four leaves at the slow corner), and the register clusters by pin channel and region.
- `flow/clock_plan.tcl` builds the tree: a spine and trunk from the pin to regional taps at the register clusters,
  each gate (with clones where its bank needs more than 8 leaves or more room) over one stage buffer and up to 8
  leaves, a `buf_1` at the gates' level for the free registers, no delay chains, SRAM branches from the taps, and
  each level sized to balance its loads. Run 022 (record `runs/022_clock_plan_trials.rst`) tried it at the clock
  tree stage on run 020's placement: in trial 10, whose script is committed, insertion 2.23 ns at the slow corner against 2.70 ns for
  the 1.2 tree at the same stage, the clock group of the stage's power estimate 19.3 mW against 36.8 mW, and a
  register spread of 0.445 ns against 0.407 ns, which comes from the trunk and is the next fix. Global routing of
  trials 9 and 10 had no overflow.
- Open: the trunk's balance, the clone count in the specification, a routed and extracted run of both revisions,
  and its sign-off.

Release 1.2 is rebuilt from commit 3d26b2a (its flow files are those of a85e525), under the limits of its time
(power at most 46.0 mW).

## Release 1.2

Release 1.2 recovers power on the workload with the function at the ports, the outline, the pins and the targets of
release 1.1 kept. Run 017 split the power of 1.1 (56.49 mW): the clock network drew 29.2 mW, because the tree
builder had made all of its buffers `sg13g2_buf_16` and added dummy loads, and the clock pins of flops that load
in few cycles drew most of the 18.8 mW of the sequential group. Release 1.2 therefore stops the clocks of the
register banks of low load duty behind 80 more clock gates (`doc/specification.rst`, Clock gates), builds the tree of
a `sg13g2_buf_16` trunk and `sg13g2_buf_8` leaves without dummy loads, and pins the core at the outline of 1.1.
The RTL freeze moves to the release's commit.

Release 1.2 is commit a85e525 for its design and flow, with the ECO 2 bad plans that commit ab789d6 writes again;
commit cb61b4b is the last one before its release run. **Both revisions are signed off in one run of that
commit**: `signoff run` gives `SIGNOFF PASS acr: 29 passed` and `SIGNOFF PASS acr_eco: 30 passed`, DRC and LVS
included, with `power_mw` at 37.96 mW for the base and 38.04 mW for the ECO revision against the limit of
46.0 mW. ECO 1 and ECO 2 are made in metal only on the base's spares by the scripts of 1.1: 0 cells added, 0
moved, 92 spares reconnected, and the ECO revision's `frozen` check passes. The project's clock report,
floorplan and leaf checks, spare checks, scan flush and four-state reset run pass on the base, the ECO 2 proof,
clock report and scan flush on the ECO revision, and each of their bad inputs fails as it must.
`signoff/pending` is empty.

Its figures come from run 020 (record `runs/020_release_1_2.rst`): one `make signoff` from a clean clone of
cb61b4b, with `build/` linked to an empty folder, an empty `HOME` and the locked files beside the checkout, on 8
threads, which ended with exit 0 after 129 minutes. Its layout equals that of run 019 (record
`runs/019_release_1_2.rst`, a clean run of a85e525 whose only failures were the two ECO 2 bad plans that still
named 1.1 nets), routed DEF and GDS alike, so the figures, tables and pictures of both records agree. The commits
after cb61b4b change only records and documents.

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

Release 1.1 was signed off under the limits of its time, which had no power goal. The limits of release 1.2 add
`power_mw` at most 46.0, which 1.1 (56.49 mW) misses. To rebuild release 1.1, check out commit 1f9c839 in a clone
of its own (`git worktree add ../acr-1.1 1f9c839`), link its `build/` to an empty folder, and run `make signoff`
there. Run 017 rebuilt its base from the same flow files and repeated run 016's figures exactly.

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

The figures are release 1.2's, runs 019 and 020, against the targets under which it was signed off; release 1.3
holds power to 35.0 mW, insertion to 2.60 ns and skew to 0.50 ns (0.55 ns ECO), and has no figures yet.

| Target | Specification | Base, runs 019 and 020 | ECO revision, runs 019 and 020 |
|---|---|---|---|
| Core clock, setup at the slow corner, extracted | 8.68 ns | +0.110 ns | +0.110 ns (the same path class as the base) |
| Hold, every corner, extracted | met | +0.065 ns slow, +0.027 ns typical, +0.005 ns fast | +0.065 ns slow, +0.027 ns typical, +0.005 ns fast |
| Scan shift, setup and hold | 40 ns | setup +3.15 ns (slow), hold +0.005 ns (fast) | setup +3.10 ns, hold +0.005 ns |
| Insertion delay / skew of `clk_core` | 3.0 ns / 0.6 ns | slow 2.778 / 0.510, typical 1.788 / 0.357, fast 1.244 / 0.270 | slow 2.788 / 0.520, typical 1.795 / 0.363, fast 1.244 / 0.270 |
| Clock slew at the clock pins, typical | 150 ps | 138.0 ps | 138.0 ps |
| Capacitance, slew and fanout | Liberty limits, fanout 8 | met | met |
| Global routing | no overflow | 0 overflow units | |
| Detailed routing, antennas | no violation | 0 router violations; antenna check passes | passes |
| Kit DRC deck | no violation | clean | clean |
| LVS | clean | passes | passes |
| RTL against the final netlist | proved | passes | passes |
| Gate-level bench on the final netlist | passes | passes | passes |
| Frozen base layers, clock tree, pins and outline | metal only | | passes: base layers 0 changes, 8 spare flops on the clock tree (excepted), 0 cells added, 0 moved |
| Static IR drop | 3% a rail | passes (0.10%), fed at the TopMetal2 strap crossings | passes (0.10%) |
| Power on the workload, typical | at most 46.0 mW | 37.96 mW | 38.04 mW |
| Utilization at start, outline | 46% within 0.5 points, outline of 1.1 pinned, die at most 5,400,000 um2 | 45.53%, core 2,906.40 x 1,818.18 um, die 5,387,387 um2 | same outline |
| Segment processing, 32 channels | at most 38,400 cycles | 38,400 (bench `workload`) | 38,400 |
| Search, 16 satellites x 1,024 candidates | at most 16,500 cycles | 16,394 (bench `workload`) | 16,394 |
| Coverage | 90% of lines and branches | passes (99.2%, 98.2%) | passes |
| Mutants | 85% of 30, 70% of 20 | passes (27 of 30, 19 of 20) | passes |
| Cells | about 40,500 (planned at `TAPS` = 6, the lowest accepted value; first estimate 32,000) | 37,759 flat without buffers; 49,983 placed with 1,455 spares | |
| Spare cells | plan in the specification | 1,455 in 70 groups, 17,255 um2, 0.20 uW at typical, 3.18% of placed cells | |
| Clock leaves near the late-change units | at most 6 register sinks, `sg13g2_buf_8` or larger | 611 leaves, none over 6 | not checked on this revision; its clock report and clock slew pass |
| Scan chains | 8 on `clk_core` within 10%, 1 each on `clk_smp`, `clk_ring` | flush passes on all ten, and fails on a cut chain; no spare flop in a chain | flush passes on all ten, with the eight margin flops in a core chain |
| ECO 1 | metal only: 0 added, 0 moved | | 0 added, 0 moved; 1 spare high tie reconnected |
| ECO 2 | metal only: 0 added, 0 moved | | 0 added, 0 moved; 91 spares reconnected, plan proved before the database |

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

- The power on the workload fell from 56.49 mW to 37.96 mW (release 1.2, runs 017 to 020): the register banks
  of low load duty stop their clocks behind 80 more gates, each gate the only thing that keeps its bank,
  and the clock tree is built of an `sg13g2_buf_16` trunk and `sg13g2_buf_8` leaves without dummy loads. Setup at
  the slow corner rose from +0.007 ns to +0.110 ns. Record 017 traces the loss of 1.1's margin to the clock skew
  between an SRAM and its capture registers, not to the SRAM floor.

Weaknesses that the sign-off does not judge, each in records 019 and 020 or below:

- Hold at the fast corner has 4.7 ps of margin in the base (44 ps in 1.1).
- Clock slew reaches 138.0 ps at the typical corner against 150 ps (114.8 ps in 1.1), with `sg13g2_buf_8` leaves.
- The insertion of `clk_core` is 0.32 ns longer at the slow corner than in 1.1 (2.778 ns against the limit of
  3.0 ns), since the gated branches are balanced with delay buffers near the root.
- The metal-only ECO round closes timing only with the spares that stand near a path. In this run the first
  round of ECO 2 read -0.038 ns of setup on the register read paths of `MARGIN` on its own extraction and the
  second round found no spare buffer within reach, though sign-off's own extraction gave +0.110 ns. A later
  change with longer paths may find no spare buffer near enough.
- Four clock gates of the search's line-of-sight bank take their enables from the decode of the ring address,
  deep logic timed at a gate pin that sees its clock about 0.95 ns before the launching register. It read
  -0.17 ns at global routing in run 018 and met after extraction.
- A stricter copy of the kit's antenna deck, without credit for a diode that only a higher metal joins, flags
  three gates in both revisions at ratios of 203.1, 200.8 and 218.6 against 200: the input of a hold buffer on
  port `smp_b_q[1]`, and two gates inside `u_xprod_ram` beside its pins `A_DIN[2]` and `A_ADDR[6]` (record 020).
  The kit's deck in sign-off passes them, and all lie under 220. No diode was added for them.
- The utilization at start is 45.53%, 0.03 points inside the floorplan check's band. The context's drain
  snapshot and dump registers keep their load enables for that reason (run 018).

The RTL is frozen at the commit of release 1.2, whose clock gates have the activity table of run 017 as their
reason. Coverage and mutants run in CI through `make test`.

The mutant check leaves four survivors in the base, and no test catches them. They are the survivors 5, 17, 19
and 105 of release 1.1 under new numbers. In 1.1 each was run beside the design on every bench run and none
changed an output in any cycle; that was not repeated on the gated RTL. Three are equivalent at the ports for a
reason that the design guarantees: a mixer sum that is always odd (4), the clock of a phase register that only
the search reads (16), and a false acknowledge that the real one overwrites (18). Survivor 105 is a flag that
cannot change while it is used. The gates that the specification lists as equivalent stop banks whose value
nothing reads while they are stopped, so a held-open mutant of one of them would survive as well. None is in the
draw. Survivor 92 of 1.1, one arbitration cycle lost after a restart, is caught by a check of the record spacing
in the `backpressure` case, whose restart was aligned with a result by simulation. A change of one cycle in the
ingest or results latency can make that case stop catching it.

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
`N passed, M failed`. CI runs it through `.ci/run`: on a clean clone of commit ab789d6 (release 1.2 with its
bad plans written again) and an empty `HOME` it gave 12 passed, 0 failed in 13.8 minutes on this machine, while
the release run's sign-off shared it.

`make signoff` builds the base from the RTL to the routed database, the timing ECO stage, GDS, picture and
hand-off views, runs `signoff run signoff/acr.toml --record`, and then the project's own checks: the clock report
on the extracted views, the floorplan check, the scan flush of the final netlist and the four-state reset run, each
with its bad input. Beside the base's sign-off it builds the ECO revision from the base's routed database (`make signoff-eco`):
ECO 1, the ECO 2 proof and ECO 2 with their cell counts, the views, `signoff run signoff/acr_eco.toml --record`, the clock report and the
scan flush, the ECO 2 proof on its bad plans and the ECO 2 check on bad spare plans. The release run of
a85e525 took 161 minutes on 8 threads, most of it in detailed routing and DRC; the time depends on the machine. The project's
checks run whatever the sign-off verdict, and `make signoff` fails if any part failed.

Other targets: `make place`, `make route-global`, `make route`, `make route-eco`, `make gds`, `make views`,
`make clock-report`, `make power-table`, `make clock-table`, `make activity-table`, `make check-floorplan`, `make scan-flush`, `make xcheck`, `make eco`, `make eco-views`,
`make eco-bench`, `make eco-scan-flush`. `FLOW=build/other` builds the base in another folder.
