Run 021: the clock tree of release 1.2 measured
===============================================

Release 1.3 rebuilds the tree of ``clk_core`` from a plan, and this run measures the tree that it replaces. It
takes the base database of run 020 and sign-off's extracted parasitics of that run, and answers three questions.
How much capacitance and power do the delay chains of the 1.2 tree cost? How much later than a buffer is a clock
gate that drives a stage of leaf buffers, at each corner? Where do the registers of ``clk_core`` lie, by pin channel
and by region, and how far do the banks of each clock gate spread? Nothing was built or signed off, and no flow
file changed.

What was run
------------

The inputs are the folders of run 020's clean clone of cb61b4b, whose ``build/`` was
``/var/cache/seaside-acr/rel21_build``. That is ``build/flow/results/6_final.odb`` (routed base), ``5_place.odb``
(placed, before the tree) and sign-off's ``build/signoff/acr/parasitics/*.spef``. The tools are OpenROAD 26Q2 and
OpenSTA 3.1.0, on 4 threads, from a checkout at 3d26b2a. The three scripts are new in ``scripts/``, and each was run
once from the checkout with the variables that the Makefile exports from ``flow/settings.mk`` (``THREADS=4``,
``PLATFORM_DIR``, ``MACRO_HALO``, ``STD_LIB_*``, ``SRAM_LIBS_*`` and ``CORNER_*``), set by hand since no make target
calls them yet::

   PADDING_ODB=$RUN020/flow/results/6_final.odb PADDING_SIGNOFF=$RUN020/signoff/acr \
     PADDING_REPORT=padding_typ.txt openroad -no_init -no_splash -exit scripts/clock_padding.tcl
   STAGE_WORK=stages STAGE_REPORT=stage_delays.txt sta -no_splash -exit scripts/clock_stage_delays.tcl
   CLUSTER_ODB=$RUN020/flow/results/5_place.odb CLUSTER_REPORT=clusters.txt \
     openroad -no_init -no_splash -exit scripts/register_clusters.tcl

``clock_padding.tcl`` takes the corner from ``CORNER`` (``typ`` unless set) and was also run with ``slow`` and
``fast``. ``register_clusters.tcl`` was also run on ``6_final.odb`` and gave the same counts, with centres within
1 um, since detailed placement after the tree moves registers only slightly. The reports are kept as
``runs/021_clock_padding.txt`` (typical corner), ``runs/021_stage_delays.txt`` and
``runs/021_register_clusters.txt``.

Padding in the tree
-------------------

``clock_padding.tcl`` walks the tree from the ``clk_core`` pin and gives every net one class, in this order. A net
driven by a clock gate is a gate output. A net that drives a register clock pin is a leaf. A net with no register,
gate or SRAM below it is a dead branch. A net with only SRAM clock pins below it belongs to an SRAM branch. A net
driven by a delay buffer is padding. A delay buffer here is one of three kinds. The tree builder's delay buffers are
named ``delaybuf_*``. The flow's branches, hung on a tree node chosen for its arrival (gates, late leaves and
SRAMs), are named ``*_clock_buffer_*`` and ``*_clock_delay``. A tree builder stage whose only load is one clock cell
also counts, since it fans nothing out. Padding with a gate below it is gated-branch balance, and padding with only
registers below it is a free branch. Every other net fans out and is trunk. Power is C·V²·f at 1.2 V and 115.2 MHz
with every net switching each cycle, as in the clock table of run 020, so the gated classes are an upper bound.

The totals repeat the clock table of run 020 exactly (2,425 nets, 6,767 register sinks, 45.3 pF of wire, 58.2 pF of
pins, 17.18 mW). At the typical corner:

==================================  =====  ===============================  =======  ======  =====
Class                               Nets   Driving cells                    Wire pF  Pin pF  mW
==================================  =====  ===============================  =======  ======  =====
Padding, gated-branch balance       187    186 ``buf_16``, 1 ``buf_8``      4.62     2.88    1.245
Padding, SRAM branch                56     47 ``buf_16``, 4 ``buf_8``,      2.00     0.78    0.461
                                           5 ``buf_4``
Padding, free branch                10     10 ``buf_16``                    0.34     0.17    0.083
Dead branch                         24     15 ``buf_16``, 9 ``buf_8``       0.29     0.24    0.088
Trunk above the gates               162    133 ``buf_16``, 28 ``buf_8``,    5.82     7.00    2.126
                                           the pin
Trunk inside gated subtrees         331    331 ``buf_16``                   8.36     21.96   5.031
Gate output                         148    148 ``slgcp_1``                  0.22     2.74    0.491
Leaf, free (1,539 registers)        311    296 ``buf_8``, 15 ``buf_16``     4.23     5.40    1.598
Leaf, gated (5,228 registers)       1,196  854 ``buf_16``, 342 ``buf_8``    19.46    17.03   6.053
==================================  =====  ===============================  =======  ======  =====

Padding costs 10.8 pF and 1.79 mW on 253 buffers, of which 7.5 pF and 1.25 mW balance the gated branches and
2.8 pF and 0.46 mW are the twelve SRAM branches. By origin, 80 of the tree builder's 95 ``delaybuf_*`` cells
account for 2.6 pF, the flow's 161 branch buffers for 7.7 pF and 12 single-load tree builder stages for 0.5 pF. The
24 dead branches, which hold the other 15 ``delaybuf_*`` cells, cost another 0.53 pF and serve nothing. The flow's
branch step moves a pin to a new driver and leaves the old driver in place, which fits these nets, but the history
of each one was not traced.

Levels 0 to 13 do carry 11 registers and 23.5 pF, as the plan of release 1.3 says, but only 8.3 pF of that is
padding by this rule. The rest is trunk above the gates (4.8 pF), the upper stages of the gated subtrees (8.8 pF),
dead branches, gate outputs and ten leaves. The larger cost lies in the gated subtrees. Every gate drives a single
``buf_16``. In 123 banks that buffer drives the leaves, in 24 one to three more stages follow, and in one six more.
These stages take 30.3 pF, 22.0 pF of it in pins, and the gated leaves, 854 of them on ``buf_16``, take 36.5 pF. The
sums at the slow and fast corners (105.1 and 103.0 pF) differ from the typical one only by the extraction's scaling
and the views' pin capacitance.

Gate against buffer
-------------------

``clock_stage_delays.tcl`` writes a small netlist and times it in OpenSTA with the kit's Liberty views alone, one
corner a run. Each case is a driver (``sg13g2_slgcp_1`` with GATE at 1 and SCE at 0 by case analysis, or
``sg13g2_buf_1`` to ``buf_16``) driving 20 or 50 fF of wire and 1, 4 or 8 leaves of ``buf_4`` or ``buf_8``. Each
leaf drives 6 or 8 ``sg13g2_sdfrbp_1`` clock pins and 3.5 fF of wire a pin, the mean leaf wire of the routed tree
above. The design's ``sg13g2_sdfrbpq_1`` has the same clock pin capacitance within 0.01 fF. The clock enters each
driver with 100 ps of slew and the rising edge is timed, with lumped wires and no derate. For ``buf_8`` leaves of
6 registers and 20 fF on the driver's net, in ps:

======  ======  ==========  ==========  ==========  ===========  ===========  ===========  =============
Corner  Leaves  ``slgcp``   ``buf_1``   ``buf_8``   ``buf_16``   Gate less    Gate less    Gate's slew
                                                                 ``buf_1``    ``buf_8``    at leaves
======  ======  ==========  ==========  ==========  ===========  ===========  ===========  =============
slow    4       637.8       598.4       294.6       266.7        39.4         343.2        355.8
slow    8       837.9       799.2       330.2       284.7        38.8         507.8        570.8
typ     4       420.6       394.1       200.9       183.5        26.5         219.7        240.4
typ     8       554.6       528.6       224.2       195.2        26.0         330.4        389.8
fast    4       284.8       266.9       142.6       131.8        17.8         142.1        163.0
fast    8       373.9       356.6       157.8       139.5        17.4         216.1        266.8
======  ======  ==========  ==========  ==========  ===========  ===========  ===========  =============

The gate stage alone takes 395 ps at the slow corner into four ``buf_8`` leaves against 162 ps for a ``buf_8``,
close to the 0.36 and 0.16 ns of the release 1.3 plan. Over all 24 loads of the table the gate is later than a
``buf_8`` driver by 184 to 645 ps at slow, 115 to 416 ps at typical and 69 to 270 ps at fast, so a gap that is
balanced at one corner is not balanced at the others. The gate's output stage behaves as a ``buf_1``. Its slew at
the leaves equals the ``buf_1``'s within 2.3 ps, and it is later by 38.3 to 40.6 ps at slow, 25.7 to 27.0 ps at
typical and 17.0 to 18.5 ps at fast, whatever the load. A gate that drives 4 or 8 leaf buffers puts 156 to 511 ps of
slew on their inputs at the typical corner, against the 150 ps limit on clock slew. Of the cases timed, only one
leaf on 20 fF stays under it (108 ps on a ``buf_4`` leaf, 129 ps on a ``buf_8``). The leaf restores the edge, so the
register pins see at most 79 ps at typical in every case (121 ps at slow).

Register clusters
-----------------

``register_clusters.tcl`` walks ``clk_core`` through buffers and gates to every register clock pin. It puts each
register in the pin channel that holds it, found by ``pin_channels`` of ``flow/channel_nets.tcl``, or else in one
of 4 x 3 tiles over the box of the registers outside the channels (885.8 to 2,897.5 um in x, 247.6 to 1,385.4 um
in y, tiles of 502.9 x 379.3 um). Tile 0,0 is the south-west one.

=========================================  =====  =====  ====  ================  =====================================
Cluster                                    Sinks  Gated  Free  Centre (um)       Main units
=========================================  =====  =====  ====  ================  =====================================
channel ``u_ring_bank0`` / ``bank1``       132    110    22    395.1, 226.5      ``u_ring``
channel ``u_ring_bank2`` / ``bank3``       129    107    22    403.0, 741.8      ``u_ring``
channel ``u_ring_bank4`` / ``bank5``       136    114    22    394.2, 1254.9     ``u_ring``
channel ``u_cand_ram0`` / ``ram1``         101    98     3     2431.8, 1590.3    ``u_search``
channel ``u_score_ram0`` / ``ram1``        75     73     2     2699.8, 1069.4    ``u_search``
tile 0,0                                   745    558    187   1174.1, 448.9     ``u_acc``, ``u_carrier_nco``
tile 0,1                                   326    187    139   1191.0, 745.0     ``u_ring``, ``u_acc``, ``u_mixer``
tile 0,2                                   76     14     62    1136.6, 1167.7    ``u_ingest``, ``u_ring``
tile 1,0                                   931    764    167   1631.8, 440.1     ``u_code_nco``, ``u_acc``
tile 1,1                                   734    299    435   1662.9, 807.4     ``u_sequencer``, ``u_acc``
tile 1,2                                   995    895    100   1654.1, 1182.1    ``u_search``, ``u_ring_port``
tile 2,0                                   715    548    167   2164.2, 476.8     ``u_xprod``, ``u_cordic``
tile 2,1                                   745    655    90    2113.1, 831.2     ``u_search``, ``u_top8``
tile 2,2                                   377    326    51    2103.2, 1136.4    ``u_search``
tile 3,0                                   529    468    61    2621.2, 475.0     ``u_cordic``, ``u_xprod``, ``u_results``
tile 3,1                                   19     12     7     2501.5, 700.4     ``u_cordic``
tile 3,2                                   2      0      2     2446.1, 1022.5    ``u_ingest``
=========================================  =====  =====  ====  ================  =====================================

The five pin channels hold 573 of the 6,767 registers. The rest lie in the middle of the core between the ring
column and the search column, 4,744 of them in the two southern rows of tiles. The eastern tiles of the two upper
rows overlap the score RAMs and hold 21 registers. Of the 148 clock gates, 16 serve at most 8 registers, 115 serve 9
to 48, 10 serve 49 to 64 and 7 serve more than 64: ``u_search.u_search_gate`` (726 registers over 1,157 x 1,187 um),
``u_xprod.u_xprod_gate`` (599), ``u_cordic.u_cordic_gate`` (454), the two NCO rate gates (128 and 127),
``u_mixer.u_mixed_gate`` (96) and ``u_regs.u_regs_gate`` (67). The registers of each ring capture gate spread over
1,095 to 1,413 um in x, from inside their channel to well beyond its open end. The file lists every gate with its
unit, register count, centre, box and the mean and largest distance of its registers from their centre.

Bad inputs
----------

Each script stops with exit 1 on a missing input. ``clock_padding.tcl`` with a sign-off folder that has no
parasitics stopped on ``parasitics/typ_1p20V_25C.spef is missing``. ``clock_stage_delays.tcl`` with
``STD_LIB_FAST`` pointing to no file stopped on ``no_such.lib is missing`` before it wrote anything.
``register_clusters.tcl`` with a missing database stopped on ``no_such.odb is missing``, and on ``4_pdn.odb``, before
placement, on ``channel u_ring.u_ring_bank0 / u_ring.u_ring_bank1 holds no register``. Each script
also stops when a class, case or cluster comes out empty, when fewer than 90% of the clock nets have extracted wire,
or when a corner's run gives fewer cases than the netlist holds.

Weaknesses
----------

The padding rule leans on the names that the flow of release 1.2 gives its delay buffers and branches, so it holds
for this tree and not for the tree of release 1.3. The stage delays use lumped wire, a fixed 100 ps input slew and
no OCV derate, so they rank the drivers but are not the tree's extracted delays. The power column counts every net
as switching each cycle, which overstates the gated branches on the workload. Sign-off's clock group of 18.07 mW
also holds the cells' internal power, so the two figures are not the same quantity. The clusters count registers
only. The 12 SRAM clock pins are counted but not placed in clusters.
