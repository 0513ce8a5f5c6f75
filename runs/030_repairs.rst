Runs 030 to 032: four RTL repairs and one new layout
====================================================

Four defects of the base RTL were mended at their causes (66cdade): a restart no longer clears the search's slots
while a search is pending or running; a ``NUM_CANDIDATES`` write during a search clears the best once that search
has stored its records, and a best at or above the searched range counts as no previous best; a start word that a
restart hands back to pending is dropped as late at its next take; and the ring port takes the other domain's reset
as a flag through ``acr_sync`` (``core_up``, ``ring_core_down``), its toggles through three stages, so no flop of a
running domain is cleared between its edges. The sign-off crossing declarations now limit each raw reset to its own
synchronizer. Run 030 laid out and signed off that RTL. Its layout needed four more fixes, which runs 031 and 032
carry, and run 032 is the release run of 1.3.1.

Tests of the repairs
--------------------

Bench case ``requests_meet`` (model, script and records from ``model/cases.py``) covers all four. It fails on the
RTL of 113d599 at its first part. ``make test-requests-meet-reverts`` applies each repair's reversal alone
(``tests/cases/requests_meet_reverts/*.patch``) and checks that the case fails on that part:

::

   restart_slots   ring frame 0a000c00000000 came back as 4a000c00578000, expected 4a000c005fc3e8
   best_range      record 23 is 3fa1fc0002000000 (summary), expected 3fa1fc1fc3000000 (summary)
   returned_start  record 1 is 10c000b4e8000000 (channel 1), expected 10800090be000000 (channel 1)
   ring_resets     ring frame 0a000600000000 came back as 4a000600000010, expected 4a000600000009

With a patch that changes a comment only, the target failed ("requests_meet passed with ... applied"). The ten
earlier cases are byte for byte those the model wrote before, in both revisions.

The crossings check was run with the narrowed ``reset`` entries (``signoff run signoff/acr.toml --only crossings``)
on two placed databases, since the check cannot read a netlist written before the flow's final stage (the SRAM
pins' tie nets share their names with the tie cells): run 030's ``6_cts.odb`` and the ``5_1_place_global.odb`` of a
build of 113d599, each with the tie cells renamed by a scratch script. Before the repair it failed, after it passed:

::

   113d599  FAIL  crossings    9 of 11 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
                 u_ring_port.u_core_reset_ring.sync_stage2_reg (clk_ring), rst_ring_n (asynchronous) to
                 u_ring_port.u_ring_reset_core.sync_stage2_reg (clk_core)
   66cdade  PASS  crossings    11 of 11 items passed
            pass reset/rst_core_n: 2 crossings, reset/rst_smp_n: 2, reset/rst_ring_n: 2
            pass synchroniser/u_ring_port.request_toggle: 4 crossings

The second item that failed on 113d599 names ``u_ring_port.core_up`` and ``ring_core_down_reg``, which that RTL lacks.
The 66cdade pass needed ``ring_core_down_reg`` named by its register (8b3a58f), since its net is an inverter's output.

Run 030
-------

One ``make signoff`` of 66cdade from a clean clone, 8 threads. Global route had 0 overflow and, after repair,
-0.11 ns on the estimate; detailed routing left 0 violations and the via cut check found no merged pair in the
routed DEF (840,831 cuts). The first timing ECO round left the line-of-sight bank's clock gates short of setup on
its own extraction:

::

   Startpoint: u_search.search_state[0]_reg        Endpoint: u_search.g_los[1].u_xy_gate.u_gate_clone_1/GATE
     _63185_/Y (sg13g2_nor2_2)   fanout 6  0.166 pF  slew 1.068
     _68189_/Y (sg13g2_o21ai_1)  fanout 3  0.120 pF  slew 1.802
     slack -0.518 (VIOLATED), 32 gate pins under 0

The enables came through the access decode of ``search_busy``, which the restart repair also loads (the clear of 16
slot flops), and the one-size gates on the path could not be buffered (``makeBufferedNet failed``). The second round
closed the estimate to +0.06 ns, and the base's sign-off passed slack, LVS, IR drop, power, routing, gate-level
simulation, mutants and the RTL check, but failed two items:

::

   FAIL  electrical   capacitance/func/slow_1p08V_125C: worst place11018/X 331 fF (at most 300)
   FAIL  crossings    unlisted: u_ring_port.ring_core_down_reg (clk_ring) to u_core_down_sync.sync_stage1_reg

``place11018`` is a ``buf_1`` of the placement's repair. Its net had 193 fF of wire at typical on the first round's
extraction and 272 fF after the second round's last reroute, which no guard saw. The crossing item is the name
above. Run 030 was stopped during the base's DRC and the ECO revision's ECO 2 once run 031 had started; it has no
``report.json``, and its sign-off compared no lock (no locked files stood beside its clone).

Fixes carried by runs 031 and 032
---------------------------------

- 8899637: the line-of-sight bank's write strobes are registered, so its 48 clock gates take their enables from
  flops. A write lands one cycle after its access, while the access's data holds; every bench case passes.
- b152d7d: ``flow/via_bridges.tcl`` reroutes one net of each via cut pair that the kit's Magic rules merge, at the
  end of the second timing round and of ECO 2's repair round. On run 030's routed base, with a made-up pair, it
  rerouted the net with 0 DRC violations, in a cell round and in a metal round.
- a727f8a: the ECO 2 proof pairs registers that the two syntheses merged under different names, by the nets that
  they drive. After 8899637 the ECO synthesis keeps ``u_cordic.z_delta[14]_reg`` where the base keeps
  ``u_cordic.y_base[33]_reg``, and the proof had stopped on that unmatched pair. The bad plans of ``make test`` were
  rewritten on this synthesis.
- dd793b7: the second timing round also guards ``buf_1`` outputs, and after its last reroute extracts the layout at
  the slow corner and buffers every register, gate or ``buf_1`` output over 285 fF before a last reroute. On run
  030's final base it buffered ``place11018`` alone and rerouted with 0 violations.

Run 031
-------

One ``make signoff`` from a clean clone of a727f8a, 8 threads, with the locked files beside the clone. The clone was
moved to dd793b7 during detailed routing, before the second timing round read its script; between the two commits
only ``flow/route_eco_hold.tcl`` differs among the layout's inputs. With the strobes registered, global route had 0
overflow and +0.08 ns after repair on the estimate (run 030: -0.11 ns), and the first round's own extraction read
+0.15 ns and +0.01 ns before the second round. The second round buffered 15 drivers near their capacitance limit,
and after its last reroute the new check buffered five ``u_ingest.pack_word`` registers over 285 fF. The via cut
check found no merged pair in 842,170 cuts. ECO 1 reconnected 1 spare with 0 cells added or moved, and the ECO 2
proof passed on the new synthesis.

The base's sign-off passed the lock, slack (39 of 39), crossings (11 of 11), gate-level simulation, power and
mutants, and failed one item:

::

   FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst _57835_/B1 2.594 ns (at most 2.507),
                      _57834_/Y 2.585 ns (at most 2.507)

``_57834_`` is a ``nand2_1`` whose one load, ``_57835_``, stands 970 um away, and no guard of the round held its
slew. The check after the last reroute now holds outputs to 2.0 ns of slew as well (f1355bf); on run 031's
final base, with sign-off's extraction, it names ``_57834_/Y`` alone. Run 031 was stopped during the base's DRC and
ECO 2.

Run 032
-------

``make signoff`` of f1355bf in run 031's build, 8 threads, empty ``HOME``. Make found every stamp up to the first
timing round unchanged and began at the second round, whose check after the last reroute buffered the five
``pack_word`` registers and ``_57834_`` (six drivers) and found no via cut pair (842,181 cuts). ECO 1 reconnected
1 spare and ECO 2 90, with 0 cells added, removed, moved or resized.

::

   run 032  SIGNOFF PASS acr: 29 passed
            figures: synth_cells=48650 power_mw=28.682 setup_slack_ns=0.18432 hold_slack_ns=0.051817
            SIGNOFF PASS acr_eco: 30 passed
            figures: synth_cells=48507 power_mw=28.749 setup_slack_ns=0.16123 hold_slack_ns=0.05195

Every project check passed on both revisions: the clock report at every corner, the floorplan, leaf and spare
checks, the via cut check (843,048 cuts in the ECO revision), the scan flush and the four-state reset run with their
bad inputs, and the ECO 2 proof and check on their bad plans. Its ``--record`` wrote ``runs/signoff.csv``. Run 032
is the release run of 1.3.1.

==============================  ==================  ==================  ==================
Figure                          Run 027 (1.3)       Run 032, base       Run 032, ECO
==============================  ==================  ==================  ==================
Power on the workload           27.86 mW            28.68 mW            28.75 mW
Setup / hold slack              +0.094 / +0.047 ns  +0.184 / +0.052 ns  +0.161 / +0.052 ns
Insertion, slow                 2.431 ns            2.538 ns            2.539 ns
Skew, slow / typical / fast     0.533 / 0.326 /     0.507 / 0.316 /     0.502 / 0.314 / 0.202
                                0.201 ns            0.203 ns
Clock slew, sign-off            121.5 ps            137.5 ps            137.5 ps
Cells, synthesis                48,202              48,650              48,507
Clock gates and clones          148 and 85          148 and 84          same tree
==============================  ==================  ==================  ==================

The power rose by 0.82 mW, 0.56 mW of it in the clock tree (7.96 to 8.52 mW; tables in ``runs/025_power_base.txt``
and ``runs/032_power_base.txt``). The skew at the slow corner misses the aim of 0.50 ns by 7 ps, with
``u_search.score_enable[0]_reg`` the earliest register (2.031 ns) and ``u_ring.g_pair_write[0].data[62]_reg`` the
latest (2.538 ns); ``signoff/pending`` keeps the row. The insertion's aim of 2.45 ns and the clock slew's aim of 125
ps are missed as well, within their limits.

What was run
------------

Runs 030 and 031 began as clean clones at ``/var/cache``, ``build/`` linked to an empty folder, an empty ``HOME``
and ``make signoff`` on 8 threads; run 031 had the locked files beside its clone. Run 030 started at 11:26 and was
stopped at 13:38, run 031 started at 12:58 and was stopped at 14:54, and run 032 started at 14:55 and ended at 16:28
with exit 0 after 93 minutes. They shared the machine with each other, with CI runs and with the scratch runs named
above, so their times are not those of a quiet machine. The scratch runs (the crossings checks on renamed databases,
the reroute trials on run 030's layouts and the slew and capacitance probes on run 031's) used copies of the flow's
scripts outside the repository; none of their outputs is committed.