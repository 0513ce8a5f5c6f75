Specification
=============

``acr`` is the attitude correlator of a dual-antenna GNSS heading receiver. The chip's tracking engine follows
antenna A and steers the replicas of this block through the aiding link. The block buffers the 2-bit samples of both
antennas, correlates up to 32 L1 C/A channels one at a time, and forms for each channel and tap the product of A and
the conjugate of B. Because the data bit cancels in that product, its phase, summed over an epoch of up to 10 ms, is
the carrier phase of B against A. A search then scores 1,024 candidate baselines against the measured phases and
reports the best eight and a best candidate that is held across searches.

The block is built in IHP SG13G2 as one flat level of about 40,500 cells and 12 SRAM macros. What you see at the
ports and registers is defined in :doc:`interface`, and the numbers that the data path computes in :doc:`datapath`.

Clocks, resets and modes
------------------------

The block has three clocks, which are asynchronous to each other (see :doc:`interface`, Clocks and resets, for their
periods). The core clock ``clk_core`` runs at six times the sample rate. A sample therefore takes six core cycles
and a word of eight samples takes 48. ``clk_smp`` clocks only the sample capture and the write side of the sample
FIFO, and ``clk_ring`` clocks only the register ring framing. Everything else runs on ``clk_core``.

Each domain has its own active-low reset, asserted asynchronously and released through ``acr_reset_sync``, a
two-stage synchronizer in that domain. A reset never reaches a running flop of another domain directly. Every flop
is reset only by the synchronized reset of its own domain, and a crossing learns of a reset on its other side from a
state flag of that side, taken through a two-stage ``acr_sync``. A crossing stays idle while either side is in reset.
The sample FIFO and the register ring port are the only crossings (see `Sample ingest`_ and `Register ring port`_).
The behaviour that follows at the ports is given in :doc:`interface`.

================  ===========  =============  ============================================================
Mode              ``scan_en``  ``scan_mode``  Operation
================  ===========  =============  ============================================================
``func``          0            0              Normal operation at the clock periods of the interface.
``shift``         1            1              All three clocks run at 40 ns (25 MHz). The scan chains
                                              shift, the reset synchronizers pass their reset pins
                                              straight through, and the clock gates are open.
================  ===========  =============  ============================================================

The constraints are written for each mode, and the port budgets of both modes are listed in :doc:`integration`.

Data flow and units
-------------------

Data flows from west to east. Samples from both antennas enter on the west edge, cross into the core domain
through a small FIFO and are packed eight to a 64-bit word into a ring of six SRAMs. Once a 0.5 ms segment is
complete in the ring, the correlator reads it once for each channel, one word a cycle. The sums of each channel pass
through the context memory between its two segments of a millisecond. At the end of each millisecond the
rounded sums go to the cross product, which adds A times the conjugate of B into a 10 ms memory. After the last
millisecond of an epoch a CORDIC turns the sum of each tap into phase and magnitude, the results link sends a record
for each channel, and the search scores the candidates from the measured phases.

This is the sequential multi-tap correlator of the reference (Software-Aided Sequential Multi-Tap Correlator for
Fast Acquisition, section IV). One carrier NCO, one code generator and one set of tap accumulators serve the
channels in turn, and the state of each channel is stored between its turns. That scheme needs a processing
rate of C x f\ :sub:`s` sample-channels a second (section III.B of the same document). Here 32 channels at
19.2 MS/s need 614.4 million. Eight samples a core cycle give 921.6 million, which leaves a third of the core
cycles unused.

==============  ==============================================  ================================  =======
Unit            Modules                                         Function                          Cells
==============  ==============================================  ================================  =======
sample ingest   ``acr_sample_ingest``                           capture, FIFO, packing            600
ring            ``acr_ring``                                    six banks, write deferral,        2,500
                                                                read capture, bank mux
carrier         ``acr_carrier_nco``, ``acr_carrier_mixer``      NCO, sine and cosine table,       3,000
                                                                16 complex mixers
code            ``acr_code_nco``, ``acr_code_gen``,             C/A generator, code window,       2,500
                ``acr_lag_crossbar``                            taps of both antennas
accumulate      ``acr_tap_accumulator`` (4 x ``TAPS``)          adder tree and accumulator for    7,000
                                                                each antenna, arm and tap
context         ``acr_context``                                 snapshot, partial sums and NCO    3,500
                                                                state through the context RAM
cross product   ``acr_xprod``, ``acr_cordic``                   A times conjugate B, 10 ms sums,  3,500
                                                                CORDIC
search          ``acr_search``, ``acr_top8``                    line-of-sight flops, scores,      5,500
                                                                top eight
control         ``acr_sequencer``, ``acr_aiding_rx``,           segment and epoch timing, links,  3,500
                ``acr_results_tx``, ``acr_ring_port``,          register ring and register bank
                ``acr_regs``
wrappers        ``acr_sram_512x64``, ``acr_sram_512x32``,       kit macros and cells
                ``acr_clock_gate``, ``acr_sync``,
                ``acr_reset_sync``, ``acr_tie``
==============  ==============================================  ================================  =======

The cell counts are the plan's estimates for ``TAPS`` = 10 and add up to 31,000 to 33,000. ``TAPS`` moves the size
most. The first synthesis counted the cells of each unit, and ``TAPS`` was then set within 6 to 12 to come nearest
32,000. At ``TAPS`` = 10 the flat netlist had 42,157 cells without buffers, because the search (8,463 cells) and the
cross product with CORDIC (5,454) came out well above their estimates. ``TAPS`` is therefore 6, the smallest
accepted value, which gives 32,041 cells counted unit by unit and 38,771 in the flat netlist (run 002 in
``runs/``). The planned size is therefore about 40,500 cells at ``TAPS`` = 6, which the later RTL changes of the
ring channels brought the flat netlist to (40,458 without buffers in run 008), in place of the first estimate of
32,000. Throughput does not depend on ``TAPS``.

Sample ingest
~~~~~~~~~~~~~

The four 2-bit sample inputs are captured in a register next to their pins on ``clk_smp``. A 32-bit counter numbers
the samples as :doc:`interface` (Sample numbering) describes. Each sample then enters an 8-entry asynchronous FIFO
of 8-bit entries. The write pointer crosses to the core in Gray code through ``acr_sync`` and one more register. On
the core side, eight samples are packed into a word for the ring.

No read pointer crosses back, and the writer has no full flag. The core reads each entry within a few core cycles
of its pointer crossing, six times faster than samples arrive. An entry is read within five core cycles of its
write, before the next sample comes six cycles later, so at most one entry is in use.

A reset of either domain clears both sides of the FIFO. Besides the write pointer, only the state of each side
crosses to the other, through a two-stage ``acr_sync``. The write side sees whether the read side is running, and
holds its pointer at zero and writes nothing while it is not. The read side sees whether the write side is clear and
whether it is writing, and it stops and returns to clear when it sees the write side clear. The write pointer passes
one stage more than the flags of the write side, so the clear arrives no later than a pointer that jumped back to
zero and a torn Gray value is never used. The read side starts running once it has seen the write side clear, and
the write side then starts at the next sample whose number is a multiple of 64. It latches that number, which the
core reads as ``RESTART_COUNT`` once the start has crossed. A write of 1 to ``CONTROL.restart`` stops the read side
as a core reset would. This is how the tracking engine and the block agree on the time of each sample after a reset.

Ring
~~~~

The ring holds 512 rows of six words in banks ``u_ring_bank0`` to ``u_ring_bank5``. Words go to the banks in
rotation, as :doc:`datapath` (Samples, words and segments) defines, and counters keep the bank and row without a
divider. A segment is a whole number of rows and always starts in bank 0, which is why ``SEG_ROWS`` counts rows
and not words.

The writer fills one word in 48 core cycles. The correlator reads one bank a cycle in rotation. A write that meets
the read bank waits one cycle in a holding register, and in that cycle the reader has moved to the next bank. Reads
never wait. Each bank has its own read capture register next to the macro, and a bank mux then selects the word. A
word arrives at the correlator three cycles after its read request.

The ring holds 3,072 words, which is 24,576 samples or 1.28 ms. A full segment is 1,200 words. The writer reaches
the first word of segment k again 1,872 words after segment k is complete, which is 14,976 samples. A segment
therefore stays intact for 0.78 ms after it is complete. Its processing starts at once and takes the 32 slots of
`Throughput`_, 0.33 ms, and so ends 0.45 ms before the first word is overwritten. Both figures only improve for
shorter segments.

Correlator pipeline
~~~~~~~~~~~~~~~~~~~

One word a cycle passes through these stages:

1. bank read request, read and capture next to the macro
2. bank mux into the word register
3. carrier phases of the eight samples, sine and cosine table, and 16 complex mixers
4. code window of 20 half-chips and the lag crossbar
5. code mixing and an 8-input adder tree for each antenna, arm and tap
6. accumulate

The carrier phase, the code phase and the 4 x ``TAPS`` accumulators are the only one-cycle loops. The eight sample
phases are formed as P + k x C from the multiples k x C, which are computed when the state of the channel is loaded,
so the loop holds a single 32-bit add. The code window is formed from the generator state for each word, as
:doc:`datapath` (Code generator and lag crossbar) defines, and the crossbar needs no shift register. The same
carrier serves both antennas, and the taps of antenna B use the code phase plus the delay of the channel.

The 16 mixed samples and the code window are broadcast to 4 x ``TAPS`` adder trees in each cycle. This is the
densest wiring in the block, and the trees and accumulators are placed in the middle of the core next to the
mixers.

Context
~~~~~~~

Each channel owns 16 rows of ``u_context_ram``, and 32 channels use all 512. Channel c has rows 16c to 16c + 15.

=================  ============  ==================================================
Row                Bits          Content
=================  ============  ==================================================
0 to ``TAPS`` - 1  ``[15:0]``    partial sum AI of tap t = row
                   ``[31:16]``   partial sum AQ
                   ``[47:32]``   partial sum BI
                   ``[63:48]``   partial sum BQ
12                 ``[31:0]``    carrier phase
                   ``[63:32]``   carrier rate
13                 ``[31:0]``    code phase fraction
                   ``[60:32]``   code rate
                   ``[63:61]``   delay of antenna B's taps
14                 ``[9:0]``     G1 register of the reference chip
                   ``[19:10]``   G2 register of the reference chip
                   ``[20]``      parity of the reference half-chip
15                 ``[63:0]``    pending aiding word, as received
=================  ============  ==================================================

Unused bits are written as 0. The pending flags are 32 flops outside the memory. The layout holds over the whole
range of ``TAPS``, because the partial sums always end below row 12:

============  ===============  ================
``TAPS``      Partial rows     Free rows
============  ===============  ================
6             0 to 5           6 to 11
10            0 to 9           10 and 11
12            0 to 11          none
============  ===============  ================

A channel switch costs no cycles. A channel tag travels down the pipeline with each word, and the accumulators
start each slot at zero. At the end of a slot the accumulators are copied to a snapshot bank, and the next slot
starts in the following cycle. During the slot of channel c, the context port serves these accesses:

- reads of rows 12 to 15 of channel c + 1 (prefetch)
- writes of rows 12 to 14 of channel c - 1, whose NCO and code state is final
- in the first segment of a millisecond, writes of the snapshot of channel c - 1 as partial sums into its rows 0
  to ``TAPS`` - 1
- in the second segment, reads of those partial sums, which one shared adder adds to the snapshot before the
  rounded dump goes to the cross product, one tap a beat and at most one beat every four cycles

That is 7 + ``TAPS`` accesses in a slot of at least 300 cycles (the slot at the smallest ``SEG_ROWS``). The port is
free for most of each slot and also takes the aiding words. An aiding word waits in the skid register of
``acr_aiding_rx`` until the port is free, and lands in row 15 with its flag set.

With one or two active channels, the write-back of the last channel of a segment and the prefetch for the first
channel of the next segment meet on the same channel. The prefetch for the first channel of a segment is therefore
made just before its slot. By then the idle time between segments, at least a third of the segment period, has
passed and the last write-back is done.

The millisecond boundary of a channel is the start of its slot in the first segment of a millisecond, and the
pending word is applied there. Row 15 is read just before that slot, late enough to meet the timing rule of the
aiding link in :doc:`interface`. The flag is cleared in the cycle in which row 15 is read, and a word that is
written later waits for the next boundary.

After a core reset the whole memory is cleared, one row a cycle, while ``STATUS.init_busy`` is 1.

Cross product and CORDIC
~~~~~~~~~~~~~~~~~~~~~~~~

``acr_xprod`` takes each dump beat, forms re and im with one shared, pipelined multiplier over four cycles and
adds them into ``u_xprod_ram`` at row 16c + t. The row is read, and the sums are written back in two masked writes,
first the lower halves of re and im and then, at most two cycles later, the upper halves with their carries. A
32-bit add in one cycle would not fit the period at the slow corner. Beats are at least four cycles apart, and one
accumulation is in flight at a time. The rows from ``TAPS`` to 15 of each channel are free, and they hold the
records of the frame under assembly until the frame is sent. Accumulation has priority over record reads.

After the last dump of a channel in an epoch, a vectoring CORDIC turns the sum of each tap into magnitude and phase,
and the strongest tap is picked. The CORDIC runs two taps in turn through an operand stage and an adder stage, so
each iteration takes two cycles but two taps advance together. A channel's result is ready 122 cycles after its
last dump beat at ``TAPS`` = 6 (224 at ``TAPS`` = 12), within the shortest slot of 300 cycles. So a channel is
finished before the beats of the next one arrive. The strongest tap's phase goes to the search slots that ``SLOT_MAP`` assigns to the channel.

Search
~~~~~~

The search runs once per epoch, after the CORDIC has finished the last channel and unless ``CONTROL.search_hold``
is 1. Candidates are the outer loop and search slots the inner one. For each candidate the baseline is read once
from ``u_cand_ram0`` or ``u_cand_ram1``. Each cycle then takes one slot through the dot product with its
line-of-sight vector, the wrap of the residual, the cosine table and the score add, which is a one-cycle loop. After
the last slot the score is written to ``u_score_ram0`` or ``u_score_ram1`` and offered to ``acr_top8``, whose
insert is also a one-cycle loop. The 16 line-of-sight vectors and the slot map are flops behind a clock gate.

While the search runs, ``STATUS.search_busy`` is 1 and the register bank refuses accesses to the search memories
and flops (see :doc:`interface`, Where requests meet). A host that changes satellites sets ``search_hold`` first, so
a search never mixes old and new satellite data.

After the top list is complete, the search reads the previous best candidate's new score through the capture
register of the score memory and applies the best-candidate rule of :doc:`datapath`. The margin of that rule comes
from eight kept tie cells in this revision (see `Late changes`_).

Register ring port
~~~~~~~~~~~~~~~~~~

``acr_ring_port`` passes every byte through a line of 13 ``clk_ring`` stages, which drops a frame that an idle
cycle cuts short. When the last byte of a frame for node 10 that nobody has served comes in, the ring side holds the
request and hands it to the core with a toggle. The core makes the register access and answers with a toggle of its
own, and the ring side puts the served bit and any read data into the frame as it leaves the line. Each toggle
crosses through an ``acr_sync`` and one more register, three stages in all.

The core announces that it is up with a flag that crosses to ``clk_ring`` through ``acr_sync``, and the ring side
returns a flag that shows the core down, also through ``acr_sync``. The toggles take one stage more than these
flags, so a toggle that a reset cleared never arrives before the news of that reset. After a core reset the up flag
rises only once the ring side has seen the core down, so a core reset of any length reaches the ring side. While the
ring side sees the core down, it serves no frame and drops a request in flight, whose frame leaves unchanged. The
ring side shows the core down from its own reset until its synchronizer has run again, so the core takes no
request while the ring side is in reset. An access already passed to the core completes there.

Word widths
~~~~~~~~~~~

The widths follow the rule of the acquisition-methods comparison (Resource and Performance Comparisons for
Different Acquisition Methods, section V.B), that a sum of N values of b bits needs b + log2 N bits. Applied to the
largest magnitude M of the values, the sum needs the bits of N x M and a sign. Because a mixed value is at most 3 in
magnitude rather than 4, the partial sums come out one bit narrower than b + log2 N.

==========================  =========================  ===================  =======  ====================
Quantity                    Terms                      Largest magnitude    Bits     Reason
==========================  =========================  ===================  =======  ====================
mixed sample                1                          3                    3        -3 to +2 truncated
slot partial sum            9,600 samples              28,800               16       below 2\ :sup:`15`
1 ms sum                    19,200 samples             57,600               17       below 2\ :sup:`16`
dump                        1 ms sum, 3 LSBs rounded   7,200                14       below 2\ :sup:`13`
10 ms cross-product sum     10 dumps, 2 products each  1.04 x 10\ :sup:`9`  32       below 2\ :sup:`31`
CORDIC x and y              10 ms vector, gain 1.647   2.41 x 10\ :sup:`9`  34       one guard bit
score                       16 slots                   2,032                12       below 2\ :sup:`11`
==========================  =========================  ===================  =======  ====================

The dump drops three bits, a step of 8 against about 200 of noise in a 1 ms sum, which keeps the 10 ms sums within
32 bits. The CORDIC input is at most sqrt(2) x 1.04 x 10\ :sup:`9` in length, and the CORDIC gain brings it to
2.41 x 10\ :sup:`9`, which needs 33 bits with the sign. The magnitude field (x >> 8) then stays below
2\ :sup:`24` and never wraps.

Throughput
~~~~~~~~~~

A full segment is 9,600 samples, 1,200 words and 57,600 core cycles. The correlator reads one word a cycle, and 32
channels take 38,400 cycles and leave 19,200 as margin. The workload run measures this as ``segment_cycles``, which
must not exceed it.

The search takes one candidate-slot term a cycle. With 1,024 candidates and 16 slots it takes 16,384 cycles plus the
depth of its pipeline. The depth must stay under 116 cycles, so that ``search_cycles`` is at most 16,500. The search
uses its own logic and memories and runs alongside the correlator.

Memories
--------

====================================  =====================================  ==================================
Instances                             Macro                                  Use
====================================  =====================================  ==================================
``u_ring_bank0`` to ``u_ring_bank5``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``    sample ring
``u_context_ram``                     ``RM_IHPSG13_1P_512x64_c2_bm_bist``    channel context
``u_xprod_ram``                       ``RM_IHPSG13_1P_512x64_c2_bm_bist``    10 ms sums and frame records
``u_cand_ram0``, ``u_cand_ram1``      ``RM_IHPSG13_1P_512x64_c2_bm_bist``    baselines 0 to 511 and 512 to 1023
``u_score_ram0``, ``u_score_ram1``    ``RM_IHPSG13_1P_512x32_c2_bm_bist``    candidate scores
====================================  =====================================  ==================================

The 512x64 macro is 784.48 x 191.34 um and the 512x32 macro is 416.64 x 191.34 um. The 12 macros cover
1,660,464 um². All signal pins are on Metal2 along one long edge, which is the south edge in orientation R0.
Metal1 to Metal4 are blocked over the macro, and the supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are Metal4
stripes. The wrappers tie ``A_DLY`` to 1, hold the BIST port off, and drive the bit mask to all ones except where a
partial write is needed (the candidate coordinates).

At the slow corner a read takes 6.4 to 6.6 ns from the clock. After the setup uncertainty of 0.26 ns and a 5% derate
on the read, 8.68 - 0.26 - 1.05 x 6.6 = 1.49 ns remain for the wire and the setup of the capturing flop. Each read
data bit is therefore captured in a register within about 100 um of its pin, with no logic in front of it, and each
macro input comes from a register. The address needs 0.85 ns of hold at the slow corner and 0.34 ns at the fast one.
The SRAM clock pins are meant to arrive early (see `Clock tree`_), which adds to the read slack and pays part of
that hold.

Floorplan
---------

The core is sized from the first synthesis. Utilization is all cell and macro area over the core area, as the
floorplan sees the synthesized netlist, which is the figure that sign-off reports as utilisation. It starts at 46%
with an outline of 1.6:1, width to height. For a cell area A\ :sub:`cells`,

::

   A_core = (A_cells + A_macros) / 0.46
   width  = sqrt(1.6 x A_core)
   height = sqrt(A_core / 1.6)

where A\ :sub:`macros` is the macro area of `Memories`_. The first placement (run 003) gave a core of
2,907.84 x 1,818.18 um, an aspect of 1.599 and a utilization of 45.98%.

Since release 1.2 the core is pinned at the outline of release 1.1, 2,906.40 x 1,818.18 um (``CORE_WIDTH`` and
``CORE_HEIGHT`` in the flow settings), so that the pins, the spare grid and the chip's floorplan stay where they
were. The utilization at start then follows the netlist, and the floorplan check holds it within 0.5 points of
46%. The clock gates of release 1.2 took 24,700 um² of load multiplexers out of the netlist.

.. code-block:: text

     north: ring port, register bank, line-of-sight flops
    +-------------------------------------------------------------+
    | bank4 (pins S)  |                         | cand0 (pins S)    |
    |    channel      |  carrier, code,         |    channel        |
    | bank5 (pins N)  |  crossbar, adder trees  | cand1 (pins N)    |
    | bank2 (pins S)  |  and accumulators       | score0  | score1  |
    |    channel      |                         | (pins S)          |
    | bank3 (pins N)  |  sequencer    cross product, CORDIC, search |
    | bank0 (pins S)  |                         |                   |
    |    channel      | context RAM (pins N)    | xprod RAM (pins N)|
    | bank1 (pins N)  |                         |                   |
    +-------------------------------------------------------------+
     west: samples, aiding           south: clk_core        east: results

The sketch shows the intent, not positions. The ring banks form a west column of three facing pairs. In each pair
the upper bank is placed R0 and the lower one MX, so that both pin edges face one shared channel of 80 to 100 um.
That channel holds the capture and input registers of both banks and opens east to the bank mux. A bank has 64
capture, 64 write data and 11 address and control flops, and a pair has about 280 scan flops of about 64 um². At
some 18,000 um² they fill about a quarter of a 90 um channel along one bank. The correlator sits in the middle,
right of the ring and above the context RAM. The candidate RAMs form a facing pair at the top of the east column,
and the score RAMs sit side by side below them with their pins facing the search logic. The cross product lies
between the correlator and the search. The context RAM and the cross-product RAM lie along the south edge with
their pins facing north.

Macros are placed R0 or MX only, so that their Metal2 pins keep vertical access, and on the manufacturing grid.
A macro edge that does not share a pin channel has a halo of at least 40 um. Because Metal5 runs horizontally, a
signal can cross a macro only from east to west. Vertical traffic uses the channels and the middle of the core, and
the west and east ports reach the logic through the pin channels or over the macro columns on Metal5.

Each SRAM input pin, and each cell input that an SRAM output drives, has an antenna diode (``sg13g2_antennanp``)
of its own on its net, placed at global route (``flow/macro_diodes.tcl``): the diodes of the SRAM inputs are fixed
in the nearest free places of the first rows beside their pins, or beyond the halo where the pin edge has one, and
those of the cells that the SRAMs drive stand beside each cell. The router's antenna check does not count the wire
inside a macro, so the diodes stand whatever it reports, and every routed stage fails if a pin has no diode within
20 um of it or of its first free row.

The macros set a lower bound on the core. The widest row holds the west column, the context RAM and the two score
RAMs side by side, which with five halos is 2 x 784.48 + 2 x 416.64 + 5 x 40 = 2,602 um. At 1.6:1 the core is then
1,626 um high, which holds the west column of 6 x 191.34 + 3 x 100 + 4 x 40 = 1,608 um. That core is 4.23 mm², so
the utilization rule gives room for the macros whenever the cell area is at least 0.29 mm².

==============  ==========================================================================================
Edge            Pins
==============  ==========================================================================================
west            ``smp_*``, ``clk_smp``, ``rst_smp_n``, ``aid_*``
east            ``res_*``
north           ``ring_*``, ``clk_ring``, ``rst_ring_n``
south           ``clk_core`` (on the free stretch between the context RAM and the cross-product RAM),
                ``rst_core_n``, ``scan_*``
==============  ==========================================================================================

Macro and pin placement are scripts that find the macros and ports by query, by master name and instance
pattern, and derive each position from the core outline and the macro sizes.

Clock tree
----------

``clk_core`` enters on the south edge between the context RAM and the cross-product RAM. Its tree is built by plan
(``flow/clock_plan.tcl``), not by the tree builder, level by level from the placement, with no delay chains:

=============  ==========================================  ===================================================
Level          Drivers                                     Rule
=============  ==========================================  ===================================================
spine          ``sg13g2_buf_16`` from the pin              one every 600 um of wire, to the trunk's top node
trunk          nodes of up to 4 branches                   every tap at the same depth; every branch of one
                                                           depth carries the same number of ``sg13g2_buf_16``
                                                           repeaters, as the longest needs at 600 um each
regional taps  one over up to 8 drivers of the gates'      at the mean of its loads
               level
gates' level   a clock gate or clone, or an                the free stage's ``buf_1`` matches the gate's
               ``sg13g2_buf_1`` over free registers        output stage, a ``buf_1`` behind a latch
stage          one buffer under each gate or free stage    up to 8 leaves
leaves         up to 8 registers, 6 near the units that    within 120 um of half perimeter and one pin
               take late changes                           channel; a gate's leaves within 400 um
=============  ==========================================  ===================================================

Clock nets route on Metal3 to Metal5 with the default rule. Every register reaches its clock through the same
stages, and a clock gate never drives registers. Sinks are
grouped by recursive bisection of their placed positions, and a register in a pin channel between facing SRAMs is
grouped only with registers of the same channel, so that no clock net runs from one channel into another. After
legalization each level is sized at the slow corner, on the estimated wires, so that its loads' clock arrives
together: the taps from ``buf_1`` to ``buf_16``, the free stages from ``buf_1`` to ``buf_8``, the stages from
``buf_2`` to ``buf_16`` and the leaves from ``buf_2`` to ``buf_8``. Every clock driver is within the kit's fanout
limit of 8 as built, and no fanout split follows the tree.

The leaves near ``u_mixer``, ``u_search``, ``u_top8``, ``u_regs`` and ``u_ring_port``, the units that take late
changes, hold at most 6 registers, two below the fanout limit, on ``sg13g2_buf_8``. A flop that a later change adds
joins one of them without a change to the frozen tree. The base aims its skew at 0.50 ns at the slow corner, 50 ps
inside the ECO revision's 0.55 ns, to leave room for such flops.

The SRAM clock pins hang on branches of their own from the regional taps and free drivers, whose arrival suits
them, and the last buffer of each branch is sized to bring the pin to the latest register less 0.40 ns at the slow
corner. The SRAM pins count as sinks in the skew, and arrive no earlier than the latest register less 0.45 ns.

==========================================  =============================================================
Target                                      Value
==========================================  =============================================================
insertion delay, pin to any sink            at most 2.60 ns at the slow corner (aim 2.45), 3.0 ns at every
                                            corner
skew over every sink of ``clk_core``        at most 0.50 ns at the slow corner in the base, 0.55 ns in the
                                            ECO revision, 0.6 ns at every corner
loads on one driver                         at most 8 (kit limit)
register sinks on a leaf near the units     at most 6
SRAM clock pins before the latest register  at most 0.45 ns at the slow corner
==========================================  =============================================================

The insertion cap lets the chip balance this tree with the tracking engine's (see :doc:`integration`). The
project's own script measures insertion and skew over all sinks of ``clk_core`` at each corner. ``clk_smp`` and
``clk_ring`` drive few registers near their pins and get small trees from the tree builder.

Clock gates
-----------

A register bank that takes a new value in few cycles stands behind a clock gate, which stops its branch of the
tree in the other cycles. Each gate is an ``acr_clock_gate`` (``sg13g2_slgcp_1``) at the gates' level of the tree
(see `Clock tree`_), with its test enable on ``scan_en``, and drives one stage buffer. A gate on a bank with reset values also stays open while the core reset is
asserted, so that the bank takes those values at the first clock edge. The base holds 148 gates.

A gate drives one stage buffer and at most 8 leaves within 400 um. A bank that needs more leaves, or spreads wider,
takes clones of its gate, made by the flow when it builds the tree: each clone is a further ``sg13g2_slgcp_1`` on
the same enable net, with its test enable on ``scan_en``, and serves one compact part of the bank, clocked from the
regional tap over that part. The gate itself stands by its first part. A gate's cell is ``<gate>.u_gate`` and its
clones are ``<gate>.u_gate_clone_<n>``. The base holds 84 clones on the 148 gates, 232 gate cells in all:

===================================================  =====  ======
Gate                                                 Gates  Clones
===================================================  =====  ======
``u_acc[*].u_tap.u_sum_gate``                        24     1
``u_acc[*].u_tap.u_snapshot_gate``                   24     0
``u_mixer.u_mixed_gate``                             1      2
``u_carrier_nco.u_phase_gate``                       1      0
``u_carrier_nco.u_rate_gate``                        1      2
``u_carrier_nco.u_next_phase_gate``                  1      0
``u_carrier_nco.u_next_rate_gate``                   1      0
``u_carrier_nco.u_times7_gate``                      1      0
``u_carrier_nco.u_multiple_gate``                    1      1
``u_code_nco.u_fraction_gate``                       1      0
``u_code_nco.u_rate_gate``                           1      2
``u_code_nco.u_next_fraction_gate``                  1      0
``u_code_nco.u_next_rate_gate``                      1      0
``u_code_nco.u_times7_gate``                         1      0
``u_code_nco.u_multiple_gate``                       1      0
``u_code_gen.u_state_gate``                          1      0
``u_code_gen.u_next_state_gate``                     1      0
``u_ring.u_write_gate``                              1      0
``u_ring.g_pair_write[*].u_write_data_gate``         3      4
``u_ring.g_pair_read[*].u_capture_gate``             3      9
``u_context.u_read_gate``                            1      1
``u_results.u_buffer_gate``                          1      0
``u_top8.g_entry[*].u_entry_gate``                   8      5
``u_search.u_search_gate``                           1      19
``u_search.g_los[*].u_map_gate``                     16     0
``u_search.g_los[*].u_phase_gate``                   16     0
``u_search.g_los[*].u_xy_gate``                      16     17
``u_search.g_los[*].u_z_gate``                       16     0
``u_cordic.u_cordic_gate``                           1      7
``u_xprod.u_xprod_gate``                             1      12
``u_regs.u_regs_gate``                               1      2
total                                                148    84
===================================================  =====  ======

The counts are those of the base's tree in run 031. They follow from the placement, and a new placement may give
other counts.

The search, the cross product and CORDIC, the line-of-sight bank and the register bank are gated as their units
describe. The gates in the table below follow the workload's activity table, which gives the load duty of each
register bank, the share of the core cycles of the workload run in which any flop of the bank takes a new value,
measured while every bank below was still clocked in every cycle. The correlator's data path loads only while a
channel is processed, 53.2% of the run, and the other banks far less often. A ring capture register takes a new
value in every read, but only the reads of its own pair are used, so its gate is open for a third of them.

A gate is the only thing that keeps its bank's value. The bank is written at every edge of its gated clock, with no
load multiplexer, and the code mixers do not clear their outputs without a word. Held open, a gate marked as having
an effect changes the results at the ports. A gate marked equivalent stops a bank whose value nothing reads while
the gate is closed, so holding it open costs power only.

==========================  ====================================  =====  ==================================  ======  ==========
Instance                    Registers                             Flops  Enable                              Load %  At ports
==========================  ====================================  =====  ==================================  ======  ==========
``u_acc[*].u_tap``          ``sum``                               384    ``accumulate_valid``                49.9    equivalent
``u_acc[*].u_tap``          ``snapshot``                          384    ``snapshot_load``                   0.04    effect
``u_mixer``                 ``mixed``                             96     ``ring_word_valid``                 53.2    equivalent
``u_carrier_nco``           ``phase``                             32     ``carrier_load`` or                 53.2    equivalent
                                                                         ``carrier_advance``
``u_carrier_nco``           ``rate``, ``rate_times3``,            128    ``carrier_load``                    0.04    effect
                            ``rate_times5``, ``rate_times7``
``u_carrier_nco``           ``next_phase``                        32     ``carrier_save`` or                 0.10    effect
                                                                         ``carrier_phase_write``
``u_carrier_nco``           ``next_rate``                         32     ``carrier_save`` or                 0.10    effect
                                                                         ``carrier_rate_write``
``u_carrier_nco``           ``next_rate_times7``                  32     a rate write, or the ladder         0.19    effect
                                                                         running
``u_carrier_nco``           ``next_rate_times5``,                 64     the ladder running without a rate   0.14    effect
                            ``next_rate_times3``                         write
``u_code_nco``              ``fraction``                          32     ``code_load`` or ``code_advance``   53.2    equivalent
``u_code_nco``              ``rate``, ``rate_times3``,            127    ``code_load``                       0.04    effect
                            ``rate_times5``, ``rate_times7``,
                            ``active_delay``
``u_code_nco``              ``next_fraction``, ``next_delay``     35     ``code_save`` or                    0.10    effect
                                                                         ``code_fraction_write``
``u_code_nco``              ``next_rate``                         29     ``code_save`` or                    0.10    effect
                                                                         ``code_rate_write``
``u_code_nco``              ``next_rate_times7``                  32     a rate write, or the ladder         0.19    effect
                                                                         running
``u_code_nco``              ``next_rate_times5``,                 63     the ladder running without a rate   0.14    effect
                            ``next_rate_times3``                         write
``u_code_gen``              ``parity``, ``g2``, ``g1``            21     ``code_load`` or ``code_advance``   45.4    equivalent
``u_code_gen``              ``next_state``                        21     ``code_save`` or                    0.08    effect
                                                                         ``code_state_write``
``u_ring``                  ``write_bank``, ``write_row``,        22     ``word_valid``                      2.08    effect
                            ``write_last``, ``write_first_row``
``u_ring.g_pair_write[*]``  ``data`` (``write_data``)             192    ``word_valid`` for a bank of the    0.69    equivalent
                                                                         pair
``u_ring.g_pair_read[*]``   ``capture`` (``pair_capture``)        192    a read of the pair, two cycles      53.2    equivalent
                                                                         earlier
``u_context``               ``read_word``                         64     a context read, two cycles earlier  0.21    equivalent
``u_results``               ``buffer_data``                       64     ``record_read_valid``               0.03    effect
``u_top8.g_entry[*]``       ``entry_valid``, ``entry_index``,     184    ``clear``, or ``offer_valid`` with  0.01    effect
                            ``entry_score`` of one rank                  an offer that beats the rank
==========================  ====================================  =====  ==================================  ======  ==========

The equivalent gates are equivalent for these reasons:

* The first word of every slot clears ``sum``, and the carrier phase, the code fraction and the generator state
  are loaded from the context at the start of every slot. What they take between segments is never read.
* ``mixed``, ``capture`` and ``read_word`` are used only in the cycle after they load.
* A pair's ``data`` would load the same value again until it is used. A word is written to its bank within three
  cycles, while the packer moves ``word_data`` on only once a sample, six cycles later.

The context's drain snapshot (64 flops, 0.08%) and dump registers (79 flops, 0.13%) keep their load enables and
have no gate. A gate on either would be equivalent and save about 0.6 mW together, and their load multiplexers
keep the netlist within the utilization band of the pinned outline (see `Floorplan`_).

The registers between the ring and the accumulators that reload in every cycle (the word register, the sample
indices, the late mask, the code window and replicas, and the code mixers' outputs) are not gated. Their inputs
come from stopped banks, so they hold still without a word and draw only the power of their clock pins.

Each enable is a flop, or a few gates of logic behind flops, and is timed at the gate pin, because the gate sees
its clock up to about 1 ns before the leaves of its branch. An enable is high in the cycle that ends with the load
edge, as the load enable that it replaces was. The accumulators load one cycle after the code mixers, so their
enable ``accumulate_valid`` is a flop of the sequencer one stage behind the mixed word. The top-eight list must not
take a registered enable. A rank loads on ``offer_valid`` and a compare against the list as it stands, and a
compare a cycle old would put an offer in front of an earlier one that beats it (after a clear, offers 5 and then 3
would give 3, 5 in place of 5, 3).

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 stripes running east to west, and TopMetal1 stripes running north
to south. The TopMetal1 stripes are the block's supply pins for ``VDD`` and ``VSS``. Over each macro, the Metal5
stripes cross the Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins of the macro and are joined to them by vias,
because the row rails do not reach a macro. ``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``. Nothing of the block
is on TopMetal2, which belongs to the chip.

The static drop is at most 3% of the supply on each net, at the power of the workload run. That is the block's own
share of the chip's drop. The analysis feeds the grid only where the chip's TopMetal2 straps would cross it, at the
pitch that :doc:`integration` states.

Scan
----

Scan replaces all flops except the synchronizer stages (``sync_stage1`` and ``sync_stage2`` in ``acr_sync`` and
``acr_reset_sync``), and no chain starts or ends on a synchronizer. The flops are stitched by placement into 10
chains:

==========  ==============  ==========================================
Chains      Clock           Rule
==========  ==============  ==========================================
0 to 7      ``clk_core``    lengths balanced within 10%
8           ``clk_smp``     the scanned flops of that domain
9           ``clk_ring``    the scanned flops of that domain
==========  ==============  ==========================================

No chain crosses a clock domain, and none needs a lockup latch. The clock gates of `Clock gates`_ have their test
enable on ``scan_en``, which lets the gated registers shift. In ``shift`` the reset synchronizers pass their reset
pins through, and the reset ports control the reset of each flop.

Spare cells
-----------

The base holds spare cells, so that a change after the base layers go to masks can be made in metal and vias
only. The mix follows the cells that ECO 2 of release 1.0 needed and the cells that synthesis uses most. That ECO
took 67 logic cells (8 flops, 15 ``nand2``, 9 ``inv``, 8 ``o21ai``, 8 ``a21o`` and a few wider gates and
buffers), and the base netlist uses ``nand2`` (6,909), ``o21ai`` (4,491), ``inv`` (4,108), ``nor2`` (3,258),
``a21oi`` (3,175), ``xnor2`` (2,204), ``xor2`` (1,435) and ``mux2`` (985) most. A wider gate of a change is
mapped onto these (an ``a21o`` is an ``a21oi`` and an ``inv``). Every spare is named ``spare_<group>_<kind>_<index>``,
and the scan stitcher, the chain check and the ECO's chain search skip that prefix.

=========  ======  =================================================================================  =====
Group      Where   Cells                                                                              Total
=========  ======  =================================================================================  =====
grid       core    2 flops, 4 nand2, 2 nor2, 2 o21ai, 2 a21oi, 1 xor2, 1 xnor2, 2 mux2, 4 inv,        34
                   1 buf_4, 1 buf_8, 4 antenna diodes, 7 low ties, 1 high tie
dense      units   1 flop, 2 nand2, 1 nor2, 1 o21ai, 1 a21oi, 1 xnor2, 1 mux2, 2 inv, 1 buf_4,         18
                   2 antenna diodes, 4 low ties, 1 high tie
channel    mouth   1 flop, 1 mux2, 2 nand2, 2 antenna diodes, 2 low ties, 1 high tie                   9
=========  ======  =================================================================================  =====

The flops are ``sg13g2_sdfrbpq_1``, the base's scan flop, and the gates are the kit's smallest of each kind. Every
input of a spare, the flops' ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` and the diodes' pins included, is tied
to a low tie of its own group, and no tie drives more than 8 pins. The outputs are open, and the high tie drives
a net of its own (``spare_<group>_high_0``) that nothing reads, so that a change which needs a constant 1 finds
one. That net keeps the high tie in the base netlist as a connected cell, as it stands in the base layers, so that
the sign-off's comparison of the two netlists does not count it as added once a change connects it. All spares but the flops are marked do not touch.
A flop so marked stops the clock tree builder.

The groups are placed after global placement by ``flow/spares.tcl``, which finds the macros, pin channels and
registers by query:

* Grid groups stand at the centres of a 480 x 420 um grid over the core. A point that falls in a keep-out moves to
  the nearest allowed point within 100 um, or is dropped.
* Dense groups cover the registers of ``u_mixer``, ``u_search``, ``u_top8``, ``u_regs`` and ``u_ring_port``, the
  units that the designed changes touch. They are picked greedily until every such register outside a pin
  channel has a dense group within 90 um, so that after legalization every one has a group within 100 um. A flop
  added 100 um from a leaf adds 7 to 28 ps to that leaf's arrival.
* One channel group stands beyond the open end of each pin channel, for a change to a channel's registers.

No spare lies inside a pin channel or within 45 um of a macro (the 40 um halo and a row), where the routing to the
SRAM pins and the rows cut beside the macros leave no room. The floorplan check holds the count, the mix, the ties,
the keep-out, the coverage and the spread of each group, and fails on a bad input. The spares count against
neither the starting utilization, which is taken before they are placed, nor the outline.

On the global placement of release 1.1 this gives 15 grid, 58 dense and 5 channel groups, 15 x 34 + 58 x 18 +
5 x 9 = 1,599 cells: 3.27% of the 48,829 placed cells without fill, 18,924 um² of cell area and 0.22 uW of
leakage at the typical corner (``make spare-budget``). On the placement of release 1.2 the same rule gives 15
grid, 50 dense and 5 channel groups, 1,455 cells: 3.18% of the 45,721 placed cells without fill, 17,255 um² and
0.20 uW. On the placement of release 1.3.1 (run 031) it gives 15 grid, 52 dense and 5 channel groups, 1,491 cells.
The first estimate of about 40 groups of 30 cells gave too
few dense groups: a register of the late-change units must have a group within 100 um after legalization, which
took a dense cover of 80 um.

Late changes
------------

Two changes are designed into the base revision so that each can be made after netlist freeze on the frozen
database. After freeze, macros, placement and the clock tree stay as they are. In release 1.0 each ECO could add
at most 150 cells and move at most 1% of the placed cells. From release 1.1 both are made in metal and vias only,
on the spare cells of the base: they add no cell and move none, and the ECO round runs no repair that adds cells. New flops join existing leaves of the clock tree and existing scan
chains, and the insertion cap still holds. The size of an ECO is measured by applying it to the base database as
the ECO script does, never by comparing two syntheses. The base RTL and scripts stay unchanged so that make
rebuilds the frozen database, and any RTL or test change of an ECO is a patch in ``eco/`` that make applies to a
copy. The ECO revision has its own sign-off configuration (``signoff/acr_eco.toml``) with the same limits and a
table of what is frozen.

ECO 1, rounding in the mixers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision truncates the mixer outputs, and ECO 1 rounds them half away from zero. A plain rounding stage
costs 6 to 8 cells an output in this library, which has no adder cells. The 32 mixer outputs would take 192 to 256
cells, over the limit. The mixer is therefore built so that the change is one cell.

Each sample is odd (plus or minus 1 or 3), and of the two carrier levels one is 1 and the other 2. Each mixer sum x
is therefore odd, and x / 4 never lies halfway between two integers. Rounding x / 4 to the nearest integer is then
(x + 2) >>> 2, a constant bias before the shift, and it equals rounding half away from zero.

The base already adds a bias, which is 0. Its bit 1 comes from the tie cell ``u_bias_tie`` (an ``acr_tie`` kept
through synthesis), so the adders stay in the netlist. The ECO moves the bias net from that ``sg13g2_tielo``
onto the nearest spare ``sg13g2_tiehi``, and the low tie stays in its place with its output open. The tie net drives all 32 mixer outputs through
the buffers that the flow adds for the fanout limit, and those stay as they are.

ECO 2, replacement margin
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 replaces the best candidate only when a new score beats it by a programmable 8-bit margin. A margin inside the
top-eight insert would report a candidate that lost in both searches. The base therefore holds the best candidate
across searches instead. After each search it already reads the previous best's new score from the score memory and
compares the top entry with that score plus a margin. The margin is held at 0 by eight kept tie cells
(``u_margin_tie0`` to ``u_margin_tie7``), and the address of ``MARGIN`` is reserved and reads 0.

The ECO replaces the eight tie cells with an 8-bit register at the ``MARGIN`` address, reset to 0 and read and
written over the register ring. Like the other search memories, it refuses a write or read while a search runs:
the write is dropped, the read returns 0 and ``STATUS.collision`` is set. It adds eight flops, the write decode and eight bits of read path, a few dozen
cells. The top-eight insert loop is not touched. In release 1.1 the eight flops are spare flops of the base,
whose clock pins join existing leaves of the register bank with room under the fanout limit of 8, and whose scan
pins join the nearest ``clk_core`` chain, all by wiring. The gates are spare gates, onto which ``eco/eco2_map.py``
maps the patch and whose plan ``eco/eco2_check.py`` proves before the database changes.

Verification
------------

The specification and a Python reference model (``model/``) come before the RTL. The model follows
:doc:`datapath` bit for bit and writes the samples, script and expected records of each run into ``tests/cases/``.
The top-level testbench is self-checking and is written from the specification by someone other than the RTL's
author. It reads those cases, drives the ports, and checks each result record, each ring frame and the port rules
of :doc:`interface`. It has at most 12 runs, all under 40 s together.

==================  =====================================================================================
Run                 What it covers
==================  =====================================================================================
``workload``        Full segments, 32 channels, 16 slots and 1,024 candidates. Prints ``FIGURE
                    segment_cycles`` and ``FIGURE search_cycles`` and gives the activity for power.
``full_scale``      A clean full-scale signal over a 10-dump epoch, so that the 10 ms sums come near their
                    32-bit limit.
``backpressure``    Random ``res_ready`` over several short epochs, then a stall that drops a whole frame
                    (``STATUS.overflow``, ``DROPPED_FRAMES``).
``reset_smp``       ``rst_smp_n`` alone in mid-traffic, an access in the first cycle after it ends, and
                    realignment by start words.
``reset_core``      The same for ``rst_core_n``, with ring frames passing while the core is in reset.
``reset_ring``      The same for ``rst_ring_n``.
``short_segment``   A short ``SEG_ROWS`` over several epochs.
``aiding``          Rate changes, start words, a late start word, a replaced pending word, and a restart that
                    cuts short the boundary slot in which a rate word was taken.
``search``          ``search_hold``, refused accesses and ``STATUS.collision``, ties in the top list, and the
                    best candidate held between near-equal candidates over several searches.
``registers``       The reset value, range and access of each register, unmapped addresses, W1C bits and
                    ``ID``.
``requests_meet``   Requests that meet at the edges of the crossings and the search: restarts one cycle
                    after a start word's take, a restart and a sample reset during a search, a
                    ``NUM_CANDIDATES`` write during a search, and a ring reset just after a write has passed
                    to the core.
==================  =====================================================================================

Short runs shrink ``SEG_ROWS``, ``DUMPS_PER_EPOCH``, ``NUM_CHANNELS`` and ``NUM_CANDIDATES``, which are registers
with the full values at reset. For the ECO revision, ``model/eco_cases.py`` runs the model with the rounding and
the ``MARGIN`` register switched on and writes ``tests/cases/eco/``: the eleven runs above and a ``margin`` run.

The sign-off command judges the testbench on the RTL and the netlists, coverage, mutants, equivalence,
clock-domain crossings, timing in both modes, the layout and the power grid. Mutants are judged from the first
landing whose testbench passes, and coverage from RTL freeze. The project's own scripts cover the rest:

=========================  =====================================================================================
Script                     Check
=========================  =====================================================================================
scan flush                 A pattern shifted through every chain of the scanned netlist in ``shift`` comes out
                           after exactly the length of the chain.
four-state reset run       An Icarus simulation in which no control output (``aid_ready``, ``res_valid``,
                           ``ring_out_valid``, ``scan_out``) is unknown after reset.
utilization                The starting utilization of the floorplan against the figure of `Floorplan`_.
insertion and skew         Insertion delay and skew over all sinks of ``clk_core`` at each corner.
floorplan and scan         Utilization, halos, pin sides, macro orientation and grid, routing layers and the
targets                    scan chains of the placed design and the flow's settings, against this plan.
ECO size                   Cells added, removed and moved by each ECO script on the base database.
=========================  =====================================================================================

The floorplan and scan target check runs in CI with the flow through global placement, and is seen to fail once on
a bad input.
