006: global route without overflow
==================================

Run 005 left 9,034 overflow units over the west ring column. Three causes were found one after the other, each
by reading the congestion report and the pins of the nets that overflowed, and each has its own fix.

Shared write data
-----------------

The ring's single write-data register fed all six banks, so 64 nets joined the three pin channels across the
macros. Commit 7483c32 gives each facing pair its own write-data register, loaded only for its banks, and
captures each pair's read data through a 2:1 multiplexer in the channel. Run with three congestion iterations,
the overflow fell from 21,636 to 10,422 units. Most of what remained was still vertical, over the macros, in gcells
with no capacity.

Nets between channels
---------------------

Of the nets that crossed the macros, 55 had pins in two channels: shared tie nets, reset buffers that repair had
built across two channels, and scan connections that the stitch by location had made from one channel to the
next. ``flow/channel_nets.tcl`` now gives each channel of such a net its own buffer just beyond its open end, or
its own tie inside it. This alone changed little (10,121 units), which showed that the crossings were a symptom.

Traffic at the channel mouths
-----------------------------

Counting the nets that cross a vertical cut through each ring channel gave the cause. About 490 nets crossed the
cut at the open end of each channel, against some 320 horizontal tracks on Metal3 and Metal5, so the router took
the halo gaps between pairs and dived over the macros. Most of these nets should never have left the channel:

::

   96  sg13g2_sdfrbpq_1 -> Q in the channel, loads beyond the open end
   58  sg13g2_buf_1     -> buffer input in the channel, driven from beyond the open end
   38  sg13g2_sdfrbpq_1 -> write-data register, its hold multiplexer split across the open end
   31  sg13g2_nand2_1   -> gate in the channel, loads beyond the open end

Repair and timing-driven placement had put buffers into the channels that only passed through, and had left
the load-enable logic of the channel registers and the buffers before the macro pins outside them. Three changes
in ``flow/place_global.tcl`` and ``flow/channel_nets.tcl`` fix this:

- The cells that belong to a channel are found after global placement, so the buffers it inserted count. They
  are the cells wired to a macro pin, the register behind each of them, and up to three levels of logic or
  registers that drive only such cells.
- Each channel is an exclusive region for those cells. Before each legalization, a new cell in a channel joins it
  if every connection stays in the channel, and is otherwise moved out through the open end. Clock buffers that
  the tree builder puts in a channel join it.
- The fences are lifted before antenna repair, when no cell moves any more.

After these changes about 190 nets cross each open end. Global routing then converged without extra effort:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          666279        155025           23.27%             0 /  0 /  0
   Metal3          791609        235756           29.78%             0 /  0 /  0
   Metal4          812658         31843            3.92%             0 /  0 /  0
   Metal5          940737         75277            8.00%             0 /  0 /  0
   Total          3211283        497901           15.50%             0 /  0 /  0

=============================  ==========  ==========  ==========
Figure                         Run 005     Run 006     Target
=============================  ==========  ==========  ==========
nets at each ring channel end  about 490   about 190
overflow (3 iterations)        21,636      0           0
setup WNS, placement           +0.01       -0.00       0
setup WNS, clock tree          -0.03       -0.02       0
setup WNS, global route        not timed   +0.06       0
hold WNS, global route         not timed   -0.01       0
clk_core insertion (slow)      2.41 ns     2.61 ns     3.0 ns
clk_core skew (slow, est.)     0.47 ns     0.66 ns     0.6 ns
=============================  ==========  ==========  ==========

The timing figures are the stage's own at the slow corner, with parasitics estimated from the global routes. The
skew of 0.66 ns is an estimate over the registers. The project's clock report on extracted parasitics decides it.
Antenna repair inserted 140 diodes and 295 jumpers before routing.
