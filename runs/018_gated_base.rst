Run 018: the gated base, first layout
=====================================

This run laid out the gated RTL of commit b60815a with the clock tree and pinned outline of commit f3f6430, to
judge both fixes of run 017 before a release run. It was built with ``make route-eco`` in a working folder on 8
threads, and sign-off's ``power``, ``slack``, ``clocks``, ``electrical``, ``antenna``, ``routing`` and
``placement`` checks were run on it with ``--only``. Synthesis to the routed database with its timing ECO stage
took 71 minutes.

Results
-------

==================================  ====================  ====================
Slow corner unless stated           1.1 base (run 017)    gated base (run 018)
==================================  ====================  ====================
power on the workload, typical      56.49 mW              37.71 mW
clock group                         29.19 mW              18.80 mW
sequential group                    18.78 mW              10.42 mW
clock tree cells, by instance       29.07 mW              18.46 mW
clock buffers (buf_16 / buf_8)      1,964 / 11            1,746 / 700
clock gates                         68                    150
``clk_core`` wire and pin, typical  39.2 + 60.2 pF        49.1 + 59.6 pF
capacitance a register sink         14.7 fF               16.1 fF
setup                               +0.007 ns             +0.067 ns
hold, fast                          +0.044 ns             +0.054 ns
sign-off clock latency / skew       2.462 / 0.484 ns      2.406 / 0.513 ns
clock slew, typical                 114.8 ps              106.1 ps
==================================  ====================  ====================

The power falls by 18.8 mW, 10.4 of it in the clock group and 8.4 in the sequential group, so the stopped
branches and clock pins give most of the gain. The switched capacitance of ``clk_core`` a sink rises, since the
150 gated branches carry subtrees of their own, but those subtrees stop with their gates. The tree builder put 99
delay buffers of ``sg13g2_buf_16`` into the tree to balance the gated branches against the free ones (42 in 1.1),
five of them at the root of the ungated tree.

What it found
-------------

- ``electrical`` failed on one pin: ``u_ingest.pack_word[58]_reg/Q`` drove 317.3 fF against 300 fF at the slow
  corner. The flop feeds the write data of all three ring pairs across the core, and both rounds of the timing ECO
  stage reported it and left it. The second round now buffers each driver that repair leaves over its
  capacitance limit beside its pin (commit a85e525). Rerun on this run's first-round database, the second round
  put ``cap_mend_0`` behind that flop, and ``electrical`` (19 of 19), ``slack`` (setup +0.071 ns, hold +0.054 ns),
  ``clocks``, ``routing`` and ``antenna`` passed.
- The floorplan check failed the outline: the gated netlist filled 45.49% of the pinned core, under the band of
  46% +- 0.5. The drain snapshot and dump registers of the context keep their load enables (commit 24f36ad),
  which gives 45.53%.
- At global routing, setup read -0.17 ns on the line-of-sight gate enables of the search, whose decode of the
  ring address reaches the gate pin, clocked about 0.95 ns ahead of the launching register. The timing ECO stage
  met it on the extraction (+0.067 ns overall).

Not checked in this run: DRC, LVS, gatesim, equivalence, the project's clock report and leaf check, and the ECO
revision. The release run gives those.
