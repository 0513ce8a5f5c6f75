Design review
=============

The plan of ``acr`` was reviewed before any design work by readers who had only the requirements and the plan.
They worked concrete cases through it and reported only the faults that they could show. The plan was then fixed,
and the design carries each fix. Rows R1 to R9 come from that review. Rows S1 to S10 are cases found later (S6 to
S9 after release 1.3, S10 after release 1.3.1), which were fixed and covered in the same way. Rows R10 to R15 are the cases that the spare-cell plan of release 1.1 had
to answer, so that both late changes can be made in metal only. Rows R16 to R20 are the cases that the power
recovery of release 1.2 had to answer. Rows R21 to R25 are the cases that the clock tree by plan of release 1.3 has
to answer. Their fixes stand in ``flow/clock_plan.tcl`` and ``flow/cts.tcl``. Record 022 gives the trials at the
clock tree stage, and records 023 and 024 the routed runs that judged them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a clean full-scale signal a 1 ms sum reaches 57,600, so re = AI x BI + AQ x BQ reaches 6.6 x 10\ :sup:`9`
       in one dump. A 32-bit 10 ms sum of AI = BI = 38,400 wraps at the second dump, and the CORDIC reports a phase
       180 degrees off.
     - serious
     - Each 1 ms sum is rounded to a 14-bit dump before the multipliers, and ten dumps stay within 32 bits.
     - ``full_scale``
   * - R2
     - With both sample FIFO pointers at 6, asserting ``rst_smp_n`` alone sets the write pointer to 0. The read side
       then sees 10 entries in an 8-entry FIFO and replays old samples. Asserting ``rst_core_n`` alone lets the write
       side keep accepting samples.
     - serious
     - Each crossing stays idle while either of its sides is in reset, and both FIFO pointers stay at 0 under
       either reset. The ring port forwards frames unchanged while the core is in reset.
     - ``reset_smp``, ``reset_core``, ``reset_ring``
   * - R3
     - With a registered ``res_ready``, a record that transfers at edge t is still in the output register in the next
       cycle, because its load enable came from ``res_ready`` one cycle earlier. The record is sent twice.
     - serious
     - ``res_ready`` drives the load enable of the ``res_data`` register directly. ``aid_data`` enters through a
       skid register so that ``aid_ready`` is a register output.
     - ``backpressure``
   * - R4
     - A margin applied inside the top-eight insert, at 8, reports the wrong candidate. Candidate 900 beats candidate
       100 by 20 in epoch n and by 5 in epoch n + 1, so 100 is reported although 900 scored higher both times.
     - serious
     - The best candidate is held across searches and is replaced only when the new top score beats the previous
       best's new score by more than the margin.
     - ``search``, and in the ECO revision ``margin`` (an incumbent held over near-equal candidates, a lead of
       exactly the margin kept and one more replaced, margins 0 and 255, a MARGIN write refused during a
       search, the first search after a clear and after a core reset), run in CI (``make eco-bench``) and in
       the ECO revision's sign-off of runs 012 to 014 (signed off in run 014), where the gate-level ``margin`` case
       passes on the final netlist and ``eco/eco2_check.py`` proved the plan before the database
   * - R5
     - ECO 1 as a plain rounding stage needs 6 to 8 cells an output, because the library has no adder cells. The 32
       mixer outputs take 192 to 256 cells, over the limit of 150. A comparison of two syntheses hides this, because
       the truncating base has no logic for the dropped bits.
     - serious
     - Every mixer sum is odd, which makes rounding a constant bias. The base adds that bias from the kept tie cell
       ``u_bias_tie``, and the ECO swaps only that cell. The ECO is measured by applying it to the base database.
     - ECO 1's counts of cells added, removed and moved on the routed base (run 011: 1, 1 and 0; run 012: 7, 1 and 0; runs 013 and 014: 1, 1 and 0).
       Every case of the ECO revision (``tests/cases/eco``) expects rounded mixer outputs, ``full_scale`` at
       full scale.
   * - R6
     - Serial context swaps of 50 cycles a channel add 1,600 cycles, and 32 channels take 40,000 cycles of a
       segment.
     - serious
     - Channel switches are overlapped. Accumulators start each slot at zero, a snapshot bank holds the finished
       sums, and the next channel's state is prefetched.
     - ``workload`` (``segment_cycles``)
   * - R7
     - With leaf clusters of 8 under the fanout limit of 8, the eight margin flops of ECO 2 would need a leaf of 9 or
       a new buffer in the frozen tree.
     - serious
     - Leaf clusters near the mixers, the register bank and the top-eight list drive at most 6 sinks.
     - floorplan and scan target check; runs 011 to 014, where the eight flops hang on existing leaves of
       ``u_regs.regs_clk`` with no new clock buffer, and the ECO revision's sign-off, whose gate-level runs of the
       ``margin`` and ``registers`` cases write and read the new flops on the final netlist
   * - R8
     - A segment length in words that is not a multiple of 6 breaks the bank-0 start. With 100 words, segment 1
       starts in bank 4 but the reader starts at bank 0, four words early.
     - minor
     - ``SEG_ROWS`` counts rows of six words.
     - ``short_segment``
   * - R9
     - A ``clk_core`` pin at the middle of the south edge lies under the context RAM, which covers x = 1,400 um
       wherever it sits between the columns. The trunk detours by 400 um or more.
     - minor
     - ``clk_core`` enters on the free stretch of the south edge between the context RAM and the cross-product RAM.
     - insertion and skew script on the clock tree
   * - S1
     - After a gap in the samples (a reset or restart of the sample path), the code replicas cannot be realigned,
       because the tracking engine and the block do not agree on the number of any sample.
     - serious
     - Samples are numbered from the release of ``rst_smp_n``, and ``RESTART_COUNT`` gives ring sample 0. Start words
       carry a target millisecond, and each channel is unaligned until its start word takes effect.
     - ``reset_smp``, ``reset_core``, ``aiding``
   * - S2
     - ECO 2 needs a path that reads the previous best's score, which the base lacked. Adding it with the margin
       register exceeds 150 cells.
     - serious
     - The base reads the previous best's new score after each search and compares against a margin held by tie
       cells. The ECO replaces the ties with the register.
     - ``search``, ECO 2 script's counts on a trial on the base database
   * - S3
     - A reset of one domain changed live signals asynchronously in the running core, so flops of another domain
       could go metastable or take a pointer from before the reset.
     - serious
     - Each reset reaches the other domains as a flag through ``acr_sync``, taken there as a synchronous clear, and
       the crossing pointers and toggles pass one stage more than that flag.
     - ``reset_smp``, ``reset_core``, ``reset_ring``, ``requests_meet``, crossings check of the sign-off command
       with each reset's entry limited to its own synchronizer
   * - S4
     - When ``res_ready`` stays low for longer than a channel slot, the results had no defined outcome. A record of
       the next epoch could meet one that was not yet sent.
     - serious
     - A frame is held in the cross-product memory and sent only when complete. A new frame that meets an unsent
       one is dropped whole, with ``STATUS.overflow`` set and ``DROPPED_FRAMES`` counted.
     - ``backpressure``
   * - S5
     - Host writes during a search mixed old and new satellite data in one set of scores.
     - serious
     - ``CONTROL.search_hold`` keeps the next search from starting, ``STATUS.search_busy`` shows a running one, and
       an access to the search's memories during a search is refused with ``STATUS.collision`` set.
     - ``search``
   * - S6
     - A restart during a search cleared every slot's valid flag, which the running search reads for each term, so
       the rest of the search scored 0 and ``BEST`` moved to a wrong candidate. A sample reset did the same.
     - serious
     - A restart clears the slots only while no search is pending or running.
     - ``requests_meet``
   * - S7
     - ``NUM_CANDIDATES`` lowered during a search left a best outside the new range, held with a stale score that
       no candidate of the range could beat.
     - serious
     - The clear of a write that meets a running search waits until the search has stored its records, and a best
       at or above the searched range counts as no previous best.
     - ``requests_meet``
   * - S8
     - A start word that a restart handed back to pending was applied at the new session's first boundary when
       its target matched, aligning the channel to a replica of the old session.
     - serious
     - A per-channel flag marks a returned word, and its next take drops it as late. A new word for the channel
       clears the flag.
     - ``requests_meet``
   * - S9
     - The ring port cleared its crossing flops of one domain directly from the other domain's raw reset, in the
       middle of that domain's cycle. A write that had passed to the core could be lost or half taken, and a
       served frame could leave with a metastable served bit.
     - serious
     - Every flop of the port is reset only by its own domain. The core's up flag and the ring side's core-down
       flag cross through ``acr_sync``, and the core rises after a reset only once the ring side has seen it down.
     - ``requests_meet``, crossings check as for S3
   * - S10
     - A net into an SRAM broke the antenna rule in the GDS while the router's check and sign-off passed it:
       ``u_xprod.u_xprod_ram.u_sram/A_ADDR[4]`` at 222 against 200 on Metal2, counted with the wire inside the
       macro and with a driver or diode credited only from the metal that joins it. The router's check does not
       count the macro's own wire, and the halo on the pin edge of the context and cross-product RAMs keeps every
       cell at least 40 um from their pins.
     - serious
     - From global route on, each SRAM input has an antenna diode fixed beside its pin, or just beyond the halo,
       and each cell input that an SRAM drives has one beside it. A later repair that leaves a pin's diode on
       another net gives it back, or a new one (``flow/macro_diodes.tcl``).
     - every routed stage fails on a pin without a diode within 20 um of it or of its first free row; the stricter
       copy of the kit's antenna deck, run by hand on the GDS of both revisions of runs 034 and 035, flags no SRAM
       pin (record 033)
   * - R10
     - A metal-only change reroutes nets, and a long one can break the antenna rule. Metal5 is the top signal
       layer, so no jumper can go above it, and a new diode would add a cell to the base layers.
     - serious
     - Every spare group holds antenna diodes on its low ties. The metal-only round moves the nearest free diode
       onto a net that fails the antenna check, and runs none of ``repair_antennas``, ``repair_design`` and
       ``repair_timing``.
     - antenna and ``frozen`` checks of the ECO revision (base layers kept, 0 cells added or moved)
   * - R11
     - A flop added 100 um from a leaf adds 7 to 28 ps to that leaf. With 13 ps of skew margin at the slow corner
       (run 014) and leaves filled to 8 loads by the second timing ECO round, a change could break the skew limit
       or find no leaf with room.
     - serious
     - The base aims its skew at 0.55 ns at the slow corner. Registers left on inner tree nets are hung on leaves,
       and every leaf keeps 6 register sinks or fewer after each repair stage. ECO flops prefer leaves that arrive
       30 ps or more before the latest sink.
     - clock reports of both revisions, leaf check of the base (``make check-clock-leaves``)
   * - R12
     - A spare flop that the stitcher takes into a chain is no longer free, and with its clock tied it would stop
       the chain from shifting.
     - serious
     - Spares carry the prefix ``spare_``, which the stitcher, the chain check and the ECO's chain search skip.
     - scan flush of the base, chain check failing on a spare flop put into a chain
   * - R13
     - A spare in a pin channel or beside an SRAM takes the rows and tracks that the channel's registers and the
       SRAM pins need, and a change to a channel's registers finds no spare near them.
     - moderate
     - No spare lies in a pin channel or within 45 um of a macro. A small group stands beyond the open end of each
       channel.
     - floorplan check on the spares, failing on a spare in a channel
   * - R14
     - Spares cost area and leakage in every part, whether a change uses them or not.
     - moderate
     - The first estimate was about 1,300 cells, under 3% of the placed cells. The dense cover at 80 um that the
       100 um reach needs after legalization took it to 1,599 cells in 78 groups, 3.27% of the placed cells
       without fill, 18,924 um² and 0.22 uW of leakage at the typical corner. The record of each release run gives
       the count, area and leakage.
     - spare budget in run record 016
   * - R15
     - A spare with no connection at all does not appear in the netlist comparison of the sign-off's ``frozen``
       check, so once a change connects it the check counts it as an added cell, although the base layers hold it.
       On the routed base of commit 466bba7 the high tie that ECO 1 takes was counted so (1 cell added).
     - serious
     - Each high tie drives a net of its own, ``spare_<group>_high_0``, that nothing reads. The ECO's free-spare
       test accepts that net, and the floorplan check requires it.
     - ``frozen`` check of the ECO revision (0 cells added), floorplan check failing on a high tie with no net
       (``tests/cases/spares/tiehi_open.def``)
   * - R16
     - A gate on a bank that reloads every cycle is invisible at the ports. In 1.1 the code mixers put out zero
       without a word, so that the accumulators need no enable, and a gate on ``sum`` held open would behave
       exactly as 1.1 and pass every case of the bench. With the mutant draw at its bar, one such survivor fails
       the ``mutants`` check.
     - serious
     - Each gate is the only thing that keeps its bank's value. The load multiplexers and the code mixers' zero
       output are gone. A gate that still has no effect at the ports (the next slot clears or reloads the bank
       before it is read) is kept only where it stops a large bank for most of the run, and the specification
       lists it as equivalent.
     - ``mutants`` with the gated RTL and the bench of 1.1 (27 of 30, 19 of 20), the gate table of the specification
   * - R17
     - Down-sized leaves leave no room for the flops of a late change. A 6-sink leaf on ``sg13g2_buf_2`` with two
       more flops at 100 um would reach about 175 ps of slew and move the skew to about 0.61 ns, and a metal-only
       change cannot resize it.
     - serious
     - Every leaf is an ``sg13g2_buf_8`` or larger, and the trunk keeps ``sg13g2_buf_16``. The tree builder takes
       these sizes itself, so that it balances the tree with them.
     - clock report and clock slew of the ECO revision, leaf check
   * - R18
     - An SRAM branch tapped 0.3 ns before the register mean gives about 0.57 ns of skew at the slow corner, and
       0.61 to 0.70 ns once extracted.
     - serious
     - Each SRAM branch aims at no earlier than the latest register less the skew target's margin, and a delay
       buffer stands beside the SRAM's clock pin only where the extracted arrival is earlier than that.
     - clock report of both revisions at every corner
   * - R19
     - A top-eight enable taken straight from a flop is a cycle stale. After a clear, offers 5 then 3 would give
       [3, 5] in place of [5, 3].
     - minor
     - Each rank's gate opens on ``offer_valid`` and the compare against the list as it stands, timed at the gate
       pin.
     - ``full_scale`` and ``search``
   * - R20
     - The outline cannot be both kept and sized from the netlist at 46%. Removing the load multiplexers alone
       frees several thousand square microns and would move the core, the spare grid and the pins.
     - minor
     - The core is pinned at the outline of 1.1 (``CORE_WIDTH``, ``CORE_HEIGHT``), and the floorplan check holds
       it there and holds the utilization at start within its tolerance of 46%.
     - floorplan check, ``die_area_um2`` goal
   * - R21
     - A gate cannot drive a leaf cluster. ``sg13g2_slgcp_1`` is the strongest gate in the kit, and its output stage
       is a ``buf_1`` (record 021): on a 6-sink leaf of about 38 fF it gives 164 ps of slew at typical, and on eight
       leaf buffers 0.5 ns at slow.
     - serious
     - A gate drives one stage buffer beside it, which drives the leaves; a gate never drives registers.
     - sign-off's clock slew (121.5 ps in run 025, 115.9 ps in run 023, both revisions) and the leaf check
   * - R22
     - Equal stage counts do not balance a gate against a buffer: into four ``buf_8`` leaves the gate and its leaf
       take 343 ps more than a ``buf_8`` and its leaf at slow, 220 typical, 142 fast (record 021).
     - serious
     - Free registers get a ``buf_1`` at the gate's level, which matches the gate to within 41 ps at every corner,
       and each level is sized to balance its loads at the slow corner; the insertion target counts the gate.
     - the clock report at every corner: passes within 0.6 ns; at the slow corner 0.462 ns in run 035 (release
       1.3.2) meets the aim of 0.50 ns, which runs 025 and 027 (0.533 ns) and run 032 (0.507 ns) missed; delay
       cells on light stages gave 0.450 ns in run 029, whose layout failed LVS and ECO setup, and were taken back
       (record 027)
   * - R23
     - A leaf-level gate breaks fanout 8 or the gate count: the mixer's 96 flops need 16 leaves of 6.
     - serious
     - A gate's part holds at most 8 leaves within 400 um; a larger bank takes clones of its gate made by the flow,
       each with the gate's enable and test enable nets (85 clones on 148 gates in record 022).
     - ``equiv``, the gate-level bench, the scan flush and sign-off's fanout check on the netlist with the clones
       (runs 023 to 025, both revisions)
   * - R24
     - The SRAM floor of the latest register less 0.50 ns makes the skew 0.50 ns by itself.
     - serious
     - SRAM branches hang from regional taps and free drivers, no earlier than the latest register less 0.40 ns at
       the tree, and the routed rounds hold them after the latest register less 0.45 ns (``CLOCK_SKEW_TARGET`` of
       0.50 ns); the ECO revision is held to 0.55 ns.
     - the clock report of both revisions (SRAM pins 0.06 to 0.23 ns before the register mean, the
       earliest 0.443 ns before the latest register, run 025) and sign-off's setup at slow (+0.094 ns)
   * - R25
     - Repair to 20 ps of hold does not give 20 ps at sign-off: 1.2 repaired with 30 ps and sign-off read 4.7 ps.
     - serious
     - The routed rounds repair hold with 50 ps on the flow's own extraction (``ECO_HOLD_MARGIN``), and the 20 ps aim
       is judged on sign-off's figure for the base.
     - sign-off's hold at the fast corner: +47.4 ps in the base (run 025) and +47.1 ps in
       the ECO revision (run 026)
