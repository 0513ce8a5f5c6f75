013: closure run with the SRAM clock delays, stopped at the timing ECO stage's antenna rounds
=============================================================================================

Run 013 is ``make signoff`` from a clean clone of commit 05978e3, with commit 8225f80 pulled in before its ECO
revision's stages, started late in the session that wrote this record. The session ended while the timing ECO
stage ran its antenna rounds, so nothing of it was signed off. The stages up to detailed routing used the same flow
files as run 012 and gave the same figures at the clock tree and global route (setup -0.60 ns before repair and
-0.17 ns after, hold +0.06 ns). Read from ``build/flow/logs/route_eco.log`` before the session ended:

- Timing on the own extraction before the ECO: setup +0.06 ns, hold -0.01 ns, as run 012.
- SRAM clocks must arrive after 1.927 ns at the slow corner. Sizing down their branches' last buffers left ten
  SRAMs earlier than that, ``u_search.u_cand_ram1`` at 1.810 ns as in run 012. A ``sg13g2_buf_4`` beside each
  one's clock pin (``delay_sram_clock``) brought them to 1.951 to 2.053 ns with 48 ps of slew at the pin.
- ECO: 89 cells added, 0 removed, 42 resized, 0 moved; 162 nets unrouted and rerouted to 0 violations.
- Antenna rounds: in the first round ``repair_antennas`` found 1 violation and 0 after its diode, and the router
  ended that round with 0 violations; a further round was routing when the session ended, so the antenna check
  still found a net after the first round.

Whether the SRAM delays hold the skew within 0.6 ns on sign-off's extraction, and what they cost the setup of the
SRAM read paths, is not known from this run.
