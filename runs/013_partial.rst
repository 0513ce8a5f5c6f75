013: closure run with the SRAM clock delays, base sign-off read in part
================================================================================

Run 013 is ``make signoff`` from a clean clone of commit 05978e3, with commit 8225f80 pulled in before its ECO
revision's stages, started late in the session that wrote this record. The base's sign-off was still running (DRC
not yet read) when this record was written. The stages up to detailed routing used the same flow
files as run 012 and gave the same figures at the clock tree and global route (setup -0.60 ns before repair and
-0.17 ns after, hold +0.06 ns). Read from ``build/flow/logs/route_eco.log`` before the session ended:

- Timing on the own extraction before the ECO: setup +0.06 ns, hold -0.01 ns, as run 012.
- SRAM clocks must arrive after 1.927 ns at the slow corner. Sizing down their branches' last buffers left ten
  SRAMs earlier than that, ``u_search.u_cand_ram1`` at 1.810 ns as in run 012. A ``sg13g2_buf_4`` beside each
  one's clock pin (``delay_sram_clock``) brought them to 1.951 to 2.053 ns with 48 ps of slew at the pin.
- ECO: 89 cells added, 0 removed, 42 resized, 0 moved; 162 nets unrouted and rerouted to 0 violations.
- Antenna rounds: in the first round ``repair_antennas`` found 1 violation and 0 after its diode, and the router
  ended that round with 0 violations; the later rounds found 1 net and then 0 each time.

Whether the SRAM delays hold the skew within 0.6 ns on sign-off's extraction, and what they cost the setup of the
SRAM read paths, is not known from this run.

Sign-off of the base, as far as it had run (``signoff run signoff/acr.toml --record``)::

   FAIL  antenna      fail pending/*: nothing fails under the pending row acr:antenna: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row acr:electrical: remove the row
   FAIL  slack        fail hold/func/slow_1p08V_125C: -0.036052 ns (at least 0), u_ring.bank_write[4]_reg/Q to
                      u_ring.u_ring_bank4.u_sram/A_REN; 1 of 15402 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.04428 ns (at least 0), u_xprod.ram_address[5]_reg/Q to
                      u_xprod.u_xprod_ram.u_sram/A_ADDR[5]; 6 of 15402 endpoints miss
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 168.84 ps (at most 150), 2 of 7189 pins over
   PASS  lvs, gatesim, rtl, equiv, routing, ir, power, mutants, coverage and the rest read so far

The antenna net and the capacitance miss of run 012 are gone. Setup passes. The SRAM clock delays cost hold into
SRAM inputs: 1 endpoint at the slow corner (-0.036 ns) and 6 at the fast corner (-0.044 ns), since the ECO stage's
hold repair ran before the delayed SRAM clocks' nets were rerouted and extracted. The next fix is a hold repair of
the SRAM input pins on the extraction after the reroute, or a smaller delay where the floor allows it.
