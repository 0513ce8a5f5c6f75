Runs 027 to 029: the skew at the slow corner, a third attempt
================================================================

Run 027 is one ``make signoff`` from a clean clone of 8588316, the committed flow of runs 025 and 026 with the ECO
fix of 1de0276, so that both revisions of that flow are signed off in one run. Run 028 measures where run 025's
skew came from and tries a change of the tree at the clock tree stage and at global route. Run 029 is one
``make signoff`` from a clean clone of 805de8e, which carries that change.

Run 027
-------

::

   run 027  SIGNOFF PASS acr: 29 passed
            figures: synth_cells=48202 power_mw=27.863 setup_slack_ns=0.093991 hold_slack_ns=0.047377
            SIGNOFF PASS acr_eco: 30 passed
            figures: synth_cells=48217 power_mw=27.929 setup_slack_ns=0.093993 hold_slack_ns=0.047103

Every project check passed on both revisions, and ``make signoff`` ended with exit 0. The figures are those of run
025's base and run 026's ECO revision to the last digit, and so are the clock reports (base 2.431 / 0.533 ns at
slow, ECO revision 2.433 / 0.530 ns); ECO 1 reconnected 1 spare and ECO 2 93, with 0 cells added or moved, and its
``--record`` wrote a ``runs/signoff.csv`` equal to the committed one. The routed DEF of run 027's base has the same
MD5 sum as run 025's, and that of its ECO revision the same as run 026's: the layouts are identical. Run 027 is the
release run of 1.3.

What was run
------------

Runs 027 and 029: clean clones at ``/var/cache``, ``build/`` linked to an empty folder, an empty ``HOME`` and the
locked files beside the checkout, ``make signoff`` on 8 threads. Run 027 started at 21:15 and ended after 148
minutes with exit 0; run 029 started at 22:29 and ended after 160 minutes with exit 2. They
shared the machine with each other and with run 028, so their times are not those of a quiet machine.

Run 028: ``scripts/clock_arrivals.tcl`` (new) dumps the late arrival of ``clk_core`` at the slow corner at every
pin of the tree, on estimated wires or on a SPEF, and ``scripts/clock_arrival_compare.py`` (new) compares two dumps
by register and by stage. Both were run on run 025's ``6_cts.odb`` and ``6_final.odb`` (estimate) and on its
``6_final.odb`` with the flow's slow extraction (``build/views/base/acr_slow_1p08V_125C.spef``, the one the clock
report reads). Trials 1 and 2 ran ``flow/cts.tcl`` from a working copy on run 025's ``5_place.odb`` on 4 threads;
trial 3 ran ``flow/route_global.tcl`` on trial 2's tree. The compare script stops with exit 1 on a missing file and
on a line of three fields; the dump script stops on a missing database.

Where run 025's skew came from
------------------------------

The tree stage's log and the clock report measure different things. The stage (``plan::arrival``) logs the mean of
the early and the late arrival, which the derates of 0.95 and 1.05 put about 5% below the late one; the clock report
takes the late arrival on the flow's extraction. On run 025's tree:

==========================================  ==============================  =========
Measure                                     Registers (ns)                  Spread
==========================================  ==============================  =========
tree stage log (mean of early and late)     1.868 to 2.279                  0.411 ns
late, estimated, ``6_cts.odb``              1.981 to 2.431                  0.450 ns
late, estimated, ``6_final.odb``            1.981 to 2.430                  0.450 ns
late, extracted (clock report)              1.898 to 2.431                  0.533 ns
==========================================  ==============================  =========

So 0.04 ns of the gap between the stage's 0.411 ns and the clock report's 0.533 ns is the derate, and 0.08 ns the
extraction. The extraction reads the registers 0.051 ns earlier than the estimate at the median, 0.138 ns earlier
to 0.061 ns later from the 1st to the 99th percentile. By stage, the trunk reads up to 0.029 ns faster a stage
(0.107 ns by the tap of the earliest branch), and the small cells at high slew slower: ``buf_1`` taps by 0.036 ns on
the mean, ``buf_2`` gate stages and leaves by up to 0.045 and 0.042 ns.

The early end was five registers: ``u_search.score_enable[0..1]`` and ``u_search.candidate_*`` on two ``buf_8``
leaves of two and three registers (``buf_8`` is the only cell that the leaves near the late-change units may take),
each under a stage that drove that one leaf and, after the SRAM branches were hung, two SRAM branches. They came at
1.898 to 1.924 ns, 0.11 ns before the next register (2.033 ns); without them the spread would have been 0.398 ns.
Such a stage, light on its smallest buffer (``buf_2``), cannot reach its level's target, and its leaf, light too,
adds 0.13 ns where the others add 0.25 to 0.35 ns. The late end was ``u_code_nco`` and ``u_carrier_nco`` registers
on ``buf_2`` leaves under a ``buf_2`` stage at 0.236 ns of slew estimated, 0.271 ns extracted.

The change
----------

Commit 805de8e lets a stage take a delay cell, ``sg13g2_dlygate4sd1_1`` or ``sd2_1``, besides its buffers, which
adds about 0.14 or 0.22 ns to a ``buf_2`` into a light load. Trial 1 allowed them on every stage under the stages'
slew limit of 0.30 ns:

=====  ==================================================  ===============  ================  ========  =========
Trial  Script                                              Stage log (ns)   Late, est. (ns)   Spread    Delay
                                                                                              (late)    stages
=====  ==================================================  ===============  ================  ========  =========
--     run 025 (3327e4b)                                   1.868 to 2.279   1.981 to 2.431    0.450     0
1      delay cells on any stage, stages' slew 0.30 ns       1.950 to 2.317   2.069 to 2.466    0.397     58
2      delay cells only at 0.15 ns of slew and on no        1.969 to 2.282   2.093 to 2.431    0.338     19
       stage that feeds an SRAM branch; no SRAM branch
       on a delay stage; stages' slew 0.25 ns (805de8e)
=====  ==================================================  ===============  ================  ========  =========

- Trial 1 lifted the early end by 0.09 ns, but 51 gate stages of up to eight leaves took ``sd1_1`` at 0.25 ns of
  slew, and 21 of the 39 leaves whose latest register came after 2.40 ns hung under them. The SRAM branches of two
  ring banks and a score RAM hung from light stages that the second sizing then slowed, and came 0.17 to 0.27 ns
  after their target.
- Trial 2 keeps the delay cells to light loads (15 ``sd1_1`` and 4 ``sd2_1``), keeps them off the SRAM branches,
  and holds the stages to 0.25 ns of slew. Every SRAM pin stands within 1.825 to 2.068 ns in the stage's log,
  inside the registers' range. Slack after the stage's repair is -0.19 ns and +0.05 ns, as for run 025's tree.
  Its clock group draws 20.0 mW in ``scripts/clock_stage_power.tcl`` at the tree stage, against 19.8 mW for run
  025's tree: 1,891 buffers, 19 delay cells and 233 gates, against 1,908 buffers.
- Trial 3, the global route of trial 2: 0 overflow, -0.63 ns and +0.02 ns before repair, +0.33 ns and +0.06 ns
  after it (run 025: +0.14 ns and +0.06 ns); the registers at 2.034 to 2.396 ns (mean of early and late, on the
  global routes), against 1.930 to 2.395 ns in run 025.

Run 029's tree stage repeats trial 2's figures to the picosecond.

Run 029: sign-off of the change
-------------------------------

::

   run 029  SIGNOFF FAIL acr (not signed off): 28 passed; failed: lvs
            figures: synth_cells=48202 power_mw=28.036 setup_slack_ns=0.070079 hold_slack_ns=0.042217
            SIGNOFF FAIL acr_eco (not signed off): 28 passed; failed: lvs, slack
            figures: synth_cells=48217 power_mw=28.101 setup_slack_ns=-0.10727 hold_slack_ns=0.041912

The tree met the skew. The clock report reads, insertion / skew:

================  =======================  =======================  =======================
Revision          slow                     typical                  fast
================  =======================  =======================  =======================
run 027 base      2.431 / 0.533 ns         1.522 / 0.326 ns         1.004 / 0.201 ns
run 029 base      2.423 / 0.450 ns         1.509 / 0.258 ns         1.000 / 0.163 ns
run 029 ECO       2.429 / 0.454 ns         1.512 / 0.260 ns         1.000 / 0.163 ns
================  =======================  =======================  =======================

On the extraction the registers came at 1.986 to 2.423 ns and the SRAM pins at 1.973 to 2.172 ns: the earliest
sink is ring bank 5's clock pin, which the routed round holds at the latest register less 0.45 ns. The extraction
read the registers 0.057 ns earlier than the tree stage's estimate at the median (0.154 ns earlier to 0.024 ns later
from the 1st to the 99th percentile). The ``clk_core`` tree has 2,046 nets, 10.51 fF a register sink and 11.80 mW
switched on the typical extraction (``make clock-table``), against 2,042 nets, 10.50 fF and 11.79 mW in run 027.

Two items failed:

- LVS, both revisions: one short between ``_37980_`` (``_78182_/Y``) and ``_38107_`` (``_78316_/Y``). Two ``Via1``
  cuts of the two nets stand 0.22 um apart in one row at (1340.195, 905.125) and (1340.605, 905.125) um. The kit's
  spacing allows it, and so do the router and the DRC deck, but Magic's reading of the kit's cut layers grows and
  closes the cuts so that the two merge. It is the same case as run 023's short. A probe over every ``Via1`` to
  ``Via4`` cut pair of the routed DEF found this one pair and no other; run 027's layout has none.
- Setup of the ECO revision: -0.107 ns from ``u_search.best_index[9]_reg`` to ``u_search.best_score[9]_reg``, 5
  endpoints missing by 0.432 ns in all. ECO 2's second round found no free spare buffer within 150 um of
  ``fanout12996`` on that path (the nearest 159.1 um away). The base met setup by +0.070 ns.

Power rose by 0.17 mW over run 027 (28.04 against 27.86 mW), setup fell by 24 ps and hold by 5 ps.

Via cut check
-------------

``scripts/check_via_cuts.py`` (added after these runs, run by ``make check-via-cuts`` and by ``make signoff`` on
both revisions) places every ``Via1`` to ``Via4`` cut of the routed DEF and merges each pair of cuts of different
nets within 0.22 um as Magic's reading of the kit's cut layers does (grow 5 nm, close by 105 nm, open by 95 nm). On
the routed DEFs it finds the one ``Via1`` pair of run 029, in both revisions, and the same pair, between the same
two nets at the same place, in run 023's base; it passes run 027's base (839,604 cuts) and ECO revision. It takes
about 12 s. ``make test-check-via-cuts`` shows it passing two cuts 0.29 um apart and failing two cuts 0.22 um apart
(``tests/cases/via_cuts``).

Outcome
-------

A full run of a fix for either item would have ended after the session's time. Commit ac83d9b takes the change of
805de8e back, so that the committed flow is the one that run 027 signed off; 805de8e stays in the history with this
record. The skew at the slow corner stays listed in ``signoff/pending`` with run 027's figure, 0.533 ns: three
routed attempts (run 023, 0.511 ns; runs 025 and 027, 0.533 ns; run 029, 0.450 ns) did not give a signed-off layout
within 0.50 ns. Run 029 shows that the tree met it once the light stages were slowed; what the next attempt needs
is the same tree with a guard against ``Via1`` cut pairs that Magic merges, and a spare buffer within reach of the
search's best-score path for ECO 2.
