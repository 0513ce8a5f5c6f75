Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns setup uncertainty, in mode ``func`` unless stated. Before the clock tree the clocks are ideal, so hold
figures there only show what the tree and repair must fix. Cells are counted without buffers and ties.

===  ==========  ============  ===============  ==========  =========  ==========  ========  =====  ==============
Run  Commit      Stage         WNS (ns)         TNS (ns)    Hold (ns)  Overflow    DRC       Util.  Cells
===  ==========  ============  ===============  ==========  =========  ==========  ========  =====  ==============
001  32661f1     synthesis     not timed        not timed   not timed  not routed  not run   --     42,157 (TAPS 10)
002  bd72785     synthesis     not timed        not timed   not timed  not routed  not run   --     38,771 (TAPS 6)
003  bd72785     placement     +0.01            0.00        -0.58      not routed  not run   46.0%  38,771
004  fac9797     clock tree    -0.03            -0.03       +0.03      not routed  not run   --     --
005  fac9797     global rte    not timed        not timed   not timed  21,636      not run   --     --
006  0940e29     global rte    +0.06            0.00        -0.01      0           not run   46.0%  40,406
007  0940e29     sign-off      -1.007           -5.231      -0.002     0           3,558     46.0%  40,406
008  0940e29     sign-off      -1.209           -2.691      -0.002     0           not run   46.0%  40,458
009  452ed08     sign-off      -0.192           -0.596      +0.048     0           3         46.0%  40,464
010  f715f4f     sign-off      +0.097           0.00        +0.049     0           3         46.0%  40,464
011  e5994f0     ECO sign-off  -0.780           -1.556      +0.048     0           3         46.0%  +45
012  22e8c1d     sign-off      +0.249           0.00        +0.045     0           0         46.0%  40,464
012  7f56c12     ECO sign-off  -0.664           not read    +0.045     0           not read  46.0%  +68
013  8225f80     sign-off      +0.023           0.00        -0.044     0           0         46.0%  40,464
013  8225f80     ECO sign-off  +0.023           0.00        -0.044     0           0         46.0%  +61
014  938f0da     sign-off      +0.080           0.00        +0.036     0           0         46.0%  40,464
014  938f0da     ECO sign-off  +0.080           0.00        +0.035     0           0         46.0%  +60
016  1f9c839     sign-off      +0.007           0.00        +0.044     0           0         46.0%  40,452
016  1f9c839     ECO sign-off  +0.007           0.00        +0.044     0           0         46.0%  +0 (spares)
017  1f9c839     power split   +0.007           0.00        +0.044     0           not run   46.0%  40,452
018  b60815a     layout        +0.067           0.00        +0.054     0           not run   45.5%  37,483
019  a85e525     sign-off      +0.110           0.00        +0.005     0           0         45.5%  37,759
019  a85e525     ECO sign-off  +0.110           0.00        +0.005     0           0         45.5%  +0 (spares)
020  cb61b4b     sign-off      +0.110           0.00        +0.005     0           0         45.5%  37,759
020  cb61b4b     ECO sign-off  +0.110           0.00        +0.005     0           0         45.5%  +0 (spares)
021  3d26b2a     tree study    not timed        not timed   not timed  not routed  not run   --     --
022  e62e57a     clock tree    -0.00 (est.)     -0.01       +0.06      0           not run   --     --
022  3327e4b     clock tree    -0.19 (est.)     -1.10       +0.05      0           not run   --     --
023  77f1931     sign-off      +0.110           0.00        +0.062     0           0         45.5%  37,759
023  77f1931     ECO sign-off  +0.110           0.00        +0.062     0           0         45.5%  +0 (spares)
024  3327e4b     sign-off      +0.094           0.00        +0.047     0           0         45.5%  37,759
024  3327e4b     ECO sign-off  -0.178           -0.178      +0.047     0           0         45.5%  +0 (spares)
025  a54871a     sign-off      +0.094           0.00        +0.047     0           0         45.5%  37,759
025  a54871a     ECO sign-off  +0.094           0.00        +0.047     0           0         45.5%  +0 (spares)
026  1de0276     ECO sign-off  +0.094           0.00        +0.047     0           0         45.5%  +0 (spares)
027  8588316     sign-off      +0.094           0.00        +0.047     0           0         45.5%  37,759
027  8588316     ECO sign-off  +0.094           0.00        +0.047     0           0         45.5%  +0 (spares)
028  805de8e     clock tree    -0.19 (est.)     -1.09       +0.05      0           not run   --     --
029  805de8e     sign-off      +0.070           0.00        +0.042     0           0 (LVS 1)  45.5%  37,759
029  805de8e     ECO sign-off  -0.107           -0.432      +0.042     0           0 (LVS 1)  45.5%  +0 (spares)
030  66cdade     sign-off      met (cap 1)      met         met        0           not run    45.6%  38,023
031  dd793b7     sign-off      met (slew 1)     met         met        0           not run    45.6%  38,070
032  f1355bf     sign-off      +0.184           0.00        +0.052     0           0          45.6%  38,070
032  f1355bf     ECO sign-off  +0.161           0.00        +0.052     0           0          45.6%  +0 (spares)
033  1cb9191     global rte    +0.28            0.00        0.00       0           not run    45.6%  38,070
033  1cb9191     ECO sign-off  -0.743           -7.565      met        0           not run    45.6%  +0 (spares)
034  a6244bf     sign-off      +0.187 (slew 2)  0.00        +0.065     0           0          45.6%  38,070
034  a6244bf     ECO sign-off  +0.137           0.00        +0.066     0           0          45.6%  +0 (spares)
035  8e0480c     sign-off      +0.186           0.00        +0.065     0           0          45.6%  38,070
035  8e0480c     ECO sign-off  +0.149           0.00        +0.066     0           0          45.6%  +0 (spares)
===  ==========  ============  ===============  ==========  =========  ==========  ========  =====  ==============

Records: :doc:`001_first_synthesis`, :doc:`003_first_placement`, :doc:`004_clock_tree`,
:doc:`005_global_route_overflow`, :doc:`006_channel_routing`, :doc:`007_first_signoff`,
:doc:`008_routed_signoff`, :doc:`009_closure`, :doc:`010_closure_clock`, :doc:`011_eco_revision`,
:doc:`012_closure_channels`, :doc:`013_closure_sram_clock`, :doc:`014_signed_off`, :doc:`015_spares_provisional`, :doc:`016_release_1_1`, :doc:`017_power_breakdown`, :doc:`018_gated_base`,
:doc:`019_release_1_2`, :doc:`020_release_1_2`, :doc:`021_clock_tree_1_2`, :doc:`022_clock_plan_trials`, :doc:`023_plan_tree_first_run`, :doc:`024_release_1_3_runs`, :doc:`027_skew_third_attempt`, :doc:`030_repairs`, :doc:`033_sram_diodes`. Runs 004 and 005 use the pipelined RTL of commit 03fdab3, runs 006 to 008 the RTL of
commit c8e760c. Runs 006 and 007 used the flow of commit 0940e29 without the fixes that record 007 names, so their
commit is that of the nearest committed flow. Runs 007 and 008 time the routed layout on extracted parasitics
(sign-off's own extraction), run 006 on the global routes' estimate. The DRC column counts the kit deck's
violations, and run 007's ``signoff --record`` wrote ``runs/signoff.csv``. Run 009 is one ``make signoff`` from a clean clone of commit 452ed08, and its
``--record`` wrote ``runs/signoff.csv`` again. Run 010 is one ``make signoff`` from a clean clone whose flow files
are those of commit f715f4f (record 010 says how), and ``runs/signoff.csv`` holds its figures for ``acr``. Run 011
is the ECO revision built on run 009's database, with ECO scripts of commit e5994f0, and ``runs/signoff.csv`` held
its figures for ``acr_eco`` until run 012. Run 012 is one ``make signoff``
from a clean clone whose flow files are those of commit 22e8c1d for the base and whose ECO scripts are those of
commit 7f56c12; ``runs/signoff.csv`` holds its figures for both ``acr`` and ``acr_eco``. Its ECO row counts cells
added less removed over both ECOs (7 - 1 and 72 - 10), and its TNS and DRC were not read before the machine that
held the run stopped. Run 013 is one ``make signoff`` from a clean clone of
05978e3 with commit 8225f80 pulled in before the ECO stages. Run 014 is one clean clone: ``make route``
at e7fa3f2, ``make signoff`` at 9ebae48 (the same flow files up to detailed routing), and ``make signoff`` again at
938f0da, which only empties ``signoff/pending``; both revisions are signed off there, and ``runs/signoff.csv`` holds
that pass's figures. Run 015 is provisional: the spare-cell base built by
``make route-eco`` in the working folder (the tree stopped once and was rerun), signed off in a worktree of
commit 8ea9bf8. It failed only on two SRAM data pins' slew, and the ECO revision was not run; ``runs/signoff.csv``
held run 014's figures until run 016. Run 016 is one ``make signoff`` from a clean clone of 1f9c839, the release
run of release 1.1: the base with 1,599 spare cells and the ECO revision made in metal only on them; its
``--record`` wrote ``runs/signoff.csv``, and its cell count of the ECO revision is 0 added, since both ECOs only
reconnect spares. Run 017 rebuilds the base of 1f9c839 with ``make route-eco`` and runs sign-off's ``power``,
``slack`` and ``clocks`` checks on it, which repeat run 016's figures exactly, to split its power. Run 018 lays
out the gated RTL of b60815a with the flow of f3f6430 by ``make route-eco`` in a working folder and runs some of
sign-off's checks with ``--only``. Run 019 is one ``make signoff`` from a clean clone of a85e525, the release run of
release 1.2; its ``--record`` wrote ``runs/signoff.csv``. Run 020 is one ``make signoff`` from a clean clone of
cb61b4b, the last commit before its record, with the flow files of a85e525: it ended with exit 0, every part
passing, and gave the same layout and figures as run 019, so ``runs/signoff.csv`` is unchanged. Run 021 measures the clock tree of run 020's base (padding, gate and buffer stage delays, register
clusters) with three new scripts, and builds nothing. Run 022 tries the clock tree by plan of release 1.3 at the clock tree stage on
run 020's placement, in trials from the working tree; its rows give the estimate at the tree stage of trial 10 (the
script of e62e57a) and trial 16 (the script of 3327e4b) and the overflow of their global routing. Run 023 is one ``make signoff`` of
77f1931 from a clean clone, with trial 10's tree: both revisions failed on one capacitance pin (300.1 fF) and one LVS
short that Magic's merging of two ``Via1`` cuts 0.22 um apart made, and drew 27.35 mW. Runs 024 and 025 are the same
of 3327e4b and a54871a: their bases pass sign-off at 27.86 mW, and their ECO revisions failed on capacitance (and run
024's on setup). Run 026 repeats run 025's ECO revision with the ECO fix of ab9f359 and 1de0276 (record 024). Run 027 is one ``make signoff`` of 8588316 from a clean clone: exit 0,
both revisions signed off with the figures of runs 025 and 026, and its ``--record`` wrote the same
``runs/signoff.csv``; it is the release run of 1.3. Run 028 measures run 025's skew by stage and tries delay cells on
light stages at the tree stage and global route (trial 2's row). Run 029 is one ``make signoff`` of 805de8e, which
carries that change, from a clean clone: skew 0.450 ns at slow, but LVS failed on a ``Via1`` cut pair that Magic
merges and the ECO revision missed setup; ac83d9b takes the change back (record 027). Run 030 is one ``make signoff``
of 66cdade (the four RTL repairs) from a clean clone: its base failed one capacitance pin (331 fF) and the crossing
entry's name of the ring side's core-down flag, and it was stopped during DRC. Run 031 began as a clean clone of
a727f8a, moved to dd793b7 during detailed routing; its base failed one slew pin (2.594 ns) and it was stopped during
DRC. Run 032 is ``make signoff`` of f1355bf in run 031's build, from the second timing round on; both revisions pass,
and it is the release run of 1.3.1 (record 030). Runs 030 and 031 left no report, so their slack columns say only
what their sign-off printed. Run 033 is ``make signoff`` of 1cb9191 (antenna diodes at the SRAMs, fixed at
the floorplan) in a build folder made empty that day; its base passed every sign-off check that it reached and was
stopped in DRC, and its ECO revision failed setup (record 033). Run 034 is ``make signoff`` of a6244bf (the diodes at global
route) in run 033's build, whose stages from the floorplan on were built again; its base failed sign-off on two
slew pins and its ECO revision passed. Run 035 is ``make signoff`` of 8e0480c (a check after every late buffer
round of the second timing round) in the same build, from the second timing round on; both revisions pass, it is
the release run of 1.3.2, and ``runs/signoff.csv`` holds its figures (record 033).
