014: both revisions signed off
==============================

Run 014 is one clean clone under ``/var/cache`` with ``build/`` linked to an empty folder and an empty ``HOME``.
``make route`` ran at commit e7fa3f2; the clone was then brought to commit 9ebae48, whose flow files differ from
e7fa3f2 only in the timing ECO stage (``flow/route_eco.tcl``, the new ``flow/route_eco_hold.tcl``,
``flow/reroute.tcl`` moved from ``eco/``, and their make rules), and ``make signoff`` ran there. The content
stamps kept every stage up to detailed routing, so the stages that ran at 9ebae48 are the timing ECO stage and all
that follows it. The stages up to detailed routing gave the figures of run 013 (timing on the routed database's
own extraction before the ECO: setup +0.06 ns, hold -0.01 ns).

That ``make signoff`` ended with ``SIGNOFF FAIL`` for both revisions, on the stale pending rows alone::

   SIGNOFF FAIL acr (not signed off): 26 passed; failed: slack, clocks; ...
   FAIL  slack        fail pending/*: nothing fails under the pending row acr:slack: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row acr:clocks: remove the row
   SIGNOFF FAIL acr_eco (not signed off): 27 passed; failed: slack, clocks; ...
   FAIL  slack        fail pending/*: nothing fails under the pending row acr_eco:slack: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row acr_eco:clocks: remove the row

Every other item of both passed. Commit 938f0da empties ``signoff/pending``; the clone was brought to it and
``make signoff`` ran again. The stamps kept every stage, the views and the ECO revision's databases, so this second
pass ran both sign-offs and the project's checks on the same databases:

   PASS  drc          3 of 3 items passed, 3790 s
   SIGNOFF PASS acr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3845 s
   SIGNOFF PASS acr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` finds no reference copy to compare from a clone under ``/var/cache``, as in every earlier run; ``frozen`` applies to
the ECO revision alone, and ``rebuilt``, ``levels`` and ``faults`` name nothing in this project. In the same pass the
project's checks passed: the clock report at every corner of both revisions (and it fails on its bad input), the
floorplan check, the scan flush of both revisions' final netlists on all ten chains (and it fails on the cut chain
4), the four-state reset run (and it fails on its bad input), and the ECO 2 proof fails as it should on the wrong
plan. ``make signoff`` ended without an error. The figures below are those of the first pass; the second pass
timed the same databases and gave the same slack, slew and skew.

``runs/signoff.csv`` is that second pass's ``--record``.

The timing ECO stage's second round
-----------------------------------

Run 013's hold misses (-0.036 ns slow, -0.044 ns fast, 7 SRAM inputs) came from the first round repairing hold
while its ten new SRAM clock delay nets were still estimated. Its clock slew miss (168.8 ps on 2 pins) came from two
registers, ``u_search.candidate_capture[0][18]`` and ``[1][18]``, that hung directly on the inner tree net
``clknet_5_29_0_u_search.gated_clk``: its driver sits at (2430, 1066) um and also drives three leaf buffers beside
those registers, some 550 um away, so the two registers saw the slew at the far end of that net.

``flow/route_eco_hold.tcl`` is a second round on the first round's own extraction at all three corners
(``build/flow/logs/route_eco_hold.log``):

- On the first round's extraction: setup +0.00 ns, hold -0.06 ns. Clock pins over the 140 ps guard at the typical
  corner: the two registers above (173.1 and 170.6 ps) and the clock pins of six SRAMs behind their new delay
  buffers (146.7 to 159.7 ps).
- The six SRAM delay buffers went from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` (88.8 to 99.6 ps at those pins on the
  round's own timing). ``candidate_capture[1][18]`` moved to the leaf ``clkbuf_leaf_104_u_search.gated_clk``
  (24.9 um away) and ``[0][18]`` to ``clkbuf_leaf_102_u_search.gated_clk`` (37.8 um), both with room under the
  fanout limit of 8.
- Hold repair found 12 endpoints and added 8 ``sg13g2_dlygate4sd3_1`` (the log's RSZ-0032 line says 1 hold
  buffer; a comparison of the two databases counts 8 new cells, all of them these delay gates). No endpoint was
  left for the delay-gate mend. The round's estimate after repair: setup +0.06 ns, hold +0.03 ns.
- Reroute: the detailed router started at 370 violations and ended at 0; the antenna check found 0 nets. The
  round's log line ``destroyed the wires of 0 nets`` means that none of the 31 touched nets still had a wire when
  ``finish_round`` came to them; the router routed them again, and sign-off reads 0 opens, 0 shorts and a clean
  LVS. Why the incremental session had already dropped those wires was not looked into.

Figures before and after, sign-off of the base:

==================================  =========================================  =========================================
Item                                Run 013                                    Run 014
==================================  =========================================  =========================================
setup, slow                         +0.023 ns                                  +0.080 ns (``u_ring_bank1`` ``A_DOUT[32]``
                                                                               to ``u_ring.pair_capture[0][32]``)
hold, slow                          -0.036 ns, 1 endpoint                      +0.066 ns
hold, typical                       -0.026 ns, 2 endpoints                     +0.064 ns
hold, fast                          -0.044 ns, 6 endpoints                     +0.036 ns (``u_search.score_address[5]``
                                                                               to ``u_score_ram1`` ``A_ADDR[5]``)
clock slew, typical                 168.8 ps, 2 of 7,189 pins over 150         114.1 ps, 0 pins over
clock report, slow / typ / fast     0.582 / 0.411 / 0.307 ns skew              0.587 / 0.415 / 0.309 ns skew
insertion, slow / typ / fast        2.478 / 1.621 / 1.131 ns                   2.483 / 1.624 / 1.134 ns
power (workload, typical)           56.73 mW                                   56.76 mW
==================================  =========================================  =========================================

Setup gained 57 ps because the six SRAM clocks behind a larger delay buffer arrive earlier, and an SRAM read is
the path that binds. At the slow corner the skew rose by 5 ps and stays 13 ps inside its 0.6 ns limit: the latest
sink, ``u_search.candidate_capture[1][19]``, arrives at 2.483 ns against 2.478 ns, and the earliest is a register,
``u_xprod.partial_low[15]`` at 1.896 ns. That the extra load on the two leaves that took the moved registers
causes the 5 ps is likely but was not traced.

A weakness that this round does not remove: the first round's ``delay_sram_clock`` places the delay buffer where the
branch's last buffer stands, not beside the SRAM's clock pin as its comment says, so the net from the delay buffer
to the pin stays as long as before (80 fF at ``u_ring_bank1``, whose pin sees 201 ps at the slow corner and passes
at the typical one). The second round's guard caught the six such pins that came within 10 ps of the limit.

Report excerpts
---------------

Worst setup path of the base, slow corner, mode ``func``, from sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``
(clock tree cells shortened)::

   Startpoint: u_ring.u_ring_bank1.u_sram (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ring.pair_capture[0][32]_reg (rising edge-triggered flip-flop clocked by clk_core)
        1    4.1691    0.0254    0.1050    1.8275 ^ u_ring.u_ring_bank1_clock_buffer_3/X (sg13g2_buf_8)
        1   80.3799    0.1489    0.2151    2.0425 ^ u_ring.u_ring_bank1_clock_delay/X (sg13g2_buf_4)
                       0.2012    0.0148    2.0573 ^ u_ring.u_ring_bank1.u_sram/A_CLK
        1    4.1004    0.0658    6.8044    8.8617 ^ u_ring.u_ring_bank1.u_sram/A_DOUT[32]
        1  126.4807    0.8016    0.7086    9.5703 ^ _59702_/X (sg13g2_mux2_1)
        1   68.3495    0.2317    0.5339   10.1042 ^ place11287/X (sg13g2_buf_2)
                       0.2323    0.0089   10.1131 ^ u_ring.pair_capture[0][32]_reg/D (sg13g2_sdfrbpq_1)
                                          10.1131   data arrival time
        6   37.9276    0.0379    0.1516   10.7126 ^ clkbuf_leaf_651_clk_core_regs/X (sg13g2_buf_16)
                                 -0.2600   10.4544   clock uncertainty
                                  0.0801             slack (MET)

Worst hold path of the base, fast corner, mode ``func``, from ``timing/func/fast_1p32V_m40C/hold.rpt``::

   Startpoint: u_search.score_address[5]_reg (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_search.u_score_ram1.u_sram (rising edge-triggered flip-flop clocked by clk_core)
                       0.0159    0.0015    0.8676 ^ u_search.score_address[5]_reg/CLK (sg13g2_sdfrbpq_1)
        4   99.3543    0.2625    0.2771    1.1447 ^ u_search.score_address[5]_reg/Q (sg13g2_sdfrbpq_1)
        1   10.0679    0.0382    0.1209    1.2656 ^ place11790/X (sg13g2_buf_1)
                       0.0510    0.0006    1.2662 ^ u_search.u_score_ram1.u_sram/A_ADDR[5]
        1   51.3437    0.0448    0.0753    0.8776 ^ u_search.u_score_ram1_clock_delay/X (sg13g2_buf_4)
                       0.0635    0.0091    0.8867 ^ u_search.u_score_ram1.u_sram/A_CLK
                                  0.3481    1.2306   library hold time
                                            0.0356   slack (MET)

Worst slack of each mode and corner, base (sign-off's items; the ECO revision's differ by at most 0.12 ns in
shift setup and 0.5 ps in hold):

=====  ==============  ==========  =========
Mode   Corner          Setup (ns)  Hold (ns)
=====  ==============  ==========  =========
func   slow_1p08V_125C +0.080      +0.066
func   typ_1p20V_25C   +2.373      +0.064
func   fast_1p32V_m40C +3.011      +0.036
shift  slow_1p08V_125C +4.402      +0.066
shift  typ_1p20V_25C   +6.127      +0.064
shift  fast_1p32V_m40C +7.050      +0.036
=====  ==============  ==========  =========

Worst slack of each mode and corner, ECO revision, from its sign-off's timing reports on its own extraction:

=====  ==============  ==========  =========  ================================================================
Mode   Corner          Setup (ns)  Hold (ns)  Worst setup path; worst hold path
=====  ==============  ==========  =========  ================================================================
func   slow_1p08V_125C +0.080      +0.066     ``u_ring_bank1`` ``A_DOUT[32]`` to ``u_ring.pair_capture[0][32]``;
                                              ``u_ring.write_data[0][52]`` to ``u_ring_bank1`` ``A_DIN[52]``
func   typ_1p20V_25C   +2.373      +0.064     ``res_ready`` to ``u_results.res_data[59]``;
                                              ``u_ring.write_data[1][62]`` to ``u_ring_bank3`` ``A_DIN[62]``
func   fast_1p32V_m40C +3.011      +0.035     ``res_ready`` to ``u_results.res_data[59]``;
                                              ``u_search.score_address[5]`` to ``u_score_ram1`` ``A_ADDR[5]``
shift  slow_1p08V_125C +4.284      +0.066     ``rst_core_n`` to ``ANTENNA_201/A``; as func
shift  typ_1p20V_25C   +6.055      +0.064     ``rst_core_n`` to ``ANTENNA_201/A``; as func
shift  fast_1p32V_m40C +7.049      +0.035     ``rst_core_n`` to ``u_ring_port.held_request_data[27]``; as func
=====  ==============  ==========  =========  ================================================================

The project's clock report on the extracted views (``scripts/clock_report.tcl``, one corner a session)::

   PASS clk_core at slow_1p08V_125C: insertion 2.483 ns, skew 0.587 ns
   PASS clk_core at typ_1p20V_25C: insertion 1.624 ns, skew 0.415 ns
   PASS clk_core at fast_1p32V_m40C: insertion 1.134 ns, skew 0.309 ns
     failed as it should: FAIL clk_core at fast_1p32V_m40C: skew 0.309 ns over 0.05

DRC and LVS of the base, sign-off's items::

   PASS  drc          deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are missing from the GDS
   PASS  lvs          top/acr: compared 239619 instances, 51341 nets and 188 ports; 0 opens, 0 shorts,
                      0 faults at either SRAM's edge
   PASS  routing      0 of 50983 signal nets open, 0 shorts, 0 violations
   PASS  antenna      0 nets break an antenna rule

The project's other checks passed: floorplan check, scan flush on all ten chains (and it fails on the cut chain
4), four-state reset run (and it fails on its bad input).

ECO revision
------------

ECO 1 added 1 cell and removed 1; ECO 2 added 70 (sign-off's ``cells_added`` goal, which leaves out antenna
diodes, reads 67), removed 10 and moved 0 of 50,759 placed cells; ``eco/eco2_check.py`` proved the plan and
failed as it should on the wrong plan. ECO 2's second round found nothing to repair on the first round's
extraction. Sign-off of ``acr_eco``: setup +0.080 ns (slow), hold +0.035 ns (fast), clock slew 124.0 ps at the
typical corner (``u_regs.margin[2]``, one of ECO 2's flops), frozen passes (11 placement and 8 clock-tree changes
allowed by ``except``), DRC, LVS (239,622 instances, 51,397 nets), routing and antenna pass. The ECO revision's
clock report passes at every corner (skew 0.586, 0.414 and 0.309 ns; insertion 2.484, 1.625 and 1.134 ns), and
its scan flush passes on all ten chains.
