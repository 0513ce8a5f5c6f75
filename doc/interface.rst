Interface
=========

This document gives everything that is seen at the ports and registers of ``acr``. You can verify the block
from it and from the arithmetic in :doc:`datapath`. Numbers that a test needs are stated here once.

Clocks and resets
-----------------

=============  ==============  ==========  =============================================
Clock          Reset           Period      Logic
=============  ==============  ==========  =============================================
``clk_core``   ``rst_core_n``  8.68 ns     correlator, context, cross product, search,
                                           aiding and results links, register bank
``clk_smp``    ``rst_smp_n``   52.08 ns    sample capture and the write side of the
                                           sample FIFO
``clk_ring``   ``rst_ring_n``  50.0 ns     register ring framing
=============  ==============  ==========  =============================================

The three clocks are asynchronous to each other. Every reset is active low, is asserted asynchronously and is
released through a two-stage synchronizer in its own domain. A reset of one domain leaves the other domains
running.

A reset reaches another domain only through the crossings between the two, as a flag taken through a two-stage
synchronizer and never as a reset. Each crossing stays idle while either of its sides is in reset.

The block's behaviour under each reset alone is as follows.

================  ====================================================================================
Reset asserted    What you see
================  ====================================================================================
``rst_smp_n``     Samples are dropped and both sample FIFO pointers are held at zero. The core
                  restarts the sample path (see `Restart`_) once the reset is released. The register
                  ring, the register bank, the search memories and any frame already complete are kept.
``rst_core_n``    ``aid_ready`` and ``res_valid`` are low. Samples are dropped. The ring port forwards
                  every frame unchanged and serves none, and a frame whose first byte arrives after
                  ``rst_core_n`` rises is served. After release, the register bank holds its reset
                  values, the context memory is cleared (``aid_ready`` stays low for at most 1,024
                  cycles after ``rst_core_n`` rises while this goes on) and the sample path restarts.
                  The candidate and score memories are kept.
``rst_ring_n``    ``ring_out_valid`` is low and ``ring_in_*`` is ignored. A request already passed to
                  the core completes there, but its frame is not sent. A frame whose first byte
                  arrives at the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises, or
                  later, is served. One that began earlier may be discarded.
================  ====================================================================================

A transfer is never accepted on a port while the logic behind it is in reset.

In mode ``shift`` (``scan_en`` and ``scan_mode`` both 1) the reset synchronizers are bypassed to their reset pins
and every clock gate is open. In normal operation you hold ``scan_en``, ``scan_mode`` and ``scan_in`` at 0.

Ports
-----

=====================  =====  =====  ==========  ===================================================
Port                   Dir    Bits   Clock       Function
=====================  =====  =====  ==========  ===================================================
``clk_core``           in     1                  core clock, 115.2 MHz
``rst_core_n``         in     1      async       core reset
``clk_smp``            in     1                  sample clock, 19.2 MHz
``rst_smp_n``          in     1      async       sample reset
``smp_a_i``            in     2      clk_smp     antenna A, in-phase sample
``smp_a_q``            in     2      clk_smp     antenna A, quadrature sample
``smp_b_i``            in     2      clk_smp     antenna B, in-phase sample
``smp_b_q``            in     2      clk_smp     antenna B, quadrature sample
``aid_valid``          in     1      clk_core    aiding word valid
``aid_ready``          out    1      clk_core    aiding word accepted
``aid_data``           in     64     clk_core    aiding word
``res_valid``          out    1      clk_core    result record valid
``res_ready``          in     1      clk_core    result record taken
``res_data``           out    64     clk_core    result record
``clk_ring``           in     1                  register ring clock, 20 MHz
``rst_ring_n``         in     1      async       register ring reset
``ring_in_data``       in     8      clk_ring    ring byte in
``ring_in_valid``      in     1      clk_ring    ring byte in valid
``ring_out_data``      out    8      clk_ring    ring byte out
``ring_out_valid``     out    1      clk_ring    ring byte out valid
``scan_en``            in     1                  scan shift enable
``scan_mode``          in     1                  scan mode, bypasses reset synchronizers
``scan_in``            in     10                 scan chain inputs
``scan_out``           out    10                 scan chain outputs
=====================  =====  =====  ==========  ===================================================

Every data and handshake input is registered next to its pin and every output comes from a register, with one
exception.
``res_ready`` drives the load enable of the ``res_data`` register directly, because a registered ready would send
a record twice. Chains 0 to 7 are clocked by ``clk_core``, chain 8 by ``clk_smp`` and chain 9 by ``clk_ring``.

Sample port
-----------

Each antenna gives one complex sample a ``clk_smp`` cycle. A 2-bit sample holds a sign (bit 1, set for negative)
and a magnitude (bit 0, set for 3), so it stands for one of the values -3, -1, +1 and +3.

======  =====
Bits    Value
======  =====
``00``  +1
``01``  +3
``10``  -1
``11``  -3
======  =====

Sample numbering
~~~~~~~~~~~~~~~~

The block counts samples in the ``clk_smp`` domain from the release of ``rst_smp_n``. Sample 0 is the value on the
pins at the third rising edge of ``clk_smp`` after ``rst_smp_n`` rises, and every later edge takes the next sample.
The count is 32 bits wide and wraps. Your tracking engine counts the same way, so that both engines agree on
the time of every sample.

Restart
~~~~~~~

The sample path restarts after every release of ``rst_smp_n`` or ``rst_core_n``, and when you write 1 to
``CONTROL.restart``. A restart empties the sample FIFO, the ring and the correlator pipeline, discards a frame of
results that is not yet complete, sets the millisecond count to 0 and marks every channel unaligned. Channel
NCO state in the context memory is kept, except after a core reset, which clears it.

Once both sides of the sample FIFO are out of reset, the write side waits for the next sample whose number is a
multiple of 64 and starts the ring with it. That sample's number is latched in ``RESTART_COUNT``. It is ring
sample 0, the first sample of segment 0 and of millisecond 0. Millisecond m therefore starts at sample
``RESTART_COUNT + m x 2 x 48 x SEG_ROWS``, which is ``RESTART_COUNT + 19,200 m`` at the reset value of
``SEG_ROWS``.

``SEG_ROWS``, ``DUMPS_PER_EPOCH`` and ``NUM_CHANNELS`` are read at each restart and hold until the next one. A search
that is pending or running at a restart completes and updates ``TOP`` and ``BEST``, but its frame is discarded. The
restart leaves that search's slots as they were, so the search scores every candidate with the phases of its own
epoch.

Aiding link
-----------

The aiding link is a 64-bit valid/ready port. A word transfers in a cycle in which ``aid_valid`` and ``aid_ready``
are both high. ``aid_valid`` may fall before a transfer, and the word is then not taken. ``aid_ready`` comes from a
register and the word enters a one-word skid register. ``aid_ready`` is low while the skid register waits for a free
cycle of the context memory, while ``rst_core_n`` is asserted, and while the context memory is cleared after a core
reset.

Every channel has one pending aiding word. A word that arrives for a channel replaces its pending word, if any,
and takes effect at the channel's next millisecond boundary, which is the start of the channel's slot in the
first segment of a millisecond. Each word that is accepted takes effect at most once. A word accepted at least
64 core cycles before the channel's slot starts takes effect at that boundary. A word accepted later can take
effect at that boundary or the next one, and either is correct. Words for channels at or above
``NUM_CHANNELS`` are stored and take effect once the channel is active.

======================  ====================================================================
Bits                    Field
======================  ====================================================================
``[63:62]``             type: 0 rate word, 1 start word, 2 and 3 reserved (accepted and dropped)
``[61:57]``             channel, 0 to 31
``[56:0]``              payload, by type
======================  ====================================================================

Rate word (type 0)
~~~~~~~~~~~~~~~~~~

=============  ===============================================================================
Bits           Field
=============  ===============================================================================
``[56:28]``    code rate, unsigned, half-chips a sample in units of 2\ :sup:`-32`
               (below 2\ :sup:`29`, so that a word advances less than one half-chip)
``[27:0]``     carrier rate, two's complement, cycles a sample in units of 2\ :sup:`-30`
=============  ===============================================================================

At the boundary the channel's carrier rate becomes the sign-extended field shifted left by 2, as a 32-bit phase
increment, and its code rate becomes the 29-bit field. The phases carry on from where they were.

Start word (type 1)
~~~~~~~~~~~~~~~~~~~

A start word aligns a channel's replica to the samples from millisecond m on. Channel c's boundary of millisecond m
comes once sample ``RESTART_COUNT + (2m + 1) x 48 x SEG_ROWS - 1``, the last of segment 2m, is captured, plus
``c x 6 x SEG_ROWS`` core cycles, plus the latency from that capture to the start of the slot. The latency is
between 46 and 47 core cycles, from the rising edge of ``clk_smp`` that captures the sample to the rising edge of
``clk_core`` that begins the slot, and one cycle more if a synchronizer resolves late.

The word must be accepted after the channel's boundary of millisecond m - 1 and at least 64 core cycles before its
boundary of millisecond m. Note that the boundary of millisecond m - 1 comes only once segment 2m - 2 is complete,
half way through that millisecond. A word accepted early in millisecond m - 1 is therefore taken at that boundary
and dropped as late.

=============  ===============================================================================
Bits           Field
=============  ===============================================================================
``[56:49]``    target millisecond, the low 8 bits of m
``[48:46]``    delay of antenna B's taps, in half-chips, 0 to 7
``[45]``       parity of the reference half-chip
``[44:35]``    G1 register of the reference chip
``[34:25]``    G2 register of the reference chip
``[24:13]``    code phase fraction, bits 31 to 20 (bits 19 to 0 become 0)
``[12:1]``     carrier phase, bits 31 to 20 (bits 19 to 0 become 0)
``[0]``        reserved, 0
=============  ===============================================================================

:doc:`datapath` defines the reference chip and the parity. At the channel's boundary of millisecond m, where the
low 8 bits of m equal the target, the channel's code and carrier state are loaded from the word, its delay is set,
and the channel becomes aligned. If the low bits differ, the word is dropped and ``STATUS.late_start`` is set.
Rates are not changed by a start word.

A channel is unaligned after every restart until a start word takes effect. Its results still come out, with the
aligned bit clear, and the search ignores it. A channel record is marked aligned only when the channel was aligned
in every millisecond of the epoch.

Results link
------------

The results link is a 64-bit valid/ready port. A record transfers in a cycle in which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` stays high until the record transfers. ``res_data`` does not change while
``res_valid`` is high and ``res_ready`` is low, and every record is sent exactly once and in order.

While ``res_ready`` is high, the records of a frame leave five core cycles apart, except that the two records held
by a stall leave first, one cycle apart. A cycle in which the cross product accumulates, feeds the CORDIC, or takes
in a channel or search record of a later epoch can hold the next record back by one cycle. A channel result that
meets a restart in the same cycle is discarded at once and holds back nothing.

Frames
~~~~~~

At the end of each epoch of ``DUMPS_PER_EPOCH`` milliseconds the block forms a frame. It holds one channel record
for each channel from 0 to ``NUM_CHANNELS`` - 1 in order, then, if the search ran, eight top records by rank and a
summary record. The search is skipped while ``CONTROL.search_hold`` is 1 at the end of the epoch. A frame is sent
only once it is complete.

A new frame begins with the first channel record of its epoch. If the last frame that was not dropped has not been
sent in full by then, the whole new frame is dropped, ``STATUS.overflow`` is set and ``DROPPED_FRAMES`` counts up.
The search of the dropped epoch still runs and updates the top list and the best candidate.

Records
~~~~~~~

Channel record:

=============  ==================================================================
Bits           Field
=============  ==================================================================
``[63:60]``    1
``[59:55]``    channel
``[54]``       aligned in every millisecond of the epoch
``[53:50]``    strongest tap, 0 to TAPS - 1
``[49:26]``    magnitude of the strongest tap
``[25:10]``    phase of the strongest tap, in units of 2\ :sup:`-16` cycle
``[9:0]``      epoch number, low 10 bits
=============  ==================================================================

Top record, one for each rank r from 0 (best) to 7:

=============  ==================================================================
Bits           Field
=============  ==================================================================
``[63:60]``    2
``[59:57]``    rank
``[56]``       valid
``[55:46]``    candidate index
``[45:34]``    score, two's complement
``[33:10]``    0
``[9:0]``      epoch number, low 10 bits
=============  ==================================================================

An empty entry has index 0 and score 0.

Summary record:

=============  ==================================================================
Bits           Field
=============  ==================================================================
``[63:60]``    3
``[59:50]``    best candidate index
``[49:38]``    best candidate score
``[37:26]``    new score of the previous best candidate, 0 if there was none
``[25]``       best valid
``[24]``       previous best valid
``[23:16]``    ``DROPPED_FRAMES``
``[15:10]``    0
``[9:0]``      epoch number, low 10 bits
=============  ==================================================================

Epochs are numbered from 0 after each restart.

Register ring
-------------

The register ring carries frames of seven bytes on ``ring_in_*`` and ``ring_out_*``. Bytes of a frame come on
consecutive ``clk_ring`` cycles with ``ring_in_valid`` high, and frames are separated by at least one idle cycle.
A frame cut short by an idle cycle is discarded.

=======  ==================================================================
Byte     Content
=======  ==================================================================
0        bit 7 write, bit 6 served, bits 5 to 0 node
1        register address, bits 15 to 8
2        register address, bits 7 to 0
3 to 6   data, bits 31 to 24 first
=======  ==================================================================

The block is node 10 (``6'h0A``). It serves a frame whose node is 10 and whose served bit is 0. For a write it
stores the data, and for a read it replaces the data bytes with the register's value. In both cases it sets the
served bit. Every other frame passes unchanged, and so does every frame while ``rst_core_n`` is asserted.

Each frame leaves on ``ring_out_*`` as seven consecutive bytes, and its first byte leaves within 16 ``clk_ring``
cycles after its last byte arrived, counted from the rising edge that takes the last byte in to the rising edge on
which the first byte leaves. Frames leave in the order in which they arrived, with at least one idle cycle between
them. A frame whose request is in the core when ``rst_core_n`` is asserted leaves either served or unchanged.

Registers
~~~~~~~~~

Addresses are in units of one 32-bit register. Unused bits read 0. An address that is not listed reads 0 and
ignores writes.

================  ====================  ======  ==========  =================================================
Address           Name                  Access  Reset       Function
================  ====================  ======  ==========  =================================================
``0x0000``        ``ID``                RO      0x41435210  block identity
``0x0001``        ``CONTROL``           RW      0           bit 0 search_hold, bit 1 restart (write 1,
                                                            reads 0)
``0x0002``        ``STATUS``            RO/W1C  0           bit 0 search_busy (RO), bit 1 overflow,
                                                            bit 2 collision, bit 3 late_start, bit 4
                                                            init_busy (RO)
``0x0003``        ``SEG_ROWS``          RW      200         segment length in rows of six words, 50 to 200
``0x0004``        ``DUMPS_PER_EPOCH``   RW      10          milliseconds an epoch, 1 to 10
``0x0005``        ``NUM_CHANNELS``      RW      32          active channels, 1 to 32
``0x0006``        ``NUM_SLOTS``         RW      16          search slots, 1 to 16
``0x0007``        ``NUM_CANDIDATES``    RW      1024        candidates searched, 1 to 1024
``0x0008``        ``RESTART_COUNT``     RO      0           number of ring sample 0
``0x0009``        ``MS_COUNT``          RO      0           milliseconds completed since the restart
``0x000A``        ``SEGMENT_CYCLES``    RO      0           cycles of the last segment's processing
``0x000B``        ``SEARCH_CYCLES``     RO      0           cycles of the last search
``0x000C``        ``BEST``              RO      0           bits 9 to 0 index, 21 to 10 score, 22 valid
``0x000D``        ``MARGIN``            RO      0           reserved for the margin of ECO 2, reads 0; RW in
                                                              the ECO revision
``0x000E``        ``DROPPED_FRAMES``    RO      0           frames dropped since the restart, saturates at 255
``0x0010+s``      ``SLOT_MAP[s]``       RW      0           bits 4 to 0 channel, bit 5 enable
``0x0020+2s``     ``LOS_XY[s]``         RW      0           bits 15 to 0 x, 31 to 16 y
``0x0021+2s``     ``LOS_Z[s]``          RW      0           bits 15 to 0 z
``0x0040+r``      ``TOP[r]``            RO      0           bits 9 to 0 index, 21 to 10 score, 22 valid
``0x1000+2c``     ``CAND_XY[c]``        RW      none        bits 15 to 0 x, 31 to 16 y of candidate c
``0x1001+2c``     ``CAND_Z[c]``         RW      none        bits 15 to 0 z of candidate c
``0x2000+c``      ``SCORE[c]``          RO      none        score of candidate c, sign-extended
================  ====================  ======  ==========  =================================================

A write outside the stated range of ``SEG_ROWS``, ``DUMPS_PER_EPOCH``, ``NUM_CHANNELS``, ``NUM_SLOTS`` or
``NUM_CANDIDATES`` is ignored. The range check applies to the whole 32-bit value written. W1C bits clear where you
write 1, and a hardware event in the same cycle as the write sets the bit. ``search_busy`` is 1 from the end of the
epoch until the best candidate is updated and the search records are stored.

``NUM_SLOTS`` and ``NUM_CANDIDATES`` take effect at the next search that starts. A write to ``NUM_CANDIDATES``
clears the best candidate at once when no search is running, and a pending search that has not started then covers
the new range. During a running search the clear waits until the search has stored its records, so the search
covers the range that it started with, ``BEST`` and its summary record show its decision, and ``BEST`` is cleared
after that. A search takes a best candidate at or above the number of candidates that it covers as no previous best,
and its top entry becomes the best.

``SEGMENT_CYCLES`` counts core cycles from the first ring word of channel 0 entering the correlator to the last word
of the last active channel, both included. ``SEARCH_CYCLES`` counts core cycles from the search start to the cycle in
which the final top list is complete.

Where requests meet
-------------------

===================================  ===========================================================================
Resource                             Outcome
===================================  ===========================================================================
Search memories and the ring         While ``STATUS.search_busy`` is 1, a ring access to ``SLOT_MAP``,
                                     ``LOS_*``, ``TOP``, ``CAND_*`` or ``SCORE`` is refused. A write is dropped,
                                     a read returns 0, and ``STATUS.collision`` is set. Set ``search_hold``,
                                     wait until ``search_busy`` is 0, make your changes, then clear
                                     ``search_hold``. No search starts while ``search_hold`` is 1.
Context memory                       The correlator's prefetch, its write-back of state and partial sums, and
                                     the aiding writes share one port. The correlator has priority, and an
                                     aiding word waits in the skid register with ``aid_ready`` low. No word is
                                     lost, and the timing rule of the aiding link holds.
Pending aiding word                  A word that arrives while the channel's pending word is being taken at its
                                     boundary is kept for the next boundary.
                                     A rate word taken at a boundary whose slot a restart then cuts short is
                                     kept and takes effect at the channel's first boundary after the restart.
                                     A start word taken there is dropped, except in the three core cycles
                                     after it is taken. A start word that the restart meets in that window
                                     returns to pending and is handled as a late start word at the
                                     channel's first boundary after the restart. A word written for the
                                     channel after the take replaces the returned one. A pending word that
                                     was never taken is kept over a restart.
Sample ring bank                     A ring write that meets a correlator read of the same bank waits one
                                     cycle in a holding register. Reads never wait, and the correlator never
                                     reads a word that is still being written.
Cross-product memory                 Accumulation has priority over reads of stored result records. The
                                     results link only waits.
Results link                         See `Frames`_. A frame is never cut or mixed with another.
Best candidate                       After each search, the previous best candidate's new score is read from the
                                     score memory. The best is replaced only when the new top score is greater
                                     than that score plus the margin. The margin is 0 in this revision.
===================================  ===========================================================================
