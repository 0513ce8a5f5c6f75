004: clock tree of the full design
==================================

The clock tree stage takes the placed database of the pipelined RTL. It disconnects the twelve SRAM clock pins,
builds the trees of ``clk_core``, ``clk_smp`` and ``clk_ring`` with clusters of at most 8 sinks and buffers every
200 um, and then hangs each SRAM clock pin on a buffer of its own beside the pin, fed from the tree driver whose
arrival lands nearest 0.3 ns before the register mean. The SDC is read again with the tree built, so the port
budgets count from the mean arrival, and setup and hold are repaired at the slow and fast corners.

The tool's own lines, with parasitics estimated from placement:

::

   Registers of clk_core at 2.184 ns mean, 2.565 ns latest, SRAM target 2.045 ns
   Branch model: 0.023 ns and 0.469 ps an um; 12 of 12 branches missed
   Timing after the tree and repair:
   worst slack max -0.03
   worst slack min 0.03
   Latency of clk_core at slow: 6826 registers, 1.941 to 2.406 ns, mean 2.174 ns
   Latency of clk_core at fast: 6826 registers, 0.883 to 1.169 ns, mean 0.999 ns

=========================  =========  ==========  ============
Figure                     Slow       Fast        Target
=========================  =========  ==========  ============
insertion, latest          2.41 ns    1.17 ns     3.0 ns
skew over registers        0.47 ns    0.29 ns     0.6 ns
setup WNS (func)           -0.03 ns               0
hold WNS (func)            +0.03 ns               0
=========================  =========  ==========  ============

The insertion and skew come from the stage's own report with placement parasitics, not from the project's clock
report on extracted parasitics, which needs the routed database. None of the twelve SRAM branches met its
target of 0.3 ns early within the stage's tolerance; their arrivals are not yet reported one by one. The setup
miss of 0.03 ns is on ``u_search.candidate_write_word[10]``.
