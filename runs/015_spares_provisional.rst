Run 015: spare cells in the base, provisional
=============================================

Release 1.1 puts spare cells into the base so that both late changes can be made in metal only. This run built
the base with its spares and signed it off once, to find what the spares and the new clock steps break before the
release run. It is not the release run. The metal-only ECO revision was not run through ``make signoff``.

What was run
------------

``make route-eco`` in the working folder from an empty ``build/``. The first tree stopped in ``flow/cts.tcl``
while it fed late leaves, and the second timing ECO round was rerun once. The resulting database was copied into a
worktree of commit 8ea9bf8, and there GDS, picture and views were built, ``signoff run signoff/acr.toml --record``
was run, and then the clock report, floorplan check, leaf check, spare checks, spare budget and scan flush. The
flow files up to the timing ECO stage are those of commit a202f6c, and the second round adds the slew,
capacitance and setup repair of commit 8ea9bf8.

Cause and fix
-------------

The tree builder fed two late leaves from each other's outputs in one batch, which closed a loop, so one leaf had
no clock arrival and ``settle`` stopped. A branch now never hangs from a leaf that the same batch feeds again.

The skew of run 014 was set by five registers that the tree builder left on inner tree nets (1.896 ns against a
register mean of 2.186 ns at the slow corner) and by the SRAM floor at 0.55 ns below the latest register. The
timing ECO stage now hangs registers that arrive ahead of the floor on leaves (14 in this run) and sets the SRAM
floor from ``CLOCK_SKEW_TARGET`` less 50 ps. The SRAM clock delay buffer stands beside the clock pin and drives a
net of a few microns (slew 0.048 ns at the pin against up to 0.18 ns before).

The first round's extraction read a bank read path 0.146 ns short of setup (``u_ring_bank2`` ``A_DOUT[26]`` into
``pair_capture[1][26]`` behind an ``sg13g2_mux2_1`` driving 163 fF). The second round now repairs slew,
capacitance and setup on its own extraction, which took the path to +0.09 ns before rerouting. Two SRAM data
pins stayed over their slew limit, and sign-off failed on them alone. The second round now upsizes the driver of
such a pin, which reads 0.320 ns on this database with the driver at ``sg13g2_buf_4``. That fix has not been
through a full run.

The floorplan check failed the first spare placement on two rules: seven cells of the channel groups lay 37.8 to
43.0 um from an SRAM, and seven registers lay up to 109.3 um from a group. Sites now keep 10 um more than the
keep-out, channel sites take the same test, and dense groups cover 80 um. On the same global placement this gives
78 groups and 1,599 cells, and the floorplan check passes (worst register 98.3 um). A base with that placement was
routed after this run and has not been signed off.

Reports
-------

::

   SIGNOFF FAIL acr (not signed off): 28 passed; failed: electrical
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_search.u_cand_ram0.u_sram/A_DIN[1] 0.6074 ns (at most 0.5952)
   PASS clk_core at slow_1p08V_125C: insertion 2.493 ns, skew 0.468 ns
   PASS clk_core at typ_1p20V_25C: insertion 1.632 ns, skew 0.343 ns
   PASS clk_core at fast_1p32V_m40C: insertion 1.140 ns, skew 0.261 ns
   ok   626 leaves near u_mixer, u_search, u_top8, u_regs, u_ring_port carry at most 6 register clock pins
   ok   10 chains hold all 7161 scan flops, core chains within 10%, none of the 78 spare flops
   SCAN FLUSH PASS

================================================  ==========================  ==========================
Figure                                            Run 014 (release 1.0)       Run 015 (provisional)
================================================  ==========================  ==========================
Sign-off of ``acr``                               PASS, 28 passed             FAIL on electrical only
Skew of ``clk_core``, slow / typical / fast       0.587 / 0.415 / 0.309 ns    0.468 / 0.343 / 0.261 ns
Insertion, slow                                   2.483 ns                    2.493 ns
Register sinks on a leaf, worst                   7                           6
Spare cells                                       none                        1,329 in 63 groups
Spare area, leakage at the typical corner         none                        15,794 um², 0.19 uW
Power on the workload                             56.76 mW                    56.58 mW
DRC, LVS                                          clean                       clean
================================================  ==========================  ==========================

Not checked
-----------

The floorplan check failed this run's spare placement on the two rules above. The ECO revision, its clock report
and its scan flush were not run on this base. Release 1.1 needs one ``make signoff`` from a clean checkout.
