Runs 024 to 026: release runs of the clock tree by plan
=======================================================

Runs 024 and 025 are each one ``make signoff`` from a clean clone: run 024 of 3327e4b (the tree of trial 16 of
run 022, with the trunk's repeaters equal at each depth and the SRAM branches sized), run 025 of a54871a, which
adds the capacitance margin of the second routed round that run 023 called for. The base of both is signed off.
The ECO revision of both fails, and run 026, which repeats run 025's ECO revision with the fix of ab9f359 and
1de0276, signs it off.

What was run
------------

Clean clones at ``/var/cache``, with ``build/`` linked to an empty folder, an empty ``HOME`` and the locked files
beside the checkout, ``make signoff`` on 8 threads. Run 024 started at 17:11 and ended after 164 minutes with exit 2;
run 025 started at 17:42 and ended after 149 minutes with exit 2. Both shared the machine with run 023 and with each other, so their times are not those of
a quiet machine. Run 026 is ``make signoff-eco`` in a copy of run 025's clone and build, with ``eco/eco2_repair.tcl``
of 1de0276: it redoes ECO 2, its second round, the views, the ECO revision's sign-off and checks, and keeps the base
of run 025.

Sign-off
--------

::

   run 024  SIGNOFF PASS acr: 29 passed
            SIGNOFF FAIL acr_eco (not signed off): 28 passed; failed: slack, electrical
   run 025  SIGNOFF PASS acr: 29 passed
            figures: synth_cells=48202 power_mw=27.863 setup_slack_ns=0.093991 hold_slack_ns=0.047377
            SIGNOFF FAIL acr_eco (not signed off): 29 passed; failed: electrical
            figures: synth_cells=48217 power_mw=27.929 setup_slack_ns=0.093992 hold_slack_ns=0.047111
   run 026  SIGNOFF PASS acr_eco: 30 passed (figures: power_mw=27.929 setup_slack_ns=0.093993 hold_slack_ns=0.047103)

The two bases differ only in the buffers that the margin of a54871a added (12 drivers mended in run 025, one in
run 024), and their figures agree to within 0.3 ps and 0.01 mW. Both ECO revisions fail capacitance on
``place10482/X``, an ``sg13g2_buf_1`` of the base on whose net ECO 2 hung a spare inverter and a diode: 312.2 fF in
run 024, 337.4 fF in run 025, against 300 fF. Run 024's ECO revision also misses setup by 0.178 ns on
``u_ring_port.access_address[0]_reg`` to ``u_regs.access_read_data[5]_reg``, where the second ECO round found no
free spare buffer within 150 um of ``place11099`` (the nearest 193.8 um away); in run 025 the same path ended with
positive slack. Commits ab9f359 and 1de0276 let that round hand an ``sg13g2_buf_1`` of the base near its capacitance limit to a
free spare buffer.

ECO revision
------------

In run 025 ECO 1 and ECO 2 were made in metal only on the base's spares by the 1.1 scripts: ECO 1 reconnected 1
spare, ECO 2 92, and neither added, removed, moved or resized a cell. The ECO 2 proof passed, and so did the ECO
revision's ``frozen`` check (base layers, clock tree, pins and outline 0 changes), its clock report (slow 2.433 /
0.530 ns, typical 1.523 / 0.324 ns, fast 1.005 / 0.200 ns, insertion / skew), its scan flush and the ECO 2 proof on
its bad plans. Sign-off read 27.93 mW, +0.094 ns of setup, +47.1 ps of hold and 121.5 ps of clock slew; only the
capacitance of ``place10482/X`` failed (337.4 fF at slow, 303.5 fF at typical). ``runs/signoff.csv`` holds the base's
figures from run 025's ``--record`` and the ECO revision's from run 026's.

Run 026 redid ECO 2 from run 025's ECO 1 database with ``eco/eco2_repair.tcl`` of 1de0276. The second round
listed ``place10482`` at 340 fF on its own extraction and handed its net to ``spare_g08_buf8_0``, 38.2 um away; it
found ``place11335`` at 290 fF with no free spare buffer within 150 um (the nearest 156.2 um). Run 026's ECO revision passes sign-off with 27.93 mW,
+0.094 ns of setup, +47.1 ps of hold (+57.7 ps in ``func`` at the fast corner) and 121.5 ps of clock
slew. ECO 1 and ECO 2 add and move no cell (94 spares reconnected), and ``frozen`` passes. The project's checks
on it pass: clock report (slow 2.433 / 0.530 ns, typical 1.523 / 0.324 ns, fast 1.005 / 0.200 ns), scan flush,
ECO 2 proof and its bad plans. Run 026 is not a clean run: it kept run 025's base and ECO 1 in a copy of that
build. Its power table is ``runs/026_power_eco.txt`` (run 025's ECO revision: ``runs/025_power_eco.txt``).

Before and after
----------------

Base revision, typical corner unless stated; run 020 is release 1.2, run 025 this release's base.

==========================================  =====================  =====================
Item                                        run 020 (1.2)          run 025
==========================================  =====================  =====================
power on the workload                       37.96 mW               27.86 mW
clock / sequential group                    18.41 / 11.00 mW       8.45 / 10.91 mW
combinational / macro group                 3.43 / 5.13 mW         3.38 / 5.13 mW
clock tree cells, by instance               18.07 mW               7.96 mW
clock buffers, all clocks (buf_16/8/4/2/1)  1,650 / 728 / 5 / 0 /  165 / 1,096 / 304 /
                                            0 (2,383)              347 / 4 (1,916)
clock gates and clones                      148 + 0                148 + 85
``clk_core`` nets and levels                2,425 nets, 19 levels  2,042 nets, 12 levels
                                                                   (registers all at 11)
``clk_core`` wire + pin capacitance         45.3 + 58.2 pF         33.7 + 37.3 pF
capacitance a register sink                 15.3 fF                10.5 fF
insertion / skew, slow (clock report)       2.778 / 0.510 ns       2.431 / 0.533 ns
insertion / skew, typical                   1.788 / 0.357 ns       1.522 / 0.326 ns
insertion / skew, fast                      1.244 / 0.270 ns       1.004 / 0.201 ns
clock slew (sign-off)                       138.0 ps               121.5 ps
setup, slow                                 +0.110 ns              +0.094 ns
hold, slow / typical / fast (func)          +0.065 / +0.027 /      +0.160 / +0.099 /
                                            +0.005 ns              +0.057 ns
hold, worst of both modes (sign-off)        +0.005 ns              +0.047 ns (shift, fast)
static IR drop                              0.10%                  0.11%
cells (synthesis, without buffers)          48,202 (37,759)        48,202 (37,759)
spare cells                                 1,455                  1,455
==========================================  =====================  =====================

The clock table by level and driving cell is ``runs/025_clock_base.txt``, the power by group and unit
``runs/025_power_base.txt`` (run 020's are ``runs/020_clock_base.txt`` and ``runs/020_power_base.txt``). The tree
has 12 levels, and every register is at level 11 (run 020: levels 13 to 18); the five nets at level 12 carry no
register. The buffer counts are those of all three clocks, since the 1.2 count of 2,383 was; ``clk_core`` alone has
1,808 (run 020: 2,276).

Project's checks on the base of runs 024 and 025: the clock report passes at every corner, the leaf check (746 leaves
near the late-change units at 6 registers or fewer), the floorplan check (utilization at start 45.53%), the spare
checks and spare budget, the scan flush of the ten chains on the netlist with the 85 clones, and the four-state
reset run pass, and each bad input fails as it must. The probe of run 023 for ``Via`` cuts that Magic's extraction
would merge finds none in the routed bases of runs 024 and 025 or in their ECO revisions.

Antenna probe
-------------

The stricter copy of the kit's antenna deck of record 020 (made with ``sed`` at run time, without the credit for
a diode that only a higher metal joins) was run with KLayout on 2 threads on run 025's base GDS, in 10 minutes.
It flags one gate on every layer from Metal2 up, at (10.7, 1717 to 1719) um on the west edge, with a cumulative
ratio of 203.1 against 200: the input of ``hold13448`` (``sg13g2_dlygate4sd3_1``) on port ``smp_b_q[1]``, the
same gate and ratio as in release 1.2. The two gates inside ``u_xprod_ram`` that record 020 listed at 200.8 and
218.6 are not flagged. The ECO revision was not probed.

Skew
----

The skew at the slow corner is 0.533 ns in the base, against the release's aim of 0.50 ns (run 020: 0.510 ns; run
023, with trial 10's tree: 0.511 ns). The tree stage read 0.411 ns for the same tree (run 022, trial 16), so
routing, extraction and the repair rounds added 0.12 ns: the latest register, ``u_code_nco.next_fraction[25]_reg``
at 2.431 ns, stood at 2.26 ns at the tree stage, on an ``sg13g2_buf_2`` leaf of 7 registers under an
``sg13g2_buf_2`` stage. The level sizing chose the small cells to slow that branch to its level's target on
placement estimates, and small cells driving long nets gain most when the wires are extracted. The earliest
register, ``u_search.score_enable[1]_reg``, came at 1.898 ns. The miss is listed in ``signoff/pending``. A next
attempt would size the leaves and stages on extracted or routed-estimate wires, or keep the small cells off nets of
more than a few loads.
