003: first placement of the full design
=======================================

The full design at TAPS = 6 was placed on the designed floorplan: a core of 2,907.84 x 1,818.18 um (aspect
1.599) at 45.98% utilization, six ring banks as a west column of three facing pairs with pin channels of 90.7
to 94.5 um, the candidate and score RAMs as the east column, and the context and cross-product RAMs along the
south with ``clk_core`` between them. Every macro is R0 or MX. Scan replaced 6,643 flops and left the 28
synchronizer stages, and stitching by placement gave chains of 778 to 779 flops on ``clk_core``, 145 on
``clk_smp`` and 268 on ``clk_ring``.

Before timing repair the worst func endpoints were in the back half:

=================  ==========================  =========  ==============================================
Unit               Endpoint                    Slack      Cause
=================  ==========================  =========  ==============================================
``u_xprod``        ``partial_high[16..20]``    -0.85 ns   about 35 levels of a 14 x 7 multiply in one stage
``u_search``       ``low_sum[19..22]``         -0.43 ns   dot-product partial sum
``u_cordic``       ``x[28..33]``               -0.42 ns   34-bit add with shifted operand
``u_sequencer``    ``channel[2..4]``           -0.21 ns   channel count and compare
=================  ==========================  =========  ==============================================

``repair_timing`` only resized 9 cells and added 7 buffers to reach the figures below, which leaves no margin for
the clock tree and routing. The RTL of these four units is being pipelined further.

=========  ===========  =========  =========
Mode       Stage        WNS (ns)   Hold (ns)
=========  ===========  =========  =========
func       global       -0.06      -0.59
func       placed       +0.01      -0.58
shift      placed       +2.47      -0.58
=========  ===========  =========  =========

The hold figures come from ideal clocks and sit mostly at SRAM inputs, whose address hold is 0.85 ns at the
slow corner. They are left to the clock tree and hold repair. ``signoff run --early`` on the placed database
passed lock, sdc, constrained and exceptions. Not yet run: global routing, so congestion at the mouths of the
pin channels is unknown, and IR drop.
