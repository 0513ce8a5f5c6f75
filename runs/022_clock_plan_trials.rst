Run 022: first trials of the clock tree by plan
===============================================

Release 1.3 builds the tree of ``clk_core`` from a plan (``flow/clock_plan.tcl``, called by ``flow/cts.tcl``) in
place of the tree builder. This run tries that script at the clock tree stage, and trials 9, 10 and 16 also at global
routing, on the placed base of run 020. Nothing was detail-routed or signed off, and no figure here is a sign-off
figure: timing is the flow's own estimate on placed wires (``estimate_parasitics -placement``, slow and fast
corners), and power is OpenSTA's ``report_power`` at the typical corner with its default activity, in which every
clock net toggles at its clock, gated or not.

What was run
------------

Each trial ran ``flow/cts.tcl`` once from the working tree on a copy of run 020's ``5_place.odb`` (a clean clone of
cb61b4b, RTL and placement of release 1.2), with the Makefile's exported settings, on 8 threads (trials 9 and 10 on
7 beside each other). Trials 1 to 4 stopped on errors in the new script and are left out. The script at the end of
trial 10 was committed as e62e57a; trials 5 to 9 differ from it as the table says, and trial 11 tried one more
change that was not kept. Trials 12 to 18 (below) changed the trunk and the SRAM branches, and trial 16's script is
committed as 3327e4b. Trial 9's database
went on through ``flow/route_global.tcl``. The clock power at the tree stage comes from the new
``scripts/clock_stage_power.tcl`` on each ``6_cts.odb``, and on run 020's own ``6_cts.odb`` for comparison.

The tree of the plan
--------------------

Every register of ``clk_core`` reaches the clock through the same stages::

   pin -> spine (buf_16 every 600 um) -> trunk (up to 4 branches a node, every tap at the same depth)
       -> regional taps (up to 8 loads) -> clock gate, or a free driver for ungated registers
       -> one stage buffer -> up to 8 leaves -> up to 8 registers a leaf (6 near the late-change units)

Registers are grouped by recursive bisection of their placed positions, within one pin channel or outside all of
them, so no clock net joins two channels. A leaf holds registers within 120 um of half perimeter, and a gate's leaves
lie within 400 um; a bank that needs more leaves, or more room, takes clones of its gate with the same enable and
test enable nets, placed by the part they serve. The gate drives one stage buffer beside it and never a leaf: run 021
shows the gate's output stage to be a ``buf_1``, which puts 0.5 ns of slew on eight leaves at the slow corner.
Free registers get a ``buf_1`` at the gate's level over a stage buffer of their own, so that both kinds of branch have
the same stages. After legalization each level is sized to balance the arrivals at its loads at the slow corner,
from the taps down (``plan::balance``): every cell allowed to a level is tried on the whole level at once, and each
driver takes the cell that brings its loads nearest to the level's target (the latest arrival that 98% of the level
reach with their fastest cells), within a slew limit. SRAM clock pins hang on a branch from a regional tap or free
driver whose arrival suits them, no earlier than the latest register less 0.40 ns, and the levels are balanced again
with those branches on.

Trials at the clock tree stage
------------------------------

Arrivals of ``clk_core`` at its 6,767 registers at the slow corner, after the stage's repair, and the setup and hold
slack that the stage reports at the end (flow estimate, both corners loaded):

=====  ==========================================================  =================  ========  ======  ======
Trial  Script                                                      Arrivals (ns)      Spread    Setup   Hold
=====  ==========================================================  =================  ========  ======  ======
5      gate drives 8 leaves; spans 200 / 500 um                    1.697 to 2.868     1.171     --      --
6      spans 120 / 400 um; leaves sized for slew                   1.676 to 2.726     1.050     -0.02   +0.06
7      a stage buffer under each gate and free driver              1.700 to 2.278     0.578     -0.36   +0.06
8      SRAM branches off the spine and trunk; balance again        1.677 to 2.164     0.487     +0.01   +0.06
9      wires estimated again after each trial swap                 1.677 to 2.247     0.570     +0.03   +0.06
10     taps and free drivers may take ``buf_1``; stages ``buf_2``  1.789 to 2.234     0.445     -0.00   +0.06
11     trunk nodes over the taps sized too (not kept)              1.902 to 2.481     0.579     -0.06   +0.05
=====  ==========================================================  =================  ========  ======  ======

Run 020's tree at the same stage read 2.290 to 2.697 ns (spread 0.407 ns) and +0.05 ns of setup, so the plan's tree
is 0.46 ns shorter in trial 10 and, so far, 0.04 ns wider (0.233 against 0.193 ns at the fast corner).

Causes found on the way, each with its fix in the next trial:

- Trial 5: a clock gate drove eight leaves spread over up to 760 um, 1.03 ns of slew at the leaves' inputs
  (``u_ring.g_pair_write[1]``), and the first span limits (80 um a leaf) gave 1,860 leaves and 273 clones. The
  spans went to 120 and 400 um (1,381 leaves, 85 clones).
- Trial 6: the leaf sizing put ``buf_16`` leaves under gates for their register slew, and the gate of ``u_mixer``
  then took 1.07 ns into eight of them (1.29 ns of slew). Each gate now drives one stage buffer, and leaves near the
  late-change units stay ``buf_8``.
- Trial 7: every register arrived 0.25 ns later after the SRAM branches were hung, since branches of up to 1,000 um
  hung on the spine and the top of the trunk. SRAM branches now hang only from taps and free drivers.
- Trials 8 and 9: the balance read arrivals 0.24 ns early, since ``replace_cell`` drops the estimated wires of the
  nets that it touches. The wires are now estimated again after each swap, which gave trial 9 its true spread.
- Trial 10: allowing slower cells on the taps, free drivers and stages took the spread from 0.570 to 0.445 ns.
- Trial 11 (not kept): sizing the trunk nodes over the taps as a level of their own left their loads 0.53 to
  0.62 ns apart, since the spread lies higher in the trunk, and the second balance after the SRAM branches then
  aimed later. It ended at 1.902 to 2.481 ns (0.579 ns) with a mean 0.20 ns later than trial 10 and -0.06 ns of
  setup, so the script went back to trial 10's.

The spread left comes from above the taps: the taps' loads arrive between 1.168 and 1.487 ns even with the taps
sized, because the trunk's branches differ in length and repeaters. The levels below the taps follow from there,
and the early tail (1.79 ns) lies under the earliest taps. Sizing alone does not mend it (trial 11). The next step is
a trunk built balanced: branches of equal length from each node (an H-tree over the tap regions, with the taps
joined to its ends), or each tap joined to the trunk node whose arrival suits it, before the taps are balanced.

Trials 12 to 18: the trunk and the SRAM branches
-------------------------------------------------

Trials 12 to 18 ran the same way, on 3 or 4 threads beside other runs. The spread now counts every sink of
``clk_core``, the 12 SRAM clock pins included, as the clock report does; the SRAM arrivals are the script's own
report at the end of the tree (``Clocked`` lines, or ``SRAM clock`` lines where the branches are sized).

=====  ===================================================  ===============  ===============  ======  ======  ======
Trial  Script                                               Registers (ns)   SRAMs (ns)       Spread  Setup   Hold
=====  ===================================================  ===============  ===============  ======  ======  ======
12     every trunk branch of a depth carries the same       1.914 to 2.284   1.826 to 1.930   0.459   -0.19   +0.05
       number of repeaters
13     12, and ``buf_1`` allowed on stages and leaves       1.968 to 2.306   1.755 to 1.937   0.551   -0.19   +0.05
14     13 without ``buf_1`` leaves, and each level's        1.998 to 2.348   1.755 to 1.937   0.593   -0.09   +0.06
       subtrees aligned on the latest register
15     14, aligned again from its tables, and SRAM          1.998 to 2.404   1.771 to 2.124   0.633   --      --
       branches sized
16     12 and SRAM branches sized (committed)               1.868 to 2.279   1.874 to 1.962   0.411   -0.19   +0.05
17     15 with the first alignment 0.10 ns below the        1.898 to 2.285   1.868 to 2.140   0.417   -0.62   +0.06
       latest register
18     16, with an arrival past a level's target counted    1.865 to 2.268   1.782 to 2.193   0.486   --      --
       three times, ``buf_1`` stages and a third balance
=====  ===================================================  ===============  ===============  ======  ======  ======

Trial 15 stopped at its end on an error, because the script was edited while it ran, and trial 18 was stopped
during the stage's repair; their figures are those of the tree before repair, and they have no slack.

What each trial showed:

- Trial 12: the taps' inputs arrive within 4 ps of each other (0.797 to 0.801 ns; 0.3 ns apart in trial 10), and
  the taps' loads within 0.17 ns (0.32 ns in trial 10). The trunk has one repeater on every branch into a tap and
  on every branch under the top node, none between. The earliest registers now sit under gates or free drivers
  whose leaves hold one to three registers, and the earliest sink is the context RAM's clock.
- Trial 13: ``buf_1`` stages and leaves made the latest register later, not the earliest one.
- Trials 14, 15 and 17: aligning each level's subtrees on the latest register (each driver taking the cell whose
  latest register below comes nearest the target) did not lift the earliest subtrees: those under the cross
  product's gate clones, with one stage over one leaf, stood at 2.0 ns with every cell above them at its slowest.
  Trying each cell on a whole level at once also loads the parents as no final mix does, so the latest register
  moved by up to 60 ps from what the pass had aimed at. The alignment was taken out of the script.
- Trials 14 and 15: where every driver near a macro is early, its SRAM branch is early too; the ring banks came
  0.59 to 0.63 ns before the latest register. Trial 16 sizes the last buffer of each SRAM branch
  (``plan::align_srams``) to bring the pin to the latest register less 0.40 ns, and no cell that brings it more than
  50 ps earlier where another does not.
- Trial 16: every SRAM pin lies inside the registers' range, so the skew over all sinks at the stage is the
  registers' spread, 0.411 ns at the slow corner (0.182 ns at fast). The earliest register,
  ``clkbuf_leaf_free_1393`` with two registers of ``u_ring_port`` on a ``buf_8`` (the only cell allowed near the
  late-change units), comes 70 ps before the next; its stage also drives two SRAM branches, whose buffers the sizing
  made smaller.
- Trial 18: the cost past the target shortened the leaves' range at the second balance to 1.928 to 2.256 ns, but
  the SRAM sizing then missed its target by up to 0.34 ns (ring bank 4 at 2.193 ns on a branch of five buffers),
  and a third balance after it widened the registers' range again.

Trial 16's database went on through ``flow/route_global.tcl``: 0 overflow, -0.65 ns setup and +0.03 ns hold
before the stage's repair, +0.14 ns and +0.06 ns after it (trial 10: +0.25 and +0.06). Its clock group at the
tree stage is 19.8 mW in ``scripts/clock_stage_power.tcl`` (161 ``buf_16``, 1,099 ``buf_8``, 298 ``buf_4``,
346 ``buf_2``, 4 ``buf_1``, 233 gates and clones), against 19.3 mW for trial 10: the trunk's equal repeaters add
45 ``buf_16``.

The script of trial 16 is committed as 3327e4b and is the one of the release run of 1.3.

Power at the clock tree stage
-----------------------------

``scripts/clock_stage_power.tcl``, typical corner, OpenSTA's default activity (every clock net toggling at its clock,
gated branches included, so this overstates the clock on the workload in both trees alike):

===================  =============  ==========================================================  =========
Tree                 Clock group    Clock cells                                                 Gates
===================  =============  ==========================================================  =========
run 020              36.8 mW        1,655 ``buf_16``, 724 ``buf_8``                             148
trial 8              19.4 mW        168 ``buf_16``, 1,080 ``buf_8``, 246 ``buf_4``, 370          233
                                    ``buf_2``, 10 ``buf_1``
trial 9              19.3 mW        163 ``buf_16``, 1,065 ``buf_8``, 278 ``buf_4``, 372          233
                                    ``buf_2``, 1 ``buf_1``
trial 10             19.3 mW        116 ``buf_16``, 1,147 ``buf_8``, 282 ``buf_4``, 326          233
                                    ``buf_2``, 5 ``buf_1``
===================  =============  ==========================================================  =========

The other groups move by under 1.5 mW. The clock cells include the trees of ``clk_smp`` and ``clk_ring``, which the
tree builder still makes (about 57 buffers). The clock group falls by 47%. Sign-off's figure on the locked workload
for run 020 is 37.96 mW in all, 18.07 mW of it clock; what the plan's tree gives there is not known until a routed
run, and the limit is 35.0 mW.

Global routing
--------------

``flow/route_global.tcl`` on the databases of trials 9 and 10: 0 overflow in both (14.5% of the routing resource
used). Trial 9 read -0.62 ns of setup and -0.14 ns of hold at global routing before the stage's repair and +0.11 ns
and +0.06 ns after it, against +0.30 ns and +0.06 ns for run 020's own global routing. Trial 10 read -0.65 and
-0.09 ns before repair and +0.25 ns and +0.06 ns after it.

Open
----

- Whether trial 16's skew at the tree stage (0.411 ns) holds within 0.50 ns once the tree is routed, extracted and
  repaired is for the release run to show.
- The earliest register's leaf (two ``u_ring_port`` registers on a ``buf_8``) and the cross product's smallest gate
  parts are the early tail; a leaf of one to three registers near the SRAMs' channels has no slower cell left.
