010: closure run with the clock gates moved and the SRAM clocks trimmed
=======================================================================

Run 010 is one ``make signoff`` from a clean clone of commit e4ccae3 with ``build/`` linked to an empty folder. It
ran beside run 009 and was started before run 009 reached sign-off. Three changes to ``flow/route_eco.tcl`` (commits
4e38ee6, 924dc55 and f715f4f), which the results of run 009 called for, were pulled into the clone while its
detailed routing ran, before the timing ECO stage read the script. Every flow file that the run used is therefore
that of commit f715f4f. The ``make signoff`` recipe was that of e4ccae3, which does not build the ECO revision.

Changes against run 009
-----------------------

**Clock gates.** At the tree of run 009 the registers spread over 0.52 ns at the slow corner, the latest behind the
search's clock gates and the earliest behind the cross product's gate. ``flow/cts.tcl`` now hangs each clock gate
whose registers arrive more than 0.1 ns from the mean on another node of the tree above it (13 of 68 gates), which
narrowed the spread at the tree to 0.45 ns. At global route the spread was 0.63 ns as in run 009, since the latest
registers sit in the candidate channel, whose clock nets the global routes lengthen.

**SRAM clock trim.** The ECO stage measures the extracted clock arrival, and sizes down the last buffer of each
SRAM branch that leads the latest register by more than the skew limit less 50 ps, as long as the SRAM clock's
slew stays within 180 ps at the slow corner. Seven branches went to ``sg13g2_buf_8`` and five to ``sg13g2_buf_4``.
Four SRAMs could not reach the target within the slew guard.

**ECO repair.** No buffer smaller than ``sg13g2_buf_4``, and 15% kept from the capacitance and slew limits.

Flow
----

==================  =========================================================================================
Stage               Result
==================  =========================================================================================
Synthesis           40,464 cells without buffers, as run 009
Clock tree          registers 1.924 to 2.375 ns at the slow corner (estimate), setup +0.03 ns, hold +0.06 ns
Global route        0 overflow; setup -0.16 ns, hold +0.06 ns after repair; registers 1.997 to 2.627 ns
Detailed route      21,505 violations at the first pass, 0 at the end; antenna nets 44, 2, then 0
ECO, before         own extraction: setup +0.13 ns, hold +0.02 ns; skew 0.679 ns at the slow corner
ECO                 77 cells added, 47 resized, 173 nets rerouted; antenna nets 21, 3, then 0
==================  =========================================================================================

Sign-off
--------

``signoff run signoff/acr.toml --record`` ran every check in both modes at the three corners and ended
``SIGNOFF FAIL acr (not signed off): 25 passed; failed: drc, clocks, electrical``. Against run 009:

=============  ===========================================  ===========================================
Check          Run 009                                      Run 010
=============  ===========================================  ===========================================
slack          setup -0.192 ns (4 endpoints), hold +0.048   PASS: setup +0.097 ns, hold +0.049 ns
electrical     9 pins over 300 fF, 2 over slew              4 pins over 300 fF (worst 331 fF)
clocks         slew 271 ps on 8 pins                        slew 264 ps on 9 pins
drc            3 NW.b1                                      3 NW.b1, the same places
lvs            PASS                                         PASS
=============  ===========================================  ===========================================

::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_search.candidate_capture[1][44]_reg/Q 331.1 fF
   fail slew/func/typ_1p20V_25C: 264.02 ps (at most 150), u_search.candidate_capture[1][32]_reg/CLK; 9 of 7189 pins over
   fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (403.00, 1239.04), (2707.48, 1027.36), (402.24, 203.32)

Worst paths on the extracted parasitics (sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  =======  ===========  ==========
Mode   Corner   Setup (ns)   Hold (ns)
=====  =======  ===========  ==========
func   slow     +0.097       +0.096
func   typical  +2.428       +0.065
func   fast     +3.051       +0.049
shift  slow     +3.939       +0.096
shift  typical  +5.912       +0.065
shift  fast     +7.043       +0.049
=====  =======  ===========  ==========

The worst setup path is now an SRAM read into a ring channel's capture register, whose SRAM clock the trim made
later (``u_ring_bank3``'s last branch buffer is a ``sg13g2_buf_8``)::

   Startpoint: u_ring.u_ring_bank3.u_sram
   Endpoint: u_ring.pair_capture[1][33]_reg
      2  117.0629    0.1106    0.1592    1.8561 ^ u_ring.u_ring_bank3_clock_buffer_6/X (sg13g2_buf_8)
      1    3.7317    0.0649    6.7951    8.6758 ^ u_ring.u_ring_bank3.u_sram/A_DOUT[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      1  160.1043    1.0132    0.8448    9.5206 ^ _59628_/X (sg13g2_mux2_1)
                                         0.0966   slack (MET)

The timing ECO stage with buffers of at least ``sg13g2_buf_4`` and 15% of margin closed setup, which run 009
missed by 0.19 ns, and left 4 capacitance misses: three outputs of ``u_search.candidate_capture`` in the candidate
channel, 3% to 10% over, and one ECO buffer (``fanout15005``, 320 fF). IR drop is 0.13% (VDD) and 0.12% (VSS),
power 56.8 mW on the workload, 29.6 mW of it in the clock network. Coverage is 99.2% of lines and 98.3% of
branches, and the mutants 26 of 30 and 18 of 20, with control mutant 92 caught by the ``backpressure`` case.

The project's clock report on the extracted views:

=======  ==========  ========  ===============================================================
Corner   Insertion   Skew      Earliest and latest sink
=======  ==========  ========  ===============================================================
slow     2.474 ns    0.655 ns  ``u_cand_ram1`` clock 1.820 ns, ``u_search.candidate_enable[1]_reg``
typical  1.616 ns    0.463 ns  ``u_cand_ram1`` clock, ``u_search.candidate_enable[1]_reg``
fast     1.140 ns    0.348 ns  ``u_cand_ram1`` clock, ``u_search.candidate_enable[1]_reg``
=======  ==========  ========  ===============================================================

The skew is worse than run 009's by 44 ps. The latest register, ``u_search.candidate_enable[1]``, sits in the
candidate channel, 2.474 ns against a register mean of 2.179 ns, and its clock net crosses from the score channel
as the slew misses' does. The SRAM trim slowed every SRAM that led by too much, but ``u_cand_ram1``'s branch
reached only ``sg13g2_buf_8`` within the slew guard (1.820 ns). Both the clock slew and the skew point to the same
fix: split a clock net at each pin channel that its loads lie in, as the signal nets are split, so that no register
of a channel hangs on a net from another channel.

The project's checks after sign-off: the floorplan check passes (row margin included), the four-state reset run
passes and fails as it should on its bad input, and the clock report fails at the slow corner as above. The scan
flush stopped in the run itself: the ECO stage's repair had buffered ``scan_mode`` through a
``sg13g2_dlygate4sd3_1`` (``fanout15052``), and ``scripts/scan_flush.tcl`` followed only ``sg13g2_buf`` cells when
it collected the buffered copies of ``scan_mode``, so it could not pass ``scan_out_2_gate``::

   Error: scan_flush.tcl, 89 chain 2: the scan path after 843 flops reaches 0 scan loads ()

The script now takes delay cells there as it already did on the scan paths. Run again on the final netlist of run
010, it traced and flushed all ten chains (843 or 844 flops on each ``clk_core`` chain, 145 on ``clk_smp``, 268 on
``clk_ring``) and passed, and failed as it should on the netlist with chain 4 cut:
``4 clk_core 843 - FAIL, scan_out[4] never shows the pattern of scan_in[4]``.
