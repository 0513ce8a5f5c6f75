012: closure run with channel clock nets and channel exits, and the ECO revision on its database
================================================================================================

Run 012 is one ``make signoff`` from a clean clone with ``build/`` linked to an empty folder. Every flow file that
the base used up to the timing ECO stage is that of commit 22e8c1d. The ECO scripts of commit 7f56c12 were pulled
into the clone before the ECO revision's stages read them, and the ``Makefile`` of commit f66c012 after the base's
clock report at the slow corner, so that the typical and fast corners of the clock report were run by hand on the
same views. ``make signoff`` ran the base's sign-off and the ECO revision's build side by side. The machine that
held the run stopped after both ``signoff --record`` runs had written ``runs/signoff.csv``, and the run's build
folder is lost; the figures below were read from the run's logs and reports before it stopped, and what was not
read is said so.

Changes against run 010
-----------------------

**Row margin (drc).** Rows are cut within 2 um of each SRAM's top and bottom edges (``MACRO_ROW_MARGIN``), and the
floorplan check holds 2 um. This takes away the FS row 1.44 um above each MX SRAM whose N-well left a P-well
under 1.8 um wide (run 010's three NW.b1 markers).

**Channel clock nets (clocks).** ``flow/cts.tcl`` gives each pin channel's clock loads on a tree net a buffer of
their own inside that channel (``split_channel_clock_nets``), and the leaf feeding picks no driver from another
channel. Four channel groups were split, and no clock net crosses between channels after the tree.

**Channel exits (electrical).** Global route buffers each net that leaves a pin channel at its open end with over
900 um of estimated wire (``CHANNEL_EXIT_LENGTH``), before the first routes: 134 nets.

**ECO 2 plan proof and repair.** ECO 2's plan gives each rarely toggled net its own segment, is proved equivalent
to the patched synthesis before the database (``eco/eco2_check.py``), and its new cells get a design and timing
repair on placement estimates before the reroute (``repair_new_cells``).

Flow of the base
----------------

==================  =========================================================================================
Stage               Result
==================  =========================================================================================
Synthesis           40,464 cells without buffers, as runs 009 and 010
Clock tree          registers 1.934 to 2.366 ns at the slow corner (estimate), mean 2.195 ns; 4 channel groups
                    split, 0 clock nets between channels; 16 clock gates hung again, 11 leaves fed
Global route        0 overflow; 134 channel exits buffered; setup -0.60 ns before repair, -0.17 ns after, hold
                    +0.06 ns; registers 2.015 to 2.601 ns
Detailed route      22,331 violations at the first pass, 0 at the end; antenna nets 42, 7, then 0
ECO, before         own extraction: setup +0.06 ns, hold -0.01 ns
ECO                 53 cells added, 43 resized, 138 nets rerouted; antenna nets 18, 1, 1, then 1
==================  =========================================================================================

Sign-off of the base
--------------------

``signoff run signoff/acr.toml --record`` ran every check in both modes at the three corners and ended
``SIGNOFF FAIL acr (not signed off): 24 passed; failed: antenna, drc; open: clocks, electrical``. The ``drc``
check failed only on the list of open items: the kit deck found nothing, and sign-off asks for the stale row
to be removed (``nothing fails under the pending row acr:drc: remove the row``). Against run 010:

=============  ===========================================  ===========================================
Check          Run 010                                      Run 012
=============  ===========================================  ===========================================
slack          PASS: setup +0.097 ns, hold +0.049 ns        PASS: setup +0.249 ns, hold +0.045 ns
drc            3 NW.b1                                      kit deck clean
lvs            PASS                                         PASS
clocks         slew 264 ps on 9 pins                        slew 168.8 ps on 2 pins
electrical     4 pins over 300 fF (worst 331 fF)            1 pin over 300 fF (313.2 fF)
antenna        PASS                                         1 net, Metal2 ratio 304 against 200
=============  ===========================================  ===========================================

::

   fail antenna: net _35746_, Metal2 into place_buffer_87/A, ratio 304.35 (at most 200)
   fail capacitance/func/slow_1p08V_125C: 1 pin over; fanout14977/X 313.2 fF
   fail slew/func/typ_1p20V_25C: 168.8 ps (at most 150), u_search.candidate_capture[0][18]_reg/CLK; 2 pins over

(The lines above are short forms of the tool's lines, written down from its output.)

Worst paths on the extracted parasitics:

=====  =======  ===========  ==========
Mode   Corner   Setup (ns)   Hold (ns)
=====  =======  ===========  ==========
func   slow     +0.249       +0.741
func   typical  +2.373       +0.415
func   fast     +3.011       +0.245
shift  slow     +4.444       +0.108
shift  typical  +6.172       +0.068
shift  fast     +7.136       +0.045
=====  =======  ===========  ==========

IR drop is 0.168% (VDD) and 0.100% (VSS), power 56.66 mW on the workload. Coverage is 99.24% of lines and 98.28%
of branches, and the mutants 26 of 30 and 18 of 20. Wire length is 3.626 m and cell area 928,004 um2.

The remaining misses and their causes:

- **electrical**: ``fanout14977`` is an ``sg13g2_dlygate4sd3_1`` that the timing ECO stage's ``repair_design``
  took as a fanout buffer, driving about 1,300 um towards channel 0 (313.2 fF against 300 fF). Delay gates should
  serve hold repair only.
- **antenna**: the ECO stage's three antenna rounds each left one net; the last, ``_35746_``, has a ratio of 304
  on Metal2 into ``place_buffer_87/A``. The ECO revision's reroute of the same database cleared it (its antenna
  check passes).
- **clocks**: 2 clock pins of ``u_search.candidate_capture[0]`` at 168.8 ps, down from 9 pins at 264 ps.

The project's clock report on the extracted views:

=======  ==========  ========  ===============================================================
Corner   Insertion   Skew      Earliest and latest sink
=======  ==========  ========  ===============================================================
slow     2.478 ns    0.664 ns  ``u_cand_ram1`` clock 1.814 ns, ``u_search.candidate_capture[1][19]_reg``
typical  1.621 ns    0.472 ns  passes
fast     1.132 ns    0.342 ns  passes
=======  ==========  ========  ===============================================================

The slow corner still misses the skew limit. The split buffer of the candidate channel (``clkbuf_leaf_channel_2``,
an ``sg13g2_buf_8``) adds a level above that channel's leaves: the latest register was 2.322 ns at the tree and
2.477 ns on the extraction, and the leaf feeding's threshold of 0.15 ns was not reached at the tree. The SRAM trim
could not slow ``u_cand_ram1`` (1.810 ns) within its 0.18 ns slew guard, since its branch's last buffer drives a
long wire. This is the fourth attempt at the skew (runs 008, 009, 010 and 012). The next fix is a small buffer
beside the early SRAM's 4 fF clock pin, which delays it with a sharp edge where the sizing cannot.

The project's checks after sign-off: the floorplan check passes with the 2 um margin, the scan flush passes on all
ten chains (843 or 844 flops on each ``clk_core`` chain, 145 on ``clk_smp``, 268 on ``clk_ring``) and fails on the
cut chain, and the four-state reset run passes and fails on its bad input. The clock report fails at the slow
corner as above and fails on its bad input.

ECO revision on run 012's database
----------------------------------

``make signoff-eco`` applied ECO 1 and ECO 2 to the base's final database in the same run.

=====  =====  =======  =====  ===========
ECO    Added  Removed  Moved  Placed base
=====  =====  =======  =====  ===========
1      7      1        0      not read
2      72     10       0      50,713
=====  =====  =======  =====  ===========

``eco/eco2_check.py`` proved the ECO 2 plan equivalent to the patched synthesis over every register, clock gate,
macro input and output (78 s) before the database stage ran. ``signoff run signoff/acr_eco.toml --record`` wrote
the ECO revision's rows of ``runs/signoff.csv``. Of its checks these were read before the machine stopped:

- ``gatesim``, ``rtl`` and ``equiv`` pass on every item, and failed only on their stale rows in the list of open
  items (run 011's wrong MARGIN bits), which are now removed. ``frozen`` passes, and so do ``antenna``, ``lvs``,
  ``routing``, ``ir``, ``power``, ``coverage``, ``mutants`` and the goals on cells added and moved.
- ``slack``: setup -0.664 ns at the slow corner on 4 endpoints, from ``u_ring_port.access_address[0]`` into
  ``u_regs.margin[5]``'s D through ECO 2's gates. The repair of the new cells estimated +0.225 ns on placement
  estimates (run 010's database); the routed nets are longer than that estimate. Run 011 without repair missed by
  0.780 ns.
- ``electrical``: the base's ``fanout14977`` at 313.3 fF.
- ``clocks``: the base's 168.8 ps on 2 pins.

The ECO revision's DRC verdict, its clock report and its scan flush were not read before the machine stopped, and
they stand in the list of open items as not measured. The ECO revision's hold figure in ``runs/signoff.csv``
(+0.045 ns) equals the base's, in shift mode at the fast corner.

Next fixes
----------

- The timing ECO stage: a buffer beside each early SRAM's clock pin where sizing cannot slow it (skew), delay gates
  kept out of design and setup repair (electrical), and more antenna rounds.
- ECO 2: a timing repair of the new cells on the routed and extracted database after the reroute, since the
  placement estimate read the path to ``u_regs.margin`` 0.9 ns better than extraction.
