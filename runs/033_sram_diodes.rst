Runs 033 to 035: antenna diodes at the SRAMs
============================================

The GDS of 5b1b341 (release 1.3.1, both revisions) breaks the antenna rule on one net into an SRAM:
``u_xprod.u_xprod_ram.u_sram/A_ADDR[4]`` at 222 against 200 on Metal2, measured with the metal and gates inside
the macros and with a driver or diode credited only from the metal that joins it. ``check_antennas`` and
sign-off's antenna check passed it. The router's check does not count the wire inside a macro, and
``repair_antennas`` puts diodes only where that check fails. The context and cross-product RAMs keep a 40 um halo
on their pin edge, so every net into them runs at least 40 um to its first cell.

``flow/macro_diodes.tcl`` gives every SRAM input pin, and every cell input that an SRAM output drives, an
``sg13g2_antennanp`` of its own on its net: 3,152 SRAM inputs (12 of them clock pins) and 672 cell inputs,
3,824 in all. A pin counts as protected by a diode on its net within 20 um of it, or, for an SRAM input, of the
first row beside it that no blockage covers. Every routed stage checks this and fails otherwise; each repair
stage that can leave a pin's diode on another net gives it back first (``rehome_macro_diodes``), and the
metal-only rounds of the ECO revision do the same, or take the nearest free spare diode.

Run 033: diodes at the floorplan
--------------------------------

Run 033 is ``make signoff`` of 1cb9191 in a build folder made empty at the start of the day. The floorplan fixed
3,152 diodes beside the SRAM inputs before any cell was placed; global route gave 457 nets their diode back after
repair and added 737. At global route: no overflow, setup +0.28 ns, hold 0.00 ns after repair.

- The base's sign-off passed every check that it reached (design to LVS, with the antenna, timing, power and
  routing checks); it was stopped in DRC, since the ECO revision had failed.
- The ECO revision failed setup at slow: -0.743 ns on ``u_ring_port.access_address[0]_reg`` to
  ``u_regs.access_read_data[2]_reg``, 27 endpoints. The whole placement had moved, and ECO 2 took its read-back
  gates ``spare_d16_a21oi_0`` and ``spare_d38_o21ai_0`` at 1,900 and 1,718 um across a register at 1,439 um;
  ``eco/eco2_repair.tcl`` found no spare buffer within half way of either net.
- A trial from the working tree weighed ECO 2's spare choice by each connection's slack. The read-back gates
  came within 81 um of the register, and the first timing of ECO 2 read -0.186 ns on a base path,
  ``u_ring_port.access_address[13]_reg`` to ``u_regs.cfg_num_candidates[4]_reg``, whose decode nets took four
  spare loads up to 190 um away, with no spare buffer within 150 um. The trial is not kept.

The stricter antenna deck (below) on run 033's base flagged no SRAM pin. It flagged one gate, inside
``u_code_gen.u_state_gate.u_gate`` (``sg13g2_slgcp_1``) at (1,189.1, 348.4 to 350.8) um, at 200.02 against 200
(Metal2 31.9, Metal3 167.2); its ECO revision was not probed.

c0d696b moves the SRAM input diodes to global route, after repair, so that every stage up to the tree is that of
release 1.3.1, and a6244bf fixes the load diodes in a free place too, with up to three passes.

Run 034: diodes at global route
-------------------------------

Run 034 is ``make signoff`` of a6244bf in run 033's build folder, whose stages from the floorplan to the tree
were built again by c0d696b and are those of release 1.3.1 (the same legalizer displacements and tree latencies
as a build of 5b1b341 that day). At global route the first pass fixed 3,824 diodes, 637 of them over a placed
cell, and the second pass 3 more for cells that the legalizer had moved aside; the check then passed, with no
overflow, setup +0.08 ns and hold +0.06 ns at slow after repair. The timing ECO stage gave 4 diodes back to their
pins and added 8, and every routed stage's check passed.

The base's sign-off read ``SIGNOFF FAIL acr (not signed off): 28 passed; failed: electrical``, after 54 minutes of
DRC that passed. Its figures: 28.70 mW at the typical corner, setup +0.187 ns at slow, hold +0.065 ns at fast,
clock slew 136.3 ps, cell area 900,311 um² (878,756 in run 032; 3,835 diodes of 5.44 um² each are 20,900 um²).
The clock report at slow reads insertion 2.510 ns and skew 0.462 ns. The failed check is ``electrical``, 17 of 19
items, with two pins over the slew limit at slow in
both modes, ``_57834_/Y`` at 2.782 ns and ``_57835_/B1`` at 2.791 ns against 2.507 ns. The net, ``_20209_``, runs
from a ``sg13g2_nand2_1`` at x = 1,351 um to an ``sg13g2_o21ai_1`` in a ring pin channel at x = 385 um. Its
capacitance was 0.101 pF (nominal) in the flow's extraction before the second timing round and 0.253 pF in
sign-off's extraction of the final layout. The second round's checks (capacitance over 0.270 pF before its
reroute, and, on the flow's own extraction after it, capacitance over 0.285 pF or slew over 2.0 ns) did not list
it, and no pin of the net was touched by the round's last reroute, which buffered nine drivers of the same ring
write path (``cap_late_*``) and rerouted 18 nets; the detailed router also rips up neighbouring wires to clear its
own violations, and the net was not checked again after that reroute. The flow's own slow extraction of run 034's
final layout reads 2.79 ns on ``_57834_/Y``, and in run 035 the check after the round's first late reroute found
it at 2.79 ns (below), so a late reroute lengthened it. In run 033 the same driver was buffered by the round's first check. Every other check
of the base passed. ``runs/signoff.csv`` was not taken from run 034, since it signs nothing off.

The ECO revision, built on that base, read ``SIGNOFF PASS acr_eco: 30 passed``: 28.77 mW, setup +0.137 ns, hold
+0.066 ns, clock slew 136.3 ps, ECO 1 and ECO 2 with 0 cells added or moved (1 and 90 spares reconnected). Its
metal-only rounds rerouted the nets around ``_20209_``, and its electrical check passed. ECO 2's own first timing
had read -0.037 ns at slow on ``u_regs.access_read_data[2]_reg`` (the read-back path of run 033), where
``eco/eco2_repair.tcl`` found no free spare buffer within 150 um; sign-off's extraction reads that path as met.
Since the base fails, run 034 signs off neither revision. The project's checks that ran after sign-off passed
on both revisions (clock report at every corner, the base at slow 2.510 ns and 0.462 ns, typical 1.584 and 0.293,
fast 1.058 and 0.194; via cuts, scan flush, four-state reset run, each bad input failing as it must), and ``make
signoff`` ended with exit 2 after 184 minutes, from the base's sign-off.

Run 035: a check after every late round
---------------------------------------

8e0480c changes only the second timing round (``flow/route_eco_hold.tcl``). After its reroute it extracts the
layout at the slow corner and judges capacitance (over 0.285 pF) and slew (over 2.0 ns) at the slow corner alone,
buffers each driver over a guard with a ``buf_8`` beside it, reroutes, and extracts and judges again, up to three
rounds; the stage stops if the check after the third still finds a driver over a guard. The typical and fast
corners keep the first round's parasitics, so a worst over all corners read the old wire of a net that a late
buffer had already cut short.

Run 035 is ``make signoff`` of 8e0480c in the build folder of runs 033 and 034, 8 threads. Make found the stamps of
every stage up to the first timing round unchanged and redid the second round and every stage after it. The check
after the round's main reroute buffered 4 drivers (ring write nets ``_57780_``, ``_57773_``, ``_57844_``,
``_57878_``), the check after the first late reroute 4 (``place11076``; ``_57834_``, the driver of run 034's net
``_20209_``, at 2.79 ns; ``_57817_``; ``_69014_``), the check after the second 1 (``_57840_``, 2.28 ns), and the
check after the third found none.

- ``SIGNOFF PASS acr: 29 passed``: 28.70 mW at the typical corner, setup +0.186 ns at slow, hold +0.065 ns at fast,
  clock slew 136.3 ps, cell area 900,311 um². The electrical check passed all 19 items.
- ``SIGNOFF PASS acr_eco: 30 passed``: 28.77 mW, setup +0.149 ns, hold +0.066 ns, clock slew 136.3 ps; ECO 1 and
  ECO 2 with 0 cells added, removed, moved or resized, and 1 and 89 spares reconnected.
- The project's checks after sign-off passed on both revisions, each bad input failing as it must. Clock report
  of the base: insertion 2.510 ns and skew 0.462 ns at slow, 1.584 and 0.293 at typical, 1.058 and 0.194 at fast;
  of the ECO revision 2.511 and 0.459, 1.584 and 0.291, 1.058 and 0.193.
- ``make signoff`` took 127 minutes, and its log names no failed target.

``runs/signoff.csv`` holds run 035's figures (both revisions, from ``--record``), ``runs/035_power_base.txt``,
``runs/035_power_eco.txt`` and ``runs/035_clock_base.txt`` its power and clock tables, and
``doc/images/acr_routed.png`` the picture of its routed base. Run 035 is the release run of 1.3.2.

Antenna probe
-------------

The stricter copy of the kit's antenna deck is made at run time with ``sed`` from the kit's ``antenna.drc``: it
gives no credit for a diode that only a higher metal joins, and it counts a driver or diode only from the metal
that joins it. It was run with KLayout on 4 threads on the GDS of each revision:

::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=acr -rd report=antenna.lyrdb -rd threads=4

On run 033's base it took 16 minutes and flagged the one gate named above, and no SRAM pin. On run 034's base it
took 19 minutes and flagged no SRAM pin. It flagged two gates on the west edge, each the input of a delay gate of
hold repair on a sample port: ``hold13565`` on ``smp_b_q[0]`` at 202.3 against 200 (Metal2 198.5) and
``hold13594`` on ``smp_b_i[1]`` at 200.2 (Metal2 177.6, Metal3 18.7), both under the 220 that may stand, as in
releases 1.2 and 1.3 (record 024: 203.1 on ``smp_b_q[1]``). On run 034's ECO revision (13 minutes on 8 threads)
it flags the same two gates at the same ratios, and no SRAM pin. On run 035's GDS (4 threads; 19 minutes for the
base, 18 for the ECO revision) it flags the same two gates, ``hold13565`` and ``hold13594``, at the same ratios
(202.3 and 200.2) in both revisions, and no SRAM pin.

Open
----

- The stricter deck flags two delay gates on the sample ports in run 035's GDS of both revisions, ``hold13565``
  on ``smp_b_q[0]`` at 202.3 and ``hold13594`` on ``smp_b_i[1]`` at 200.2 against 200, under the 220 that may
  stand. Neither sign-off nor the router's check lists them.
- The second timing round needed three of its three rounds of late buffers in run 035; a layout whose reroutes
  keep moving nets over the guards makes the stage stop.
