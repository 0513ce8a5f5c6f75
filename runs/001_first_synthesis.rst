001 and 002: first synthesis and the choice of TAPS
====================================================

The first synthesis of the whole RTL, at the planned TAPS = 10, mapped to the slow-corner library with a
delay-oriented ABC script, gave far more cells than the plan's 32,000. The flow's report:

::

   Flat netlist acr: 42157 cells without buffers, 47200 ABC buffers, 1074527 um2 of cells with buffers

The per-unit count, from a hierarchical mapping of each module, put the excess in the search (8,463 against
an estimate of 5,500) and the cross product with CORDIC (5,454 against 3,500). The dot product of one
candidate-satellite term a cycle needs three 16 x 16 multiplies, which the estimate had not counted.

The plan sets TAPS within 6 to 12 so that the design comes nearest 32,000 cells. Each pair of taps costs
about 630 cells in the accumulators and crossbar, so TAPS = 6, the smallest accepted value, was chosen.
Throughput does not depend on TAPS, and the model's cases were regenerated with every channel's prompt
inside the six-tap window. The ABC buffers were then removed after mapping. Run 002, at TAPS = 6:

::

   u_acc[*].u_tap     acr_tap_accumulator     24     3576
   total                                            32041
   Flat netlist acr: 38771 cells without buffers, 11059 ABC buffers, 716342 um2 of cells with buffers

===============================  ==============  ===========
Figure                           TAPS = 10       TAPS = 6
===============================  ==============  ===========
per-unit total (hierarchical)    35,000 (est.)   32,041
flat, without buffers            42,157          38,771
cell area with buffers (um2)     1,074,527       716,342
===============================  ==============  ===========

The flat figure stays 21% above the plan. It is well inside the size limit of the specification (1.5 times
64,000), and the floorplan was sized from it, but the difference from the hierarchical count is not yet
explained. The hierarchical count at TAPS = 10 is an estimate from the RTL engineers' unit syntheses, not
from the flow.
