007: first routed layout and first full sign-off
================================================

The layout of run 006 was routed in detail and streamed to GDS, and ``signoff run signoff/acr.toml --record`` ran
on it in both modes at the three corners. The flow was that of the working tree before commit 8 of this session's
changes to ``flow/synth.tcl``, ``flow/channel_nets.tcl``, ``flow/route_global.tcl``, ``flow/route_detail.tcl``
and ``flow/settings.mk``, which run 008 then carries. Detailed routing took 50 minutes on 8 threads and ended
with no violation after one round of antenna repair:

::

   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 132 violations.
   ...
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 3 net violations.

Results
-------

=============  ======  ===============================================================================
Check          Result  Figure and cause
=============  ======  ===============================================================================
slack          FAIL    setup -1.007 ns (slow, func), 9 endpoints, from ``u_ring.write_bank[0]`` to
                       ``u_ring.bank_enable[5]``; hold -0.002 ns (fast), 2 endpoints into ``A_ADDR`` of
                       bank 5
electrical     FAIL    34 pins over 300 fF, 37 over the slew limit at the slow corner, worst
                       ``u_ring.pair_capture[0][20]_reg/Q`` at 448 fF
antenna        FAIL    3 nets between 294 and 328 against 200, left after one round of repair
rtl            FAIL    636 of 7,108 registers unmatched, 4 SRAM enables
lvs            FAIL    5 faults at the edges of the five SRAMs placed R0, all at the tie net that joins
                       ``A_BIST_REN`` and ``A_BIST_ADDR[1]``
clocks         FAIL    clock slew 220 ps against 150 ps at the typical corner, 13 register clock pins of
                       ``u_search.candidate_capture`` in the search channel
drc            FAIL    M1.b (1,816) and M1.e (904) at the top and bottom edges of the SRAMs, NW.d (831)
                       and NW.b1 (7) at the same edges, for example at y = 1,353.49 um, 0.25 um inside the bottom of
                       ``u_cand_ram1``
ir             PASS    0.35% (VDD) and 0.50% (VSS) worst static drop, limit 3%
power          PASS    56.6 mW on the workload activity
all others     PASS    lock, design, size, bench, structure, placement, grid, parasitics, crossings,
                       equiv, corners, coverage, macros, constrained, exceptions, sdc, gatesim, mutants,
                       routing
=============  ======  ===============================================================================

Causes and fixes
----------------

The setup miss runs through unbuffered nets of 240 to 310 fF. Repair ran at global route before the channel
buffers were added and the cells were moved out of the channels, so the moved cells' nets were never repaired.
Repair now follows the channel work, with 0.3 ns of setup margin.

The capacitance misses are the capture registers of the ring channels. Their output buffers were moved out
through the open end, so each register drove the whole length of its channel. A cell in a channel now stays when
any of its nets lies wholly inside the channel, and only cells that pass through are moved out.

The ``rtl`` check could not pair the registers of unpacked arrays. ``synth``'s memory passes merged the write
ports of each array that is written whole and named its flops after one wide word, for example
``u_ring_port.line_data[0][10]`` where the RTL has ``line_data[4][6]``. Every register whose next state depends
on such a flop was then unmatched. Synthesis now maps the arrays to flops element by element before ``synth``. On
an unplaced netlist the check then passes with 17 points settled by random simulation.

Antenna repair now runs up to three rounds after detailed routing, and the hold margin of repair is 0.06 ns.

The DRC misses all lie where cell rows touch the top or bottom edge of an SRAM. ``cut_rows`` keeps no margin above
and below the macros, so fill cells and channel cells abut them, and their Metal1 rails and N-wells come too close
to the macros' own Metal1 and active areas. The fix is a row margin of a few microns at those edges in
``flow/floorplan.tcl``. It needs a new floorplan and a full run, and was not made in this session.

The LVS fault at the R0 macros is not understood yet. The nets that touch are shared tie nets of the BIST inputs,
routed on Metal2 into neighbouring pins at the macro's bottom edge. Giving each macro pin a tie of its own is
the fix to try. It is listed in ``signoff/pending``.
