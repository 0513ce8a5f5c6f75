Data path arithmetic
====================

This document defines every number that the correlator, the cross product and the search compute, bit for
bit. The reference model in ``model/`` follows it, and so does the RTL. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. Sums are in two's complement of the stated width.

Samples, words and segments
---------------------------

A sample holds four 2-bit fields (see :doc:`interface`), each standing for -3, -1, +1 or +3. The FIFO carries one
sample an entry as 8 bits, ``{b_q, b_i, a_q, a_i}`` with ``a_i`` in bits 1 to 0. The core packs eight samples into
a 64-bit word, sample k of the word in bits ``8k + 7`` to ``8k``, sample 0 being the oldest.

Ring word w (counted from the restart) is stored in bank ``w mod 6`` at row ``(w div 6) mod 512``. A segment is
``SEG_ROWS`` rows, so it holds ``6 x SEG_ROWS`` words and ``48 x SEG_ROWS`` samples, and every segment starts in
bank 0. Segments are numbered from 0 after the restart. Millisecond m is segments 2m and 2m + 1, and epoch e is
milliseconds ``e x D`` to ``e x D + D - 1``, where D is ``DUMPS_PER_EPOCH``.

Once segment k is complete in the ring, the correlator processes it for channels 0 to N - 1 in turn, where N is
``NUM_CHANNELS``. Each channel's slot reads the segment's words in order, one word a cycle, so a segment takes
``6 x SEG_ROWS x N`` cycles, 38,400 at the reset values. The next segment completes ``288 x SEG_ROWS`` cycles after
the last one, 57,600 at the reset values.

Carrier NCO and mixers
----------------------

Each channel has a 32-bit carrier phase P and a 32-bit increment C (see the rate word). For a word whose first
sample has phase P, sample k has phase ``P_k = (P + k x C) mod 2^32``, and after the word ``P`` becomes
``(P + 8 x C) mod 2^32``. The table index of sample k is ``P_k[31:29]``.

=======  =====  =====
Index    cos    sin
=======  =====  =====
0        2      1
1        1      2
2        -1     2
3        -2     1
4        -2     -1
5        -1     -2
6        1      -2
7        2      -1
=======  =====  =====

The eight phases are the odd multiples of 22.5 degrees, and one of the two levels is always 1 and the other 2.
For a sample value I + jQ of either antenna, with I and Q each in {-3, -1, +1, +3}:

::

   x = I cos + Q sin
   y = Q cos - I sin
   mixed_i = (x + bias) >>> 2
   mixed_q = (y + bias) >>> 2

This is a multiplication by the conjugate of the carrier. Both x and y are odd and lie between -9 and +9. In this
revision bias is 0, which truncates and gives values from -3 to +2. The bias is the output of one tie cell
(``acr_tie``), kept through synthesis. Changing it to 2 gives rounding half away from zero, because x/4 is never
a half for odd x. The same carrier serves both antennas.

Code generator and lag crossbar
-------------------------------

The C/A code comes from two 10-bit registers. Bit 0 is stage 1 and bit 9 is stage 10. A step of the generator is

::

   G1' = {G1[8:0], G1[2] ^ G1[9]}
   G2' = {G2[8:0], G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]}

and the chip value is ``G1[9] ^ G2[9]``. The satellite is chosen by the G2 state, so a channel's start word gives
both registers. Chip value 0 stands for a replica of +1 and chip value 1 for -1.

Each channel keeps a code phase fraction F (32 bits), a code rate R (29 bits, below 2\ :sup:`29`), the generator
registers G1 and G2 of its reference chip, and the parity p of its reference half-chip. The reference half-chip
lies 18 half-chips behind the half-chip of the word's first sample. Its chip is the reference chip, and p is 0 for
the chip's first half and 1 for its second half.

For one word:

1. Let ``v[m]`` be the chip value after m steps from (G1, G2), for m from 0 to 10.
2. Let ``h[j] = v[(p + j) >> 1]`` for j from 0 to 19. This is the code at the jth half-chip after the reference.
3. Let ``c_k = (F + k x R) >> 32`` for k from 0 to 7, which is 0 or 1.
4. Tap t of antenna A at sample k takes ``h[18 + c_k - t]``. Tap t of antenna B takes ``h[18 + c_k - t - d]``,
   where d is the channel's delay (0 to 7). Tap t runs from 0 to TAPS - 1, and TAPS is at most 12, so every index
   lies between 0 and 19.
5. After the word, ``a = (F + 8 x R) >> 32``, F becomes ``(F + 8 x R) mod 2^32``, and p becomes ``p ^ a``. If p was 1
   and a is 1, the generator takes one step.

The window of 20 half-chips is formed from the generator state each word, so the crossbar needs no shift register.

Accumulators
------------

There are 4 x TAPS accumulators for each channel, one for each antenna (A, B), arm (I, Q) and tap. For each word,

::

   acc[ant][arm][t] += sum over k of mixed[ant][arm][k] x replica[ant][t][k]

where replica is +1 or -1 as above. Each accumulator is 0 at the start of the channel's slot. One word adds at
most 24 in magnitude, and a slot of 1,200 words at most 28,800, so 16 bits hold every slot.

At the end of the channel's slot in segment 2m, the 16-bit sums are stored as partial sums in the context memory.
At the end of its slot in segment 2m + 1, each partial sum is added to the new sum (17 bits), and the result is
rounded to 14 bits for the cross product:

::

   dump = (partial + acc + 4) >>> 3

The 1 ms sum is at most 57,600 in magnitude, so the dump lies between -7,200 and +7,200 and needs no saturation.
The widths follow the rule of the acquisition-methods comparison (Resource and Performance Comparisons for
Different Acquisition Methods, section V.B) that a sum of N values of b bits needs b + log2 N bits.

Cross product
-------------

For each channel and tap, with the dumps AI, AQ, BI and BQ:

::

   re = AI x BI + AQ x BQ
   im = AQ x BI - AI x BQ

This is A times the conjugate of B, so the data bit cancels. Its phase is the phase of A less the phase of B. Each
sum is added into the cross-product memory at word ``16 x channel + tap`` (re in bits 31 to 0, im in bits 63 to 32),
modulo 2\ :sup:`32`. The first dump of an epoch writes the sums in place of the stored ones. Ten dumps reach at most
20 x 7,200\ :sup:`2` = 1.04 x 10\ :sup:`9`, so the 32-bit sums never wrap.

CORDIC
------

After the last dump of an epoch, each tap's 10 ms sum (re, im) goes through a vectoring CORDIC with 34-bit x and y
and a 16-bit angle z:

::

   x = re, y = im, z = 0
   if x < 0:  x = -x, y = -y, z = 0x8000
   for i in 0 to 15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   phase = z mod 2^16
   magnitude = (x >> 8) mod 2^24

Each step uses the old x and y. ATAN[i] is ``round(atan(2^-i) x 2^16 / (2 pi))``:

::

   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

The magnitude carries the CORDIC gain of about 1.647. The strongest tap is the one with the largest magnitude, the
lowest tap number winning a tie. Its magnitude and phase go into the channel record, and its phase is the channel's
measured phase for the search.

Search
------

``SLOT_MAP[s]`` assigns a channel to search slot s. Slot s contributes to a search when it is enabled and its
channel was active and aligned in the epoch's frame. Its measured phase Φ\ :sub:`s` is then that channel's phase.

Candidate c has a baseline ``(bx, by, bz)`` and slot s a line-of-sight vector ``(lx, ly, lz)``, all 16-bit two's
complement. The search runs over candidates 0 to ``NUM_CANDIDATES`` - 1, and for each over slots 0 to
``NUM_SLOTS`` - 1, one slot term a cycle:

::

   dot = bx x lx + by x ly + bz x lz
   expected = (dot >>> 7) mod 2^16
   residual = (Φ_s - expected) mod 2^16
   score += COS[residual >> 10]          (only for a contributing slot)

The score starts at 0 for each candidate and is 12 bits wide, since 16 terms of at most 127 reach 2,032.
``COS[i]`` is ``round(127 x cos(2 pi (i + 0.5) / 64))`` for i from 0 to 63:

::

   127 126 123 120 115 109 102  94  85  76  65  54  43  31  19   6
    -6 -19 -31 -43 -54 -65 -76 -85 -94 -102 -109 -115 -120 -123 -126 -127
  -127 -126 -123 -120 -115 -109 -102 -94 -85 -76 -65 -54 -43 -31 -19 -6
     6  19  31  43  54  65  76  85  94 102 109 115 120 123 126 127

Each candidate's final score is written to the score memory, bank ``c[9]`` at row ``c[8:0]``, sign-extended to 32
bits, and is offered to the top list.

Top list and best candidate
---------------------------

The top list holds eight entries sorted by score, best first. It is empty at the start of each search, and an
empty entry counts as lower than any score. A new candidate goes in front of the first entry whose score is
strictly lower, the entries behind it move down one place, and the last one drops out. On equal scores the earlier
candidate therefore stays ahead.

After the list is complete, the block reads the previous best candidate's new score from the score memory. If there
was no previous best, or the top entry's score is greater than that new score plus the margin, the top entry becomes
the best candidate with its score. Otherwise the previous best stays, with its new score. A previous best at or
above the number of candidates searched counts as none, and its new score is then taken as 0. The margin is 0 in
this revision. The best candidate is cleared by a core reset and by a write to ``NUM_CANDIDATES``, at the time that
:doc:`interface` (Registers) gives.
