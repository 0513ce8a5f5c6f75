011: ECO revision on the routed base of run 009
================================================

ECO 1 and ECO 2 were applied to the final database of run 009 by ``make signoff-eco`` (the ECO scripts of commit
e5994f0), in a clean clone of commit 4e38ee6 whose ``ECO_BASE``, ``ECO_BASE_SYNTH`` and ``ECO_BASE_CHAINS``
pointed at copies of run 009's ``6_final.odb``, ``1_synth.v`` and ``scan_chains.txt``. Run 010 ended too late in
the session for the ECOs to be run on its database.

ECOs
----

ECO 1 swaps the mixer's bias tie (``u_mixer.u_bias_tie``) for a high tie of the same footprint. ECO 2 compares the
synthesis of the base RTL with that of the RTL with both patches, by random simulation of both netlists, and puts
the smallest patch that makes them equal into the database: the eight flops of the MARGIN register, which take the
nets of the eight margin ties, the write decode and the read-back. The flops are scan flops like the base's. They
hang on existing leaves of ``u_regs.regs_clk``, and no clock buffer is added, and they join scan chain 2 ahead of
``u_ring.ring_word_valid_reg``. Each ECO then reroutes the touched nets incrementally with the cells that were
there before locked.

``scripts/eco_count.py`` compares the databases before and after each ECO:

=====  =====  =======  =====  ===========  ========================  =============================
ECO    Added  Removed  Moved  Placed base  Detailed route            Antenna
=====  =====  =======  =====  ===========  ========================  =============================
1      1      1        0      50,464       143, then 0 violations    0 nets
2      48     8        0      50,464       21, 3, 2, then 0          1 net, 2 diodes, then 0
=====  =====  =======  =====  ===========  ========================  =============================

ECO 2's 48 cells are the 8 flops (``sg13g2_sdfrbpq_1``), 34 gates, 2 buffers and 4 antenna diodes. Both ECOs are
within the budget of 150 cells added and 1% of the placed cells moved. Neither ECO runs a timing repair.

Sign-off
--------

``signoff run signoff/acr_eco.toml --record`` ran every check of the ECO revision. The ECO revision's RTL and
bench pass (bench, coverage and mutants on the patched copy of ``rtl/`` and ``tb/``), and so do its layout checks
(placement, routing, antenna, grid, IR drop, LVS) and the goals on cells added and moved. These fail:

=============  ==============================================================================================
Check          Result
=============  ==============================================================================================
gatesim        the ``registers`` and ``margin`` cases fail on the final netlist: MARGIN written as 0x45 reads
               back as 0x04, and 0x5a as 0x0a
rtl, equiv     next states differ from the RTL and from the patched synthesis for 7 registers:
               ``u_regs.access_read_data[0]``, ``[4]``, ``[6]`` and ``u_regs.margin[0]``, ``[5]``, ``[6]``, and one more
slack          setup -0.780 ns at the slow corner, from ``u_ring_port.access_address[0]`` to ``u_regs.margin[2]``,
               5 endpoints, through the ECO's new gates on 500 um nets
electrical     the 9 capacitance misses of the base, and 4 slew and 1 fanout misses on the ECO's own gates
clocks         the base's clock slew miss (271 ps, 8 pins)
frozen         the ``except`` entry ``eco2_*`` matched no change: new cells change nothing that is frozen, so
               the entry is wrong in the configuration, not a change of the frozen base
drc            the base's 3 NW.b1 markers
=============  ==============================================================================================

ECO 2 is therefore wrong in the database, and the final netlist shows why. ``eco/eco2_cones.py`` pairs the nets
of the two syntheses by their values on 8,192 random patterns, and those patterns write MARGIN once and select
its read-back in 8. For ``margin[0]``, ``[5]``, ``[6]`` and ``[7]`` the data input then had the same values as
the tie net that the flop's output takes over, so the plan connected each flop's D to its own Q::

   \u_regs.margin[0]_reg (.Q(\u_search.margin[0] ), ... .D(\u_search.margin[0] ) ...)

and those bits hold 0 forever (bit 1 has ``.D(eco2_net_4)``). The or-patches of the read-back took terms that
happened to be 1 on the few read patterns: bit 0 reads ``search_hold``, bit 4 ``cfg_num_channels[4]``, and bit 6 a
buffered ``search_access_done``, in place of the read select and the MARGIN bit. That gives 0x04 for 0x45 and 0x0a
for 0x5a, as the bench saw. ``eco/eco2.tcl`` connected the plan as written.

The plan must come from patterns that exercise every new register's write and read, and be proved equivalent to
the patched synthesis at netlist level before the database is routed. A change of ``eco/eco2_cones.py`` along
these lines (targeted patterns for rare nets, no or-patch on fewer than 16 patterns, a stop on a register that
holds its own output) stands on the branch ``eco2-plan-fix``, not verified and not on ``main``.
``frozen.except`` no longer lists ``eco2_*``.

Worst paths of the ECO revision on its extracted parasitics:

=====  =======  ===========  ==========
Mode   Corner   Setup (ns)   Hold (ns)
=====  =======  ===========  ==========
func   slow     -0.780       +0.196
func   typical  +2.374       +0.106
func   fast     +3.013       +0.048
shift  slow     +2.843       +0.196
shift  typical  +5.229       +0.106
shift  fast     +6.573       +0.048
=====  =======  ===========  ==========

The setup miss runs from ``u_ring_port.access_address[0]`` to ``u_regs.margin[2]`` through the ECO's new gates,
whose nets reach about 500 um from the register bank to the search, 5 endpoints. The project's clock report of the
ECO revision reads 2.403 ns of insertion and 0.613 ns of skew at the slow corner (over the limit, as its base), 0.418
ns at the typical and 0.299 ns at the fast corner. Its scan flush traced and flushed all ten chains, chain 2 with
851 flops, and passed. Sign-off counted 45 cells added and none moved against the base, within its goals.
