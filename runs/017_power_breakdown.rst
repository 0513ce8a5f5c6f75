Run 017: where the power of release 1.1 goes
=============================================

Release 1.1 draws 56.49 mW on the workload at the typical corner. This run splits that figure by group, by unit
and over the clock network, and measures how often each register bank and SRAM does work on the workload, so that
the fixes of release 1.2 can be ranked by what they save.

What was run
------------

The base of release 1.1 was rebuilt from commit 1f9c839's flow files (``make route-eco``, 8 threads), and
sign-off's ``power``, ``slack`` and ``clocks`` checks were run on it with ``--only``. The rebuild repeats run 016
exactly: 56.485 mW, setup +0.00682 ns and hold +0.044469 ns, as in ``runs/signoff.csv``. Three scripts then read
the result:

- ``scripts/power_table.py`` sums sign-off's ``power/instances.tsv`` by unit and checks the sum against the
  reported total (``runs/017_power_1_1.txt``).
- ``scripts/clock_tree_table.tcl`` walks each clock tree from its port and gives every net's level, driver,
  loads, wire and pin capacitance on sign-off's typical extraction, summed by level and by driving cell
  (``runs/017_clock_1_1.txt``).
- ``scripts/activity_table.py`` runs the workload case of the bench on the RTL of 1.1 with a trace, and gives each
  register bank's load duty (the share of its clock's cycles in which any of its flops takes a new value) and
  each SRAM's enable duty over the whole run (``runs/017_activity_1_1.txt``).

Where the power goes
--------------------

=============  ========  =============================================================
Group          mW        Share and main part
=============  ========  =============================================================
clock          29.19     52%, the clock tree cells and the clock nets they drive
sequential     18.78     33%, almost all of it the clock pins of 7,189 flops
macro           5.13     9%, the six ring SRAMs read in 8.9% of the cycles
combinational   3.38     6%
leakage         0.02
total          56.49
=============  ========  =============================================================

By instance, the clock tree cells draw 29.07 mW. Of its 1,992 buffers, 1,964 are ``sg13g2_buf_16``, whose input
alone is 17 fF (the timing ECO stage left 28 smaller), and the tree builder added 358 dummy loads of the same cell to
balance it. ``clk_core``
switches 39.2 pF of wire and 60.2 pF of pins in each cycle, 14.7 fF for each of its 6,766 register sinks, of which
the register clock pins are only 2.9 fF. The rest of the clock power is the internal power of the buffers
themselves. A flop that is clocked in every cycle costs about 4 uW in its clock pin (the 24 accumulators draw
3.25 mW for 768 flops, though their sums only change in half of the cycles).

How often the banks work
------------------------

The flop-weighted load duty is 8.8%. Only 2,989 of the 7,235 flops (Yosys's count of the RTL) stood behind a clock
gate, those of the search, the cross product, CORDIC and the register bank. No channel is processed in 46.8% of
the core cycles, and in those cycles the correlator's data path takes no new value at all. The ranking of the
ungated banks of at least 8 flops by flops times idle share gives, in this order of flops saved:

- the 24 accumulators' ``sum`` (384 flops, 49.9%) and ``snapshot`` (384 flops, 0.04%),
- the ring's per-pair write data and capture registers (2 x 192 flops, 0.69% and 53.2%, of which a third are used),
- the NCO rate, multiple and next-state registers (about 500 flops, 0.04 to 0.19%),
- the top-eight list (184 flops, 0.01%), the context's read word, drain snapshot and dump registers (207 flops,
  0.08 to 0.21%), the result buffer (64 flops, 0.03%),
- the carrier mixer's output (96 flops, 53.2%), the carrier phase and code fraction (64 flops, 53.2%) and the code
  generator (21 flops, 45.4%).

The six ring SRAMs are enabled in 9.22% of the cycles each, the others in 0.18 to 0.75%, so the macros gain
nothing from gating.

Fixes, in the order the figures give
------------------------------------

1. The clock tree for capacitance. The tree holds over half of the power, and its buffers, not its wires, hold
   most of it. The trunk keeps ``sg13g2_buf_16`` and every leaf becomes an ``sg13g2_buf_8``, which can still take
   two more flops, with no dummy loads. The tree builder takes these sizes itself, so that it balances the tree
   with them.
2. Stopped clocks on the banks above, each gate the only thing that keeps its bank's value, with the load
   multiplexers and the code mixers' zero output removed. The specification lists each gate with its duty and
   whether it has an effect at the ports.
3. The mixers and NCOs in idle cycles stop as their input registers stop, so no AND gate is needed in front of
   them.

A first try at the tree, which sized every buffer down after the tree builder to the smallest that met 100 ps of
slew, spread the register arrivals at the slow corner from 0.44 ns to 1.27 ns (2.58 to 3.86 ns) on the
placement of the gated RTL, because buffers of one level ended up in different sizes. It was dropped.

Setup margin of the SRAM read path
----------------------------------

Run 014 met setup at the slow corner by 80 ps and run 016 by 7 ps, both on an SRAM read of the ring into
``pair_capture``. The record of run 016 named the SRAM floor at 0.50 ns below the latest register as the likely
cause. The paths of both runs show otherwise:

=====================================  ===========  ===========
Slow corner                            Run 014      Run 016
=====================================  ===========  ===========
SRAM clock pin (with delay buffer)     2.057 ns     2.114 ns
capture register clock pin             2.033 ns     1.962 ns
SRAM after its capture register        +0.024 ns    +0.152 ns
SRAM clock to output                   6.804 ns     6.765 ns
mux and buffer to the capture flop     1.243 ns     1.258 ns
slack                                  +0.080 ns    +0.007 ns
=====================================  ===========  ===========

The SRAM clock of run 016 stands 0.35 ns below the latest register (2.462 ns), above the floor, and its delay
buffer holds it there. The loss is in the clock skew between the two ends of the path: the capture register's
leaf arrives 71 ps earlier than in run 014 and the SRAM 57 ps later, so the SRAM clocks its data out 0.15 ns after
the register that takes it. The data path is unchanged. The tree of 1.2 is built afresh, and the capture
registers now sit behind their own clock gates, so this record gives the figure to watch rather than a fix: the
arrival of each ring SRAM's clock against that of its capture registers.

What was not checked
--------------------

The activity table comes from the RTL, not from the netlist that sign-off simulates, and the clock table's
capacitance is read at the typical corner only.
