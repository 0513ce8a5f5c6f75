Run 023: the plan's tree of trial 10, routed and signed off
===========================================================

This run takes the clock tree by plan as it stood at commit 77f1931 (trial 10 of run 022) through the whole flow:
one ``make signoff`` from a clean clone, as a release run would be made. Both revisions fail sign-off on two items,
one capacitance pin at 300.1 fF and one LVS short. Everything else passes, power on the workload included, and the
run gives the first routed figures of the new tree.

What was run
------------

A clean clone of 77f1931 at ``/var/cache``, with ``build/`` linked to an empty folder, an empty ``HOME`` and the
locked files beside the checkout, ``make signoff`` on 8 threads. It started at 15:51 and ended after 174 minutes
with exit 2. For most of that time the machine also ran the clock tree trials 12 to 18 of run 022, and from 17:11
the runs 024 and 025, so its time says little.

Results
-------

``signoff run``::

   SIGNOFF FAIL acr (not signed off): 27 passed; failed: lvs, electrical
   SIGNOFF FAIL acr_eco (not signed off): 28 passed; failed: lvs, electrical

====================================  =====================  =====================  =====================
Item                                  Run 020 (1.2), base    Run 023, base          Run 023, ECO revision
====================================  =====================  =====================  =====================
power on the workload, typical        37.96 mW               27.35 mW               27.41 mW
clock group / clock tree cells        18.41 / 18.07 mW       7.90 / 7.42 mW
insertion / skew, slow                2.778 / 0.510 ns       2.329 / 0.511 ns       2.334 / 0.512 ns
insertion / skew, typical             1.788 / 0.357 ns       1.475 / 0.323 ns       1.478 / 0.323 ns
insertion / skew, fast                1.244 / 0.270 ns       0.984 / 0.204 ns       0.986 / 0.204 ns
clock slew (sign-off)                 138.0 ps               115.9 ps               115.9 ps
setup, slow                           +0.110 ns              +0.110 ns              +0.110 ns
hold, fast                            +0.005 ns              +0.062 ns              +0.062 ns
``clk_core`` wire + pin capacitance   45.3 + 58.2 pF         33.3 + 36.8 pF
capacitance a register sink           15.3 fF                10.4 fF
``clk_core`` nets                     2,425                  2,006
====================================  =====================  =====================  =====================

The ECO revision's ``frozen`` check passes (base layers, clock tree, pins and outline 0 changes), ECO 1 and ECO 2
add and move no cell (1 and 89 spares reconnected), and the ECO 2 proof passes. The project's checks pass on both
revisions: clock report at every corner, leaf check (746 leaves near the late-change units at 6 registers or
fewer), spare checks, floorplan check, scan flush of the ten chains on the netlist with the 85 gate clones, and the
four-state reset run, each bad input failing as it must.

The two failures
----------------

- ``electrical``: ``u_ingest.pack_word[57]_reg/Q`` at 300.1 fF against 300 fF at the slow corner, in both modes and
  both revisions. In run 020 the same pin read 281.3 fF. The flow's second routed round mends a driver over its
  limit with a buffer beside it, but on its own extraction this pin stood under the limit, and the last reroute
  added the rest. Commit a54871a makes that round also mend every register and gate output within 10% of 300 fF.
- ``lvs``: one short between ``_37980_`` and ``_38107_``, the B and C inputs of ``_78317_`` (``sg13g2_nor3_1``).
  Each net reaches its pin through a ``Via1`` cut, and the two cuts stand exactly 0.22 um apart, which the kit's
  rules allow and the router accepted. The kit's Magic extraction rules, which sign-off's LVS uses, grow each
  ``Via1`` to ``Via4`` cut by 5 nm and merge cuts whose gap closes, so the two cuts become one contact. KLayout's
  net trace of the GDS keeps the nets apart. A probe of the routed DEF with that merge rule (a KLayout script run
  from ``/tmp``, not committed) finds this one pair and no other, and none in four kept builds of earlier runs (run
  020 among them), whose LVS passed. Moving the C pin's cut 35 nm along the pin cleared it in a clip extracted with
  Magic; that edit was not taken further. The same probe finds no such pair in the routed bases or ECO revisions of runs 024 and 025.

The power limit of 35.0 mW is met with 7.6 mW to spare: the tree draws 7.42 mW against 18.07 mW, and the sequential
and logic groups stay as they were. The skew at the slow corner, 0.511 ns, misses the aim of 0.50 ns; the tree stage
read 0.445 ns, so routing and the repair rounds added 66 ps. Run 022's trials 12 to 16 were made for that spread.
