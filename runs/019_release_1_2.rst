Run 019: release 1.2, power recovery
====================================

This is the release run of release 1.2: one ``make signoff`` from a clean clone of commit a85e525, which builds the
gated base with its clock tree of ``sg13g2_buf_16`` trunk and ``sg13g2_buf_8`` leaves on the pinned outline of
1.1, signs it off, builds the ECO revision in metal only on its spares with the scripts of 1.1, signs that off, and
runs the project's checks on both.

What was run
------------

A clean clone of commit a85e525 at ``/var/cache``, with ``build/`` linked to an empty folder, ``HOME`` set to an
empty folder and the locked files beside the checkout, and in it ``make signoff`` on 8 threads. It started at
01:27 and ended after 161 minutes with exit 2, on the two ECO 2 proofs on bad plans described below. The machine was shared for part of the run with a timing-ECO
trial, a CI run and a second release run of a later commit, which was stopped for time.

Base
----

``signoff run signoff/acr.toml --record``::

   SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=37.961 setup_slack_ns=0.11011 hold_slack_ns=0.004728 die_area_um2=5.3874e+06
            utilisation_pct=49.0 placed_cells=49983 drc_violations=0 ir_drop_pct=0.10

The project's checks on the base all passed: the clock report at every corner, the floorplan check (utilization
at start 45.53% on the pinned core of 2,906.40 x 1,818.18 um), the leaf check, the spare checks on their good and
bad cases, the scan flush and its bad input, and the four-state reset run and its bad input.

ECO revision
------------

``signoff run signoff/acr_eco.toml --record``::

   SIGNOFF PASS acr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=38.035 setup_slack_ns=0.10977 hold_slack_ns=0.004728 synth_cells=48217
   frozen: base_layers, clock_tree, pins, outline 0 changes (8 clock tree changes excepted);
           cells_added 0, cells_removed 13, cells_moved 0, nets_rerouted 293

ECO 1 reconnects the spare high tie ``spare_d26_tiehi_0`` to the mixer's bias, and ECO 2 reconnects 91 spares,
with its spare plan proved equivalent to the patched synthesis before the database (``ECO2 CHECK PASS``). Its first
round read -0.038 ns of setup and -0.010 ns of hold at the fast corner on its own extraction, on the read paths of
``MARGIN`` into ``u_regs.access_read_data``, and the second round found no free spare buffer within 150 um of the
base buffers on them (187.6 and 224.9 um away). Sign-off's extraction of the same database met both (+0.110 ns,
+0.005 ns). A trial of the second round with a reach of 250 um, on a copy of this run's first-round database,
handed three base buffers to spare buffers 188 to 225 um away, and sign-off's ``slack`` then read -0.121 ns on the
same path, since the longer wires cost more than the stronger drivers gained. The reach stays at 150 um. The ECO revision's clock report passes
at every corner (slow 2.788 / 0.520 ns, typical 1.795 / 0.363 ns, fast 1.244 / 0.270 ns), and so does its scan
flush with the eight margin flops in a core chain.

Of the project's checks, the ECO 2 proofs on a bad plan and on a bad spare plan failed: ``the ECO 2 proof failed,
but not on margin[5]`` and ``but not on MARGIN``. Their plans, written against the 1.1 netlist, named the net
``_41130_`` that the gated synthesis does not have. Commit ab789d6 writes the four bad plans again from this
netlist's own plans, each with the same fault put in by hand. In this run's clone, checked out at ab789d6 with
its build kept, ``make test-eco2-plan-bad test-eco2-spare-plan-bad test-eco2-spare-cells-bad`` then failed each
plan on its fault (``Output u_regs.margin[5]_reg.D``, ``Output u_regs.margin[0]_reg.D``, ``gate eco2_44 is a
sg13g2_nand2_2``, ``connects u_regs.margin\[0\]_reg/SCE``). A clean ``make signoff`` of ab789d6 was started and
stopped for time, so the whole release has not passed in one run.

Before and after
----------------

==========================================  =====================  =====================
Typical corner unless stated                1.1 (run 016)          1.2 base (run 019)
==========================================  =====================  =====================
power on the workload                       56.49 mW               37.96 mW
clock / sequential group                    29.19 / 18.78 mW       18.41 / 11.00 mW
combinational / macro group                 3.38 / 5.13 mW         3.43 / 5.13 mW
clock tree cells, by instance               29.07 mW               18.07 mW
clock buffers buf_16 / buf_8 / buf_4        1,964 / 11 / 16        1,650 / 728 / 5
clock gates                                 68                     148
``clk_core`` wire + pin capacitance         39.2 + 60.2 pF         45.3 + 58.2 pF
capacitance a register sink                 14.7 fF                15.3 fF
insertion / skew, slow (clock report)       2.462 / 0.484 ns       2.778 / 0.510 ns
insertion / skew, typical                   1.611 / 0.341 ns       1.788 / 0.357 ns
insertion / skew, fast                      1.125 / 0.252 ns       1.244 / 0.270 ns
clock slew (sign-off)                       114.8 ps               138.0 ps
setup, slow                                 +0.007 ns              +0.110 ns
hold, slow / typical / fast                 +0.050 / +0.053 /      +0.065 / +0.027 /
                                            +0.044 ns              +0.005 ns
shift setup, slow                           +4.29 ns               +3.15 ns
placed cells / flops                        52,302 / 7,189         49,983 / 7,190
spares                                      1,599 in 78 groups     1,455 in 70 groups
utilization at start                        45.96%                 45.53%
==========================================  =====================  =====================

The full tables are ``runs/019_power_base.txt``, ``runs/019_power_eco.txt`` and ``runs/019_clock_base.txt``,
against ``runs/017_power_1_1.txt`` and ``runs/017_clock_1_1.txt``.

The power falls by 18.5 mW, 10.8 of it in the clock group and 7.8 in the sequential group, so the stopped
branches give most of the gain and the smaller leaves the rest. The switched capacitance a sink does not fall:
the 80 new gates each head a subtree of their own, and the tree builder balances the ungated registers against
them with delay buffers near the root, which also adds 0.32 ns of insertion at the slow corner. Those subtrees
stop with their gates. Setup at the slow corner rose to +0.110 ns, above the aim of 50 ps. The SRAM read path of
record 017 no longer binds.

Weaknesses and differences
--------------------------

- Hold at the fast corner has 4.7 ps of margin in the base (44 ps in 1.1). It passes, but a late change that
  touches those paths has little room.
- The clock slew reaches 138.0 ps at the typical corner against the limit of 150 ps (114.8 ps in 1.1), since the
  leaves are ``sg13g2_buf_8``.
- The spare plan is the same rule as in 1.1 (a grid, dense groups within 80 um of the late-change units' registers,
  one group at each channel end), and on this placement it gives 1,455 cells in 70 groups, 17,255 um², 3.18% of
  the placed cells, against 1,599 in 78 groups in 1.1. The floorplan check holds the plan and passes.
- The insertion is 0.32 ns longer than in 1.1 at the slow corner, within the limit of 3.0 ns.
