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

``signoff run signoff/acr_eco.toml --record`` was still running when this record was written.
