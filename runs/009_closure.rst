009: closure run of commit 452ed08
==================================

Run 009 is one ``make signoff`` from a clean clone of commit 452ed08 with ``build/`` linked to an empty folder. It
carries the fixes that runs 007 and 008 called for. The run used 8 threads on a machine that other runs shared, so
its times are longer than those of run 008.

Causes and fixes
----------------

**DRC and LVS at the SRAM edges.** The Metal1 followpin rail of the row under each R0 SRAM ran along the macro's
bottom edge, 0.44 um wide and centred on it, so it overlapped the macro by 0.22 um. The routed DEF of run 008 shows
it (``NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 812700 ) ( 2916480 812700 )`` under ``u_ring_bank2`` at y 812.70).
That rail is the wire that LVS found touching the macro's inner Metal1 at (402.32, 812.81), next to ``A_BIST_REN``
and ``A_BIST_ADDR[1]``, and with the cells' own rails and wells at the same edges it gave the M1.b, M1.e and N-well
markers of run 007. The tie net named in the LVS row was beside it, not its cause. ``flow/floorplan.tcl`` now cuts
every row that comes within ``MACRO_ROW_MARGIN`` (1 um) of a macro's top or bottom edge, which removes one row at
each edge, and ``scripts/check_floorplan.py`` checks the margin on the floorplan (it fails on the floorplan of run
008 and on ``tests/cases/floorplan_bad.def``).

**Setup into the ring channels.** ``u_sequencer`` now keeps a one-hot copy of ``read_bank``, qualified by
``read_valid`` (``read_select``), and each ring bank's address register selects on its own bit. The decode of
``read_bank`` that drove the three channels from one place is gone. An assertion in the sequencer ties the copy to
``read_bank`` on every bench run.

**Estimate against extraction.** ``scripts/rc_compare.py`` compared the flow's wire RC with the slow-corner
extraction of run 008 on 3,772 routed nets of at least 200 um, taking nets that run at least 80% on one layer:

=========  ====  ===========  ===========  =====  ============  ============  =====
Layer      Nets  C est fF/um  C ext fF/um  Ratio  R est ohm/um  R ext ohm/um  Ratio
=========  ====  ===========  ===========  =====  ============  ============  =====
Metal2      220       0.1691       0.1630   0.96        2.5352        0.8614   0.34
Metal3      632       0.1828       0.1917   1.05        1.5433        1.0053   0.65
Metal4       63       0.1665       0.1265   0.76        0.6314        0.9227   1.46
Metal5      371       0.0857       0.1706   1.99        0.6841        0.7996   1.17
All nets   3772                             1.05                              0.83
=========  ====  ===========  ===========  =====  ============  ============  =====

The platform's values read Metal5 at half its extracted capacitance, and the long nets out of the channels run on
Metal5. ``flow/layer_rc.tcl``, written by the script from that extraction, now sets the layer RC of every stage. At
the typical and fast corners the extracted capacitance is 0.89 and 0.79 times the slow one, as the rule scale says.

**Clock cells in the channels.** In run 008 the six late leaves of ``u_search.candidate_capture`` hung on a
level-5 buffer that the tree builder had placed in the score RAMs' channel, 450 um below their own channel, so
its net left one channel and entered the other. A clock cell whose loads all lie in another channel is now moved
there. The SRAM clock lead is 0.25 ns, and the skew budget keeps 150 ps for routing.

**Timing ECO stage.** ``flow/route_eco.tcl`` runs after detailed routing. It extracts the routed database at the
slow and fast corners as sign-off does, repairs capacitance, slew, setup and hold on that extraction with the
untouched cells locked, reroutes the touched nets incrementally, repairs antennas and fills.

Flow
----

==================  =========================================================================================
Stage               Result
==================  =========================================================================================
Synthesis           40,464 cells without buffers (11,706 ABC buffers)
Floorplan           46.0% utilization, core 2,906.40 x 1,818.18 um
Clock tree          registers 1.863 to 2.386 ns at the slow corner (estimate), setup +0.01 ns, hold +0.06 ns
Global route        0 overflow; setup +0.03 ns and hold +0.06 ns after repair; registers 1.933 to 2.569 ns
Detailed route      22,015 violations at the first pass, 0 at the end; antenna nets 49, then 1, then 0
ECO, before         own extraction: setup +0.03 ns, hold -0.02 ns, 32 pins over capacitance, 16 over slew
ECO                 44 cells added, 15 resized, 79 nets rerouted; antenna nets 20, then 0
==================  =========================================================================================

Sign-off
--------

``signoff run signoff/acr.toml --record`` ran every check in both modes at the three corners. Against run 008:

=============  ===========================================  ===========================================
Check          Run 008                                      Run 009
=============  ===========================================  ===========================================
slack          setup -1.209 ns (9 endpoints), hold -0.002   setup -0.192 ns (4 endpoints, TNS -0.596),
                                                            hold +0.048 ns
electrical     29 pins over 300 fF, 25 over slew            9 pins over 300 fF, 2 over slew
clocks         slew 243 ps on 6 pins                        slew 271 ps on 8 pins
drc            3,558 markers (run 007)                      3 markers, NW.b1
lvs            5 faults at the R0 SRAM edges                PASS
antenna, rtl   PASS                                         PASS
=============  ===========================================  ===========================================

The LVS faults and the Metal1 markers are gone with the row margin. The N-well markers that remain are NW.b1
where an FS row's N-well lies 0.825 um above the top edge of an SRAM placed MX (``u_ring_bank5``,
``u_ring_bank1``, ``u_score_ram1``). The SRAMs' height is not a multiple of the row height, so the first row above
such an edge starts 1.44 um above it, beyond the 1 um margin. A margin of 2 um removes that row.

The setup miss is the ECO stage's own doing: its ``repair_design`` put ``fanout14874``, a ``sg13g2_buf_1``, on a
long net of ``u_search.slot[0]``, timing the new halves without wire, and the extraction then read 214 fF on it::

   9  214.4706    1.1057    1.2544    7.2582 v fanout14874/X (sg13g2_buf_1)
   7  196.7101    1.0107    1.0693    8.3275 v place10223/X (sg13g2_buf_1)
                                       -0.1924   slack (VIOLATED)

The capacitance misses are register outputs of the ring channels on the nets that leave them, 2% to 12% over,
which the rerouting of the ECO's nets moved, and one ECO buffer (``fanout14880``, 359 fF). The two slew misses are
on one reset-tree gate.

The clock slew miss has a cause that the channel fix did not reach. ``u_search.candidate_capture[1][32]_reg`` in
the candidate RAMs' channel is a direct load of ``clkbuf_5_27_0_u_search.gated_clk``, which sits in the score
RAMs' channel and also drives three leaves there. A clock cell with loads in two channels stays where it is, so
its net runs out of one channel's mouth and into the other's, about 1,100 um, and the registers at its far end see
271 ps at the typical corner. The tree needs such a net split at the channel, a buffer for each channel's loads, as
the signal nets are split.

The project's clock report on the extracted views:

=======  ==========  ========  ==============================================================
Corner   Insertion   Skew      Earliest and latest sink
=======  ==========  ========  ==============================================================
slow     2.399 ns    0.611 ns  ``u_cand_ram0`` clock 1.788 ns, ``u_search.g_los[9].z[3]_reg``
typical  1.558 ns    0.419 ns  ``u_cand_ram0`` clock, ``u_search.candidate_capture[1][25]_reg``
fast     1.085 ns    0.299 ns  ``u_xprod_ram`` clock, ``u_search.candidate_enable[1]_reg``
=======  ==========  ========  ==============================================================

The skew misses the limit of 0.6 ns at the slow corner by 11 ps. The SRAM clocks lead the register mean by 0.25 to
0.37 ns, against a planned lead of 0.25 ns, and the latest registers sit in the candidate channel and behind the
search's clock gates. ``flow/route_eco.tcl`` of commit 4e38ee6 slows an SRAM clock that leads by more than the
limit allows. Run 010 carries that.
