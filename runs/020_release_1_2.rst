Run 020: release 1.2, one run of the final commit
=================================================

This is the release run of release 1.2 that run 019 left open: one ``make signoff`` from a clean clone of commit
cb61b4b, the last commit before this record. It builds the gated base, signs it off, builds the ECO revision in
metal only on its spares, signs that off, and runs the project's checks on both, and every part passes in the one
run. The flow files are those of run 019 (a85e525); the commits between change the four ECO 2 bad plans
(ab789d6), records, pictures and documents.

What was run
------------

A clean clone of commit cb61b4b at ``/var/cache``, with ``build/`` linked to an empty folder, ``HOME`` set to an
empty folder and the locked files beside the checkout, and in it ``make signoff`` on 8 threads. It started at
06:11 and ended after 129 minutes with **exit 0**. For its first 45 minutes the machine also ran the antenna probe
below (KLayout, 4 threads) and two short OpenROAD look-ups on run 019's database.

Base
----

``signoff run signoff/acr.toml --record``::

   SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_segment_cycles=38400 bench_search_cycles=16394 synth_cells=48202 power_mw=37.961
            setup_slack_ns=0.11011 hold_slack_ns=0.004728 die_area_um2=5.3874e+06 cell_area_um2=9.2905e+05

The project's checks on the base all passed, and each bad input failed as it must:

- clock report: slow 2.778 / 0.510 ns, typical 1.788 / 0.357 ns, fast 1.244 / 0.270 ns (insertion / skew); its
  test with a skew limit of 0.05 ns failed on ``skew 0.270 ns over 0.05``;
- floorplan check: core 2,906.40 x 1,818.18 um, utilization at start 45.53%; leaf check: 611 leaves near
  ``u_mixer``, ``u_search``, ``u_top8``, ``u_regs`` and ``u_ring_port`` carry at most 6 register clock pins, and its
  bad case failed on a leaf of 7;
- spare checks on their bad cases (a diode in a pin channel, a wrong dense mix, a tie over 8 pins, a free high tie,
  a chain through a spare flop) each failed on its fault; spare budget written;
- scan flush of the ten chains (843 to 844 ``clk_core`` flops a chain, 145 ``clk_smp``, 268 ``clk_ring``), and its
  bad input failed on chain 4;
- four-state reset run ``XCHECK PASS``, and its bad input failed on ``res_valid is unknown``;
- power and clock tables: ``runs/020_power_base.txt`` and ``runs/020_clock_base.txt``.

ECO revision
------------

``signoff run signoff/acr_eco.toml --record``::

   SIGNOFF PASS acr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=48217 power_mw=38.035 setup_slack_ns=0.10977 hold_slack_ns=0.004728
   frozen: 5 of 5 items passed (clock_tree: frozen.except allows 8 changes)

ECO 2's spare plan was proved equivalent to the patched synthesis (``ECO2 CHECK PASS``, 27 s), and the four bad
plans of commit ab789d6 each failed on its planted fault (``Output u_regs.margin[5]_reg.D``, ``Output
u_regs.margin[0]_reg.D``, ``gate eco2_44 is a sg13g2_nand2_2``, ``connects u_regs.margin\[0\]_reg/SCE``). The ECO
revision's clock report passed (slow 2.788 / 0.520 ns, typical 1.795 / 0.363 ns, fast 1.244 / 0.270 ns), and so did
its scan flush, with chain 5 at 851 flops since it takes the eight margin flops. Its power table is
``runs/020_power_eco.txt``.

Same layout as run 019
----------------------

The routed DEF of each revision equals run 019's line for line (header comments aside), KLayout's layout
comparison finds the two GDS files of each revision equal, the picture ``doc/images/acr_routed.png`` is
byte-identical, and ``runs/signoff.csv`` written by this run's ``--record`` equals the one committed from run 019.
All figures of record 019 therefore stand for this run. One difference is in the tables, not the design: run 019's
power tables were made by ``scripts/power_table.py`` as it stood at a85e525, which put the tree builder's delay
buffers under the top level (clock tree 15.99 mW); this run's script (since commit 7686142) counts them as clock
tree, 18.07 mW in the base and 18.09 mW in the ECO revision, as record 019 quotes. Groups and totals are the same.

Antenna probe with the stricter deck
------------------------------------

Sign-off's DRC runs the kit's antenna deck, which counts a protection diode that only a higher metal joins. On the
GDS of run 019, which equals this run's, a copy of that deck with the diode credit taken out (made with ``sed`` at
run time from the kit's ``antenna.drc``, not committed) was run with KLayout on 4 threads, 13 minutes a revision.
It flags the same three gates in both revisions, on every layer from Metal2 up with the same cumulative ratio,
against the limit of 200:

==============================================  ====================================================  ======
Where                                           What the look-up on the database found there          ratio
==============================================  ====================================================  ======
(10.7, 1717.1) um, west edge                    ``hold13562`` (``sg13g2_dlygate4sd3_1``), input from   203.1
                                                port ``smp_b_q[1]``
(2157.1, 196) um, inside ``u_xprod_ram``        beside the SRAM pins ``A_DIN[2]`` and                  200.8
                                                ``A_BIST_DIN[2]``
(2506.0, 158) um, inside ``u_xprod_ram``        beside the SRAM pins ``A_ADDR[6]`` and                 218.6
                                                ``A_BIST_ADDR[6]``
==============================================  ====================================================  ======

The probe names no net, so which of the two pins drives each SRAM gate was not traced. All three lie under a ratio
of 220, which the sign-off tool's notes on this kit (``signoff help closing``) say may stand; the kit's own deck, in sign-off, passes them. They are
listed as a weakness, not fixed: a diode beside the hold buffer and on the two SRAM nets would clear them, at the
cost of another layout run.

Weaknesses
----------

Those of record 019 stand unchanged (hold margin 4.7 ps at the fast corner, clock slew 138.0 ps of 150, insertion
0.32 ns over 1.1, the ECO round's dependence on nearby spare buffers, 1,455 spares in 70 groups, utilization at
start 0.03 points inside its band), with the three antenna ratios above.
