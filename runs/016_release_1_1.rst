Run 016: release 1.1, spare cells in the base and both ECOs in metal only
=========================================================================

Release 1.1 puts spare cells into the base and makes ECO 1 and ECO 2 in metal and vias only on them. This run is
the release run: one ``make signoff`` from a clean clone, which built the base with its spares, its timing ECO
stage and its views, signed it off, built the metal-only ECO revision on the routed base and signed that off,
and ran the project's checks on both.

What was run
------------

A clean clone of commit 1f9c839 at ``/var/cache``, with ``build/`` linked to an empty folder, ``HOME`` set to an
empty folder and the locked limits beside the checkout, and in it ``make signoff`` on 8 threads. It started at
16:44 and ended with exit 0 after 293 minutes, while the second ECO trial (below), its checks and a CI run of the same commit shared
the machine. Nothing was rerun or copied into the clone. The commits after 1f9c839 change only the
documents, this record, ``runs/signoff.csv``, the pictures and ``signoff/pending``.

Before the run, the metal-only ECO scripts were tried twice on the routed base of commit 466bba7 (the same flow
files up to the spares, with the spare placement of this run) in a working folder, and sign-off's ``frozen``,
``goals``, ``slack``, ``electrical`` and ``antenna`` checks were run on each result. Those trials are the source of
the causes below; their figures are not release figures.

Cause and fix
-------------

Base. Run 015 failed only on the slew of two SRAM data pins (0.607 ns against 0.595 ns). The second timing ECO
round now upsizes the driver of an SRAM data pin that comes within 3% of the limit, and the spare sites keep clear
of the keep-out after legalization (commit 466bba7). In this run the base passes
``electrical`` (19 of 19 items) with no pending row.

ECO revision, timing. On an earlier trial, on a spare base routed before commit 466bba7 in another working
folder, the metal-only round left setup at -0.672 ns at the slow corner: the write
decode of ``MARGIN`` ran through a spare ``sg13g2_nor2_1`` that drove 7 loads and 166 fF (2.14 ns) and a spare
``sg13g2_nand2_1`` on 98 fF. ECO 2 now buffers each spare net of more than three loads or over 200 um with a spare
buffer (from four loads or 250 um), and the half-way rule that refuses a distant spare buffer applies to a net of
one load only. On the base of 466bba7 that gave -0.270 ns after the first round. The rest was in the base's own cells: the margin was a
constant in the base, so the compare paths behind it were never timed there, and an ``sg13g2_buf_1`` of
``u_search`` (``place11835``) drove 253 fF in 1.35 ns on one of them. The second round now hands the output net of
such a small base buffer on a failing path to a free spare buffer within 150 um and ties the base buffer's input
to a spare low tie; the base buffer stays in its place. After that round the trial met setup by +0.128 ns and hold
by +0.034 ns at sign-off, with electrical and antenna clean.

ECO revision, cell count. On that trial sign-off's ``frozen`` check counted 1 cell added, 10 removed, 0 moved,
with the base layers unchanged. The netlists written from the two databases held the same instances with the same
masters; the only cells whose connections appeared or vanished were the spare high tie that ECO 1 connects (none
in the base) and ten ties left with none. The comparison evidently counts a cell without connections as absent,
so that high tie read as added although the base layers held it. Each high tie now drives a net of its own, ``spare_<group>_high_0``, that nothing
reads; the ECO's free-spare test accepts it, and the floorplan check requires it (bad case
``tests/cases/spares/tiehi_open.def``). On a copy of the routed base with those nets added, the second trial gave
0 cells added and 0 moved, and ``frozen`` passed with the except entry ``spare_*_flop_*``. The 10 removed cells are
the 8 margin ties, the bias low tie and a spare low tie all of whose loads ECO 2 took (``spare_d30_tielo_1`` on
the trial): each stays in its place in the base layers (``base_layers`` 0 changes) with no connection left, so the
netlist comparison no longer counts it.

The release run
---------------

Base (``signoff run signoff/acr.toml --record``, then the project's checks)::

   Spares: 1599 cells in 78 groups, 15 grid, 58 dense and 5 at channel ends
   SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C  0.00682 ns, u_ring.u_ring_bank3.u_sram/A_DOUT[31] to u_ring.pair_capture[1][31]_reg/D
   hold/func/fast_1p32V_m40C   0.044469 ns, u_context.ram_write_data[26]_reg/Q to u_context.u_context_ram.u_sram/A_DIN[26]
   slew/func/typ_1p20V_25C     114.79 ps (at most 150), u_ring.write_data[2][7]_reg/CLK; 0 of 7189 pins over
   PASS clk_core at slow_1p08V_125C: insertion 2.462 ns, skew 0.484 ns
   PASS clk_core at typ_1p20V_25C: insertion 1.611 ns, skew 0.341 ns
   PASS clk_core at fast_1p32V_m40C: insertion 1.125 ns, skew 0.252 ns
   ok   627 leaves near u_mixer, u_search, u_top8, u_regs, u_ring_port carry at most 6 register clock pins
   ok   10 chains hold all 7161 scan flops, core chains within 10%, none of the 93 spare flops
   ok   every spare input on a low tie of its group, at most 8 pins a tie, each high tie on a net of its own that nothing reads, other spare outputs open
   ok   no spare within 45 um of a macro or in the 5 pin channels, closest 54.4 um (spare_g00_flop_0 to u_ring.u_ring_bank4.u_sram)
   ok   2541 registers of u_mixer, u_search, u_top8, u_regs, u_ring_port outside the pin channels, each within 100 um of a group
   ok   1599 spares in 78 groups as planned
   spares are 3.27% of the 48829 placed cells without fill; leakage at sg13g2_stdcell_typ_1p20V_25C
   total                  1599    18924.2      222.07
   SCAN FLUSH PASS

The bad inputs of the base's checks each failed as they must: the clock report at a skew limit of 0.05 ns, the
spare, chain and leaf checks on their six bad cases, the scan flush on a cut chain and the four-state run on
its bad input.

ECO revision (``make eco``, then ``signoff run signoff/acr_eco.toml --record`` and the project's checks)::

   Spare spare_d22_tiehi_0 at 40.0 um from the nearest load, 43.1 um from the bias tie
   eco1: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, spares_reconnected 1
   ECO2 CHECK PASS: build/flow_eco/reports/eco2_spare_plan.txt makes the base equivalent to the ECO synthesis (88 s)
   Antenna round 1: spare_c03_diode_1 joins _42677_, 189.7 um from _88258_/A1
   Antenna round 2: spare_d42_diode_0 joins _42677_, 18.5 um from spare_d42_inv_1/A
   Timing first: setup slack at the slow corner -0.130 ns
   Setup -0.130 ns at u_search.best_index[2]_reg/D (slow corner): spare_d32_buf4_0 takes over place11835 (sg13g2_buf_1), 137.0 um away, on net11835
   Setup -0.124 ns at u_regs.access_read_data[6]_reg/D (slow corner): spare_d39_buf4_0 takes over fanout14176 (sg13g2_buf_1), 43.9 um away, on net14166
   eco2: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, spares_reconnected 78
   SIGNOFF PASS acr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen: base_layers 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes, listed 0 frozen.except names that match no change
   frozen figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 10, nets_rerouted 302
   setup/func/slow_1p08V_125C  0.006821 ns, u_ring.u_ring_bank3.u_sram/A_DOUT[31] to u_ring.pair_capture[1][31]_reg/D
   hold/func/fast_1p32V_m40C   0.044469 ns, u_context.ram_write_data[26]_reg/Q to u_context.u_context_ram.u_sram/A_DIN[26]
   slew/func/typ_1p20V_25C     114.79 ps (at most 150), u_ring.write_data[2][7]_reg/CLK; 0 of 7197 pins over
   PASS clk_core at slow_1p08V_125C: insertion 2.463 ns, skew 0.484 ns
   PASS clk_core at typ_1p20V_25C: insertion 1.612 ns, skew 0.341 ns
   PASS clk_core at fast_1p32V_m40C: insertion 1.126 ns, skew 0.252 ns
   5      clk_core      852  u_xprod.beat_b_i\[7\]_reg u_xprod.partial_low\[9\]_reg   (844 in the base)
   SCAN FLUSH PASS
   make signoff exit 0 after 293 minutes

The ECO 2 proof and check failed as they must on their four bad plans: a stuck ``margin[5]``, a wrong decode, a
cell that is no spare and a tied scan enable.

ECO 2 took 78 spares (counted by ``scripts/eco_count.py`` against ECO 1's database): 8 flops, 8 ``a21oi``, 4
``o21ai``, 6 ``nand2``, 4 ``nor2``, 20 ``inv``, 8 ``mux2``, 17 ``buf_4``, 2 antenna diodes and one low tie. The
eight flops, ``spare_d07``, ``d15``, ``d17``, ``d28``, ``d29``, ``d42``, ``d52`` and ``d55`` ``_flop_0``, joined six
leaves of the register bank's gated clock (``clknet_4_8`` to ``clknet_4_15__leaf_u_regs.regs_clk``). The base
buffers ``place11835`` and ``fanout14176`` gave their output nets to the spare buffers and stay in place with their
inputs on spare low ties. The picture of the spare groups is ``doc/images/acr_spares.png`` (green on the placed
base), and ``runs/016_spare_groups.txt`` lists every group with its kind, site and cell count.

Before and after
----------------

================================================  ==========================  ==========================
Figure                                            Run 014 (release 1.0)       Run 016 (release 1.1)
================================================  ==========================  ==========================
Sign-off of ``acr``                               PASS, 29 passed             PASS, 29 passed
Sign-off of ``acr_eco``                           PASS, 30 passed             PASS, 30 passed
Setup, slow corner, base / ECO                    +0.080 / +0.080 ns          +0.007 / +0.007 ns
Hold, fast corner, base / ECO                     +0.036 / +0.035 ns          +0.044 / +0.044 ns
Skew of ``clk_core``, slow / typical / fast       0.587 / 0.415 / 0.309 ns    0.484 / 0.341 / 0.252 ns
ECO revision's skew, slow / typical / fast        0.586 / 0.414 / 0.309 ns    0.484 / 0.341 / 0.252 ns
Insertion, slow, base                             2.483 ns                    2.462 ns
Register sinks on a leaf, worst                   7 (record 015)              6 (627 leaves checked)
Clock slew, typical, base                         114.1 ps                    114.8 ps
Spare cells                                       none                        1,599 in 78 groups
Spare area, leakage at the typical corner         none                        18,924 um², 0.22 uW
Cells added / moved by ECO 1                      1 / 0                       0 / 0
Cells added / moved by ECO 2                      70 / 0                      0 / 0
Power on the workload, base / ECO                 56.76 / 56.87 mW            56.49 / 56.59 mW
DRC, LVS                                          clean                       clean / clean
================================================  ==========================  ==========================

Not checked, and weaknesses
---------------------------

- Setup of the base has 7 ps of margin at the slow corner, on the SRAM read path above (80 ps in run 014). The
  likely cause is that the SRAM floor now stands 0.50 ns below the latest register (0.55 ns in run 014); it was
  not traced.
- The metal-only round closed the ECO's setup through two base buffers whose nets spare buffers took over. The
  ``frozen`` check sees the rewiring of those base buffers only as rerouted nets. A later change may find no
  spare buffer within 150 um of such a path.
- The two trials before this run were made on the base of commit 466bba7 in a working folder, with the high ties'
  nets added to a copy of its routed database by a scratch script; their figures are not release figures.
- ECO 1's spare high tie stands 40 um from the nearest bias load; the tie net's delay is not timed (a constant).
