Integration
===========

``acr`` is delivered as a hard block with one flat level, its 12 SRAM macros inside. Its west edge faces the sample
front end and the tracking engine, its east edge the fabric bridge of the results link, and its north edge the
register ring. Its signals use Metal1 to Metal5, and its supply pins are TopMetal1 stripes. The outline, the pin
positions and the pin layers are in the LEF view. You connect it to the chip as described here, and you drive it as
:doc:`interface` describes.

Ports and pin sides
-------------------

A port budget below is the time that the chip may spend outside the block. It counts from the mean arrival of the
clock at the port registers of the block, for both input and output delay, and the minimum delay is 0. The block is
timed with an ``sg13g2_buf_4`` driving each input and 20 fF on each output. If your driver is weaker or your load
larger, the port timing of the block must be run again with your values.

=================  ================================================  ============  =====  ======================
Interface          Ports                                             Clock         Edge   Budget outside
=================  ================================================  ============  =====  ======================
samples            ``smp_a_i``, ``smp_a_q``, ``smp_b_i``,            ``clk_smp``   west   21 ns, input
                   ``smp_b_q``
sample clock       ``clk_smp``, ``rst_smp_n``                                      west
aiding link        ``aid_valid``, ``aid_ready``, ``aid_data``        ``clk_core``  west   3.5 ns, each way
results link       ``res_valid``, ``res_ready``, ``res_data``        ``clk_core``  east   4.3 ns, each way
register ring      ``ring_in_data``, ``ring_in_valid``,              ``clk_ring``  north  25 ns, each way
                   ``ring_out_data``, ``ring_out_valid``
ring clock         ``clk_ring``, ``rst_ring_n``                                    north
core clock         ``clk_core``, ``rst_core_n``                                    south
scan               ``scan_en``, ``scan_mode``, ``scan_in``,          per chain     south  10 ns, each way, in
                   ``scan_out``                                                           ``shift`` only
=================  ================================================  ============  =====  ======================

The budgets of the functional ports hold in both modes. ``clk_core`` enters between the context RAM and the
cross-product RAM, near the middle of the south edge, and your clock route should reach it from the south.

Each input is registered next to its pin and each output comes from a register, except ``res_ready``. It drives
the load enable of the output register directly, because a registered ready would send a record twice. Inside the
block it has 8.68 - 4.3 - 0.26 = 4.12 ns for its buffers and one mux level. On your side, ``res_ready`` should come
from a register of the fabric bridge with little logic after it, to meet its 4.3 ns.

Clocks
------

The three clocks are asynchronous to each other, and you need not keep any phase relation between them. The aiding
and results links have the tight budgets, and ``clk_core`` is the clock that you balance with the neighbouring
logic.

The insertion delay of ``clk_core``, from the pin to the registers of the block, is capped by the clock tree plan
of :doc:`specification` to let you balance it with the tree of the tracking engine. The Liberty view gives the
actual insertion at each corner. On the extracted base of run 035 (release 1.3.2) it is:

=======  ==================  ========  ============================
Corner   Latest register     Skew      Mean at the port registers
=======  ==================  ========  ============================
slow     2.510 ns            0.462 ns  2.180 ns
typical  1.584 ns            0.293 ns  1.371 ns
fast     1.058 ns            0.194 ns  0.911 ns
=======  ==================  ========  ============================

The means at the port registers are sign-off's, over the registers behind the ``clk_core`` ports. The skew counts
every sink, the SRAM clocks included. The tree is built by plan (see :doc:`specification`, Clock tree): every
register, gated or not, reaches the clock through the same stages, and the 148 clock gates and their 84 clones (run 031) stand
at one level of the tree with a free stage beside them for the ungated registers. A register behind a gate sees the
same edge as an ungated one, within the skew above, so the gates change nothing in how you balance the block against
the tracking engine.

Your ``clk_core`` must reach the pin of the block earlier than the leaf registers of the tracking engine by that
insertion, and the registers on both sides of the aiding link then see the same
edge. The port budgets above count from the mean arrival at the port registers, and they already include the tree
inside the block.

``clk_smp`` and ``clk_ring`` need no balancing. Their ports have large budgets, and their registers sit near their
pins.

Resets and modes
----------------

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n`` is active low, and you can assert it at any time without a
clock. The block releases each one through a synchronizer of its own. You can release them in any order, and no
reset sequence is needed. A reset of one domain leaves the others running. What each reset alone does at the ports
is given in :doc:`interface` (Clocks and resets). Note that ``aid_ready`` stays low for a short time after
``rst_core_n`` is released, while the context memory is cleared. After a reset of the core or sample domain the
tracking engine realigns the channels with start words.

In normal operation you hold ``scan_en``, ``scan_mode`` and ``scan_in`` at 0. For scan shift you set ``scan_en`` and
``scan_mode`` to 1 and run all three clocks at the shift period of :doc:`specification`, where the chains are
listed.

Register ring
-------------

The block is one node of the register ring of the chip, with the node number 10 (``6'h0A``). It serves the frames
addressed to it and forwards all others unchanged, with the latency and order that :doc:`interface` (Register ring)
gives. While ``rst_core_n`` is asserted it forwards all frames unchanged, and a core reset of the block does not
break the ring for the other nodes. You can place it anywhere in the ring order.

Power
-----

On the workload of the testbench (the ``workload`` case: four segments of 38,400 cycles with 32 channels and a
search of 1,024 candidates, 2.50 ms at 115.2 MHz with ``clk_smp`` at 19.2 MHz and ``clk_ring`` at 20 MHz), the
block draws 28.70 mW at the typical corner (run 035, release 1.3.2), and the ECO revision 28.77 mW (run 035). Of
the base's figure 9.02 mW is the clock network, 11.11 mW the registers, 5.13 mW the SRAMs, 3.44 mW the logic and
0.02 mW leakage. No channel is processed in 47% of that run's core cycles, and the clock gates stop the
correlator's data path in those cycles, so a workload that keeps the correlator busy in more of its cycles draws
more. That share was not measured on other workloads.

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the TopMetal1 stripes of its grid, which run
north to south over the whole block. You connect them from your TopMetal2 straps with vias wherever a strap crosses
a stripe of its net. TopMetal2 belongs to the chip, and the block has nothing on it. You can route your own
TopMetal2 over the block. Metal1 to Metal5 and TopMetal1 over the block belong to the block.

The static IR-drop limit of the block in :doc:`specification` (Power grid) is its share of the drop. It is
measured from the TopMetal1 pins of the block to its cells. The drop in your TopMetal2 grid, the package and the
pads adds to it. Your grid must therefore keep to its own share, such that the sum meets the limit of the chip.

The drop analysis of the block does not feed each TopMetal1 stripe along its whole length, which would be
optimistic. It assumes that your TopMetal2 straps of each net run every 200 um in both directions, and it feeds each
TopMetal1 stripe where such a strap would cross it, at the same pitch along the stripe. This pitch is an assumption
that you must confirm. If your straps are farther apart, the drop of the block must be analysed again at your pitch.

SRAM keep-outs
--------------

The 12 SRAMs lie wholly inside the block, and you need no keep-out around the block for them. Inside it, no cell
lies within 40 um of an SRAM edge that shares no pin channel, and no cell row comes within 1 um of an SRAM's top or
bottom edge, where a row's Metal1 rail would overlap the macro and break the kit's Metal1 and N-well spacing. Your
TopMetal2 may cross the SRAMs like the rest of the block.

Views
-----

``make views`` builds the hand-off views of the base revision into ``build/views/base/``, and ``make eco-views``
those of the ECO revision into ``build/views/eco/``. ``make signoff`` builds both. Each folder holds these files:

======================================  =========================================================================
File                                    Content
======================================  =========================================================================
``acr.gds``                             layout, with the SRAM macros' own layout merged in
``acr.lef``                             outline, pins and obstructions
``acr_slow_1p08V_125C.lib``             timing model at the slow corner
``acr_typ_1p20V_25C.lib``               timing model at the typical corner
``acr_fast_1p32V_m40C.lib``             timing model at the fast corner
``acr.v``                               final netlist
``acr_slow_1p08V_125C.spef``            parasitics with the maximum RC, for the slow corner
``acr_typ_1p20V_25C.spef``              parasitics with the nominal RC, for the typical corner
``acr_fast_1p32V_m40C.spef``            parasitics with the minimum RC, for the fast corner
``acr_func.sdc``, ``acr_shift.sdc``     the block's constraints in each mode
======================================  =========================================================================

Each timing model is written in a session with only its own corner loaded, from constraints without the port
driving cell. With several corners loaded, the fast view would take the slow corner's clock-to-output and hide hold
misses at the chip level, and a driving cell would be counted into each arc.

Spare cells
-----------

The base holds 1,599 spare cells in 78 groups, 18,924 um² in all (3.27% of the placed cells without fill),
which leak about 0.22 uW at the typical corner (run 016, ``make spare-budget``). They let you make a later
change in metal and vias only, on cells that the base layers already hold. The picture
``doc/images/acr_spares.png`` shows the groups in green on the placed base.
``build/flow/reports/spares.txt`` lists each group with its kind and site, and ``make spare-budget`` counts the
spares, their area and leakage by cell.

=========  ======  ==================================================================================
Kind       Groups  Where
=========  ======  ==================================================================================
grid       15      centres of a 480 x 420 um grid over the core, outside the keep-outs
dense      58      over ``u_mixer``, ``u_search``, ``u_top8``, ``u_regs`` and ``u_ring_port``, so that
                   every register of those units outside a pin channel has a group within 100 um
channel    5       beyond the open end of each pin channel
=========  ======  ==================================================================================

The cells of each kind are listed in :doc:`specification` (Spare cells). Every spare is named
``spare_<group>_<kind>_<index>``, for example ``spare_d07_nand2_0``. Its inputs sit on the low ties
``spare_<group>_tielo_*`` of its group and its outputs are open. The high tie ``spare_<group>_tiehi_0`` of each
group drives a net of its own, ``spare_<group>_high_0``, that nothing reads; a change that needs a constant 1
takes its output. The spare flops are left out of every scan chain, and their clock, scan enable and scan input
are tied low.

A later change in metal only goes as ECO 1 and ECO 2 do, with these make targets:

1. Write the change as an RTL patch in ``eco/`` and list it in ``ECO_PATCHES`` of ``eco/eco.mk``. ``make
   eco2-plan`` cuts the changed registers' cones from the base and patched syntheses (``eco/eco2_cones.py``), and
   ``make eco2-spare-plan`` maps them onto the spare kinds (``eco/eco2_map.py``), so that the plan uses only the
   cells that the groups hold.
2. ``make eco2-plan-check`` proves the mapped plan on the base synthesis against the patched synthesis
   (``eco/eco2_check.py``) and refuses a cell that is no spare or a tied scan pin; the database stage waits for
   it. ``make test-eco2-spare-plan-bad`` and ``make test-eco2-spare-cells-bad`` show it failing on wrong plans.
3. ``make eco`` works on the routed base: it takes a free spare of each kind near the cell's connections, moves
   its inputs off their tie and wires it as the plan says. A new flop joins an existing clock leaf with room under
   the fanout limit of 8, early leaves first, and an existing scan chain, by wiring. The touched nets are unrouted
   and routed again, and a free spare diode joins any net that then breaks the antenna rule. A second round
   (``eco/eco2_repair.tcl``) times the first on its own extraction and closes setup with free spare buffers and
   routing alone. No round runs ``repair_antennas``, ``repair_design`` or ``repair_timing``, and
   ``scripts/eco_count.py`` counts cells added, moved and resized (all must be 0) and lists the reconnected spares.
4. ``make signoff-eco`` builds the revision's views and runs ``signoff run signoff/acr_eco.toml``, whose
   ``[frozen]`` table keeps the base layers, the clock tree, the pins and the outline (only spare flops that join
   the tree are excepted), with goals of 0 cells added and 0 moved, and then the clock report
   (``make eco-clock-report``) and the scan flush (``make eco-scan-flush``). All of them must pass.

ECO revision
------------

The ECO revision carries both late changes of :doc:`specification` on the frozen base. Its outline, pins and
obstructions are those of the base. Its LEF is the same, and your floorplan does not change. Its GDS, netlist,
timing models and parasitics differ slightly, and you swap them as a set.

Two things change in operation. The carrier mixers round instead of truncating, which removes a small bias from the
cross products, so the phases and magnitudes differ a little from those of the base. The ``MARGIN`` register
becomes an 8-bit register that you can write, with 0 at reset, and the block behaves as the base until you write a
margin. Software can tell the revisions apart by writing a value to ``MARGIN`` and reading it back, since the base
always reads 0 there.

Building both revisions
-----------------------

You build everything from a clean checkout with ``make signoff``: the base from the RTL to GDS with its timing ECO
stage, its sign-off and the project's checks, then the ECO revision. The ECO revision is built from the base's
routed database by ``make eco``, which applies ECO 1 (``eco/eco1.tcl``) and then ECO 2 (``eco/eco2.tcl``) and
counts the cells that each one adds and moves, and ``make signoff-eco`` runs its views, ``signoff run
signoff/acr_eco.toml``, its clock report and its scan flush. ``make eco-bench`` runs the testbench on the ECO
revision's RTL, which both patches of ``eco/`` give when applied to a copy of ``rtl/`` and ``tb/``.
