gfpt_demap design review
========================

Each row is a fault in the plan or in the integrated design, shown by a
failing case. The disposition is the one in the current specification, and
the last column names the testbench run (``+test=NAME``) or the layout run
that covers it. Runs marked "not yet made" belong to stages of the flow that
have not been reached.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 40 10 35 15

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Twelve clients of a lane with aligned fills complete in 12 consecutive
       cycles, and a pool of 8 entries with 4 channels drops 4 of them
     - serious
     - any-free-channel scheduling, with 20 entries and 6 channels for the
       built lane (16 and 4 a lane with two lanes)
     - test=pool
   * - At +100 ppm the read side cannot skip a word, so the buffer overflows
       after about 3 ms
     - serious
     - fill words deleted on the write side above HIGH_MARK and repeated on the
       read side below LOW_MARK
     - test=ppm
   * - The payload header is removed before descrambling, so every frame's
       first superblock is uncorrectable on a clean line
     - serious
     - the whole payload area is descrambled, then the payload header is
       removed
     - test=workload
   * - A line error leaves the descrambler as two bits 43 apart, and 493 of 536
       positions are flagged uncorrectable
     - serious
     - single and pair syndromes both corrected (536 and 493, all distinct)
     - test=correct
   * - A superblock dropped at the pool still advances the client's disparity
     - serious
     - encoder per client behind the packer, so only characters that are
       written change the disparity
     - test=pooldrop
   * - A re-enabled or moved client resumes from its frozen context and emits a
       false superblock and false errors
     - serious
     - fresh flag per client and lane, lane changes only while disabled,
       disabling discards pool entries
     - test=provision
   * - After two lost frames the buffer empties and the read pointer passes the
       write pointer, replaying old words
     - serious
     - IDLE below two words, restart at 64 words, a full buffer drops and
       counts
     - test=delineation
   * - Leaf buffers added after a balanced tree turn the planned early macro
       offsets late
     - serious
     - macro clock pins kept out of the register tree and clocked by a branch
       of their own from the root net, its root buffer sized to the plan
       (trims on upper tree nets did not converge), and the register tree
       delayed by whole buffers where that root cannot reach the plan
     - clock report of run route-r6: 44 of 44 offsets within 15 ps of the
       plan, -73.5 to -84.5 ps at SS
   * - Buffer delay halves at FF, so one planned offset misses by more than
       15 ps at one corner and macro hold fails at FF
     - serious
     - offsets planned per corner, -72 ps at SS and -47 ps at FF
     - clock report of run route-r6 (worst error 12.5 ps at SS and 6.9 ps at
       FF), hold at FF of the whole sign-off run of route-r5
   * - With the write-back at SB and the macro clock 80 ps early, the write
       path has 90 ps less than the SB loop
     - serious
     - write-back bank beside the macros, written one edge later, bypass
       extended by one distance
     - test=distance, write-path slack in run place-l1
   * - Four errored idle headers in one word count as one, and a reg_clk reset
       between a read and its acknowledge loses the value
     - serious
     - up to four events a lane a cycle, clear by subtracting the returned
       value only when the handshake completes with reg_clk out of reset
     - test=delineation, test=resets
   * - After a reset of either end, the two ends of the buffer disagree on the
       running disparity
     - serious
     - starting disparity stored in bit 40 of each word, restart on a fill word
       that matches the line
     - test=resets
   * - A packer without carry-over waits for four valid characters after
       leading pads and exceeds the latency budget
     - serious
     - up to three characters carried across superblocks
     - test=workload
   * - A mirrored second lane needs flipped macros
     - minor
     - R0, MX, MY and R180 allowed, never a 90 degree turn
     - floorplan check of run place-l1
   * - Only 13 header offsets lie inside a word
     - minor
     - the three straddling candidates completed from stored tail bytes
     - test=workload
   * - The disparity is known four stages after the write-back, not seven
     - minor
     - figure corrected, the disparity stays outside the context
     - test=pooldrop
   * - Dropped slots had no counter
     - minor
     - one dropped-slot counter a lane
     - test=provision
   * - The dropped-slot counter mixed slots that name no client (IDs 24 to
       31) with provisioning mismatches
     - minor
     - from release 1.2 on it counts only slots for a disabled client or a
       client bound to the other lane, and REVISION (0x1F1) reads 0x0102 so
       that software can tell the rules apart
     - test=provision
   * - A stopped read side could restart with two words stored, run dry at
       once and then discard a whole stored frame without a count
     - serious
     - from release 1.3 on it discards up to the first fill word or SOF of its
       line's disparity and restarts there once 64 words are stored from it
     - test=restart
   * - A slot read at an enable's access edge left the fresh flag set, so the
       next slot was decoded from the initial context again
     - serious
     - from release 1.3 on the read clears the flag in the cycle of the pulse
     - test=enable
   * - A word in the lane at a disable set the lane's view of sync again, so
       stat_sync rose at the next enable with no word decoded
     - minor
     - from release 1.3 on such a word leaves the view clear
     - test=enable
   * - A remainder of 64 to 66 bytes in front of a header at byte 13 to 15
       became an uncorrectable superblock
     - minor
     - from release 1.3 on the frame's bytes end in front of the header
     - test=restart
   * - The egress read inputs on the tile clocks fail hold (about 192 inputs)
     - minor
     - hold cells on those inputs
     - hold at FF of the whole sign-off run of route-r5 (+9.5 ps)
   * - Port registers far from the mean clock arrival break the port budgets
     - minor
     - port registers held within 30 ps of the mean arrival
     - clock check of the whole sign-off run of route-r5 (0 port registers
       over)
   * - A read and a write of one context address at one edge
     - minor
     - both clock pins of a context macro on one net, so the old word is
       returned and the last-written register supplies distance 4
     - test=distance
   * - A Gray pointer used while the far side leaves reset can be stale
     - minor
     - used only after the far ready flag has been high for the synchronizer's
       depth
     - test=resets
   * - One wide multiplexer over the pool would cost about 15,000 cells a lane
     - minor
     - entries present one block at a time, so a channel selects among few
       sources. The stored superblocks still cost 520 flops an entry
     - run synth-l1
   * - Shared flops and macro area were understated
     - minor
     - estimates replaced by the measured 28,084 registers and 9,082 um2 of
       macros
     - runs synth-l1 and place-l1
   * - The tiles drain only 24 x 850 million characters a second, so a
       full-rate workload without idle frames overflows
     - minor
     - with one lane the clients fill about 96% of it with frames of eight
       superblocks, and idle frames fill the rest
     - test=workload
   * - Running disparity in flops departs from the requirements
     - minor
     - none needed, the reason is given in the specification
     - test=pooldrop
   * - After an enable or an underrun in mid-frame, a client can wait for ever
       for a fill word whose disparity matches its line
     - serious
     - EOF re-selection in the encoder, and EOFa from the read side before
       fill, so every frame ends negative
     - test=delineation, test=provision
   * - After a dropped superblock of 63 characters or an enable, packed words
       are no longer aligned to ordered sets
     - serious
     - the packer starts a word at every K28.5 and clears its carry on disable
     - test=pooldrop, test=provision
   * - The pool of 12 with fixed channels overflows on a legal slot order
       (twelve completions, then a run of one client)
     - serious
     - more entries and any free channel, derived from the calendar rule of at
       most 4 slots of a client in any 16
     - test=pool
   * - Rate matching recognizes only IDLE, while 8GFC links fill with ARB(FF)
     - serious
     - IDLE and ARB(FF) are both fill words, and the word repeated is the
       client's own
     - test=ppm
   * - Single-bit core-header errors in sync are not corrected as ITU-T G.7041,
       clause 6.3.1, asks
     - serious
     - corrected in the lane before UP selects its outcome, and counted
     - test=delineation
   * - Superblocks that begin with pad characters exceed the 13-cycle budget
     - serious
     - all-pad blocks skipped, partial words written at once. A start block
       whose first four characters are pads is still open (next table)
     - test=workload

Integrated design
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 35 15

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With one lane, 24 clients with aligned fills complete in 24 consecutive
       cycles. A scratch pool model gave an unbounded backlog with 4 channels
     - serious
     - 20 entries and 6 channels, all of which the worst burst of two clients
       completing twice in 32 cycles holds, with none spare
     - test=pool
   * - The latency counted from the RTL is 13 cycles with no spare, so a start
       block whose first four characters are 65B_PAD reaches the macro at E14
     - serious
     - the register stage on the channel buses was removed, so the count is
       12 cycles and such a block reaches the macro at E13. The latency run
       measures 13 cycles for a first group of pads and 12 otherwise
     - make latency (commit 3a67503)
   * - Frames of one or two superblocks from all 24 clients at full rate need
       106% and 100.3% of the one lane
     - serious
     - none in the design. The specification gives the lane load for each
       frame length, and the mapper's frames must fit it
     - test=workload
   * - Acquired across idle frames, the descrambler has seen no payload, so
       the first data frame can fail its payload-header check
     - minor
     - accepted, one frame is discarded at acquisition and no error is counted
     - test=delineation
   * - A tile reset drives IDLE at negative disparity at once, so the line
       disparity may jump there
     - minor
     - accepted, a reset of the tile restarts its lines
     - test=resets
   * - Synthesis maps each clock mux to OA222 in consensus form, with each
       clock on two pins, so the early and late arrivals through the mux lie
       53 ps apart at SS and every port path carries that spread
     - serious
     - the floorplan stage rebuilds the five muxes as AO22, one pin per
       clock, and the tree builder may not copy them
     - run record "Closure", route-r8 against route-r9
