013: closure run with the SRAM clock delays
===========================================

Run 013 is ``make signoff`` from a clean clone of commit 05978e3, with commit 8225f80 pulled in before its ECO
revision's stages, started late in the session that wrote this record. Both revisions' sign-off and the project's
checks ran to the end, and ``runs/signoff.csv``, the layout picture and ``signoff/pending`` come from this run. The stages up to detailed routing used the same flow
files as run 012 and gave the same figures at the clock tree and global route (setup -0.60 ns before repair and
-0.17 ns after, hold +0.06 ns). Read from ``build/flow/logs/route_eco.log`` before the session ended:

- Timing on the own extraction before the ECO: setup +0.06 ns, hold -0.01 ns, as run 012.
- SRAM clocks must arrive after 1.927 ns at the slow corner. Sizing down their branches' last buffers left ten
  SRAMs earlier than that, ``u_search.u_cand_ram1`` at 1.810 ns as in run 012. A ``sg13g2_buf_4`` beside each
  one's clock pin (``delay_sram_clock``) brought them to 1.951 to 2.053 ns with 48 ps of slew at the pin.
- ECO: 89 cells added, 0 removed, 42 resized, 0 moved; 162 nets unrouted and rerouted to 0 violations.
- Antenna rounds: in the first round ``repair_antennas`` found 1 violation and 0 after its diode, and the router
  ended that round with 0 violations; the later rounds found 1 net and then 0 each time.


Sign-off of the base (``signoff run signoff/acr.toml --record``) ended
``SIGNOFF FAIL acr (not signed off): 24 passed; failed: antenna, slack, electrical; open: clocks``, where antenna
and electrical fail only on run 012's stale rows, now removed::

   FAIL  antenna      fail pending/*: nothing fails under the pending row acr:antenna: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row acr:electrical: remove the row
   FAIL  slack        fail hold/func/slow_1p08V_125C: -0.036052 ns (at least 0), u_ring.bank_write[4]_reg/Q to
                      u_ring.u_ring_bank4.u_sram/A_REN; 1 of 15402 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.04428 ns (at least 0), u_xprod.ram_address[5]_reg/Q to
                      u_xprod.u_xprod_ram.u_sram/A_ADDR[5]; 6 of 15402 endpoints miss
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 168.84 ps (at most 150), 2 of 7189 pins over
   PASS  drc, lvs, gatesim, rtl, equiv, routing, ir, power, mutants, coverage and the rest

The antenna net and the capacitance miss of run 012 are gone, DRC is clean and setup passes (+0.023 ns at the
slow corner, an SRAM read into a ring pair capture register, made later by the SRAM clock delay). The SRAM clock delays cost hold into
SRAM inputs: 1 endpoint at the slow corner (-0.036 ns) and 6 at the fast corner (-0.044 ns), since the ECO stage's
hold repair ran before the delayed SRAM clocks' nets were rerouted and extracted. The next fix is a hold repair of
the SRAM input pins on the extraction after the reroute, or a smaller delay where the floor allows it.

The project's clock report on the extracted base now passes at every corner: insertion 2.478 ns and skew 0.582 ns
(slow), 1.621 ns and 0.411 ns (typical), 1.131 ns and 0.307 ns (fast), against 0.664 ns at the slow corner in run
012; it fails as it should on its bad input. This closes the skew after four earlier attempts. The scan flush
passed on all ten chains and failed on the cut chain.

ECO revision
------------

ECO 1 added 1 cell and removed 1; ECO 2 added 71, removed 10 and moved 0 of 50,751 placed cells, with its second
round (``eco/eco2_repair.tcl``) on the first round's own extraction. ``signoff run signoff/acr_eco.toml --record``
ended ``SIGNOFF FAIL acr_eco (not signed off): 26 passed; failed: electrical; open: slack, clocks``; electrical
failed only on run 012's stale row (every item passes), now removed. Setup passes at +0.023 ns (run 012: -0.664 ns
into ``u_regs.margin[5]``), and hold misses as the base's. The ECO revision's clock report passes at every corner
(skew 0.579, 0.409 and 0.306 ns) and its scan flush passes on all ten chains.
