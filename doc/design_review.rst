gfpt_demap design review
========================

The plan was reviewed by readers who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. A second reading
of the corrected plan worked further cases through the egress and the lane. The
table gives each finding with its disposition in the current specification and
the testbench run or layout run that covers it.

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
     - pool of 16 entries with any-free-channel scheduling (24 and 8 channels
       with one lane)
     - test=pool_phase
   * - At +100 ppm the read side cannot skip a word, so the buffer overflows
       after about 3 ms
     - serious
     - fill words deleted on the write side above HIGH_MARK and repeated on the
       read side below LOW_MARK
     - test=ppm
   * - The payload header is removed before descrambling, so every frame's
       first superblock is uncorrectable on a clean line
     - serious
     - the whole payload area is descrambled, then the payload header and pFCS
       are removed
     - test=clean_frames
   * - A line error leaves the descrambler as two bits 43 apart, and 493 of 536
       positions are flagged uncorrectable
     - serious
     - single and pair syndromes both corrected (536 and 493, all distinct)
     - test=line_errors
   * - A superblock dropped at the pool still advances the client's disparity
     - serious
     - encoder per client behind the packer, so only characters that are
       written change the disparity
     - test=pool_drop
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
     - test=underrun
   * - Leaf buffers added after a balanced tree turn the planned early macro
       offsets late
     - serious
     - macro clock pins hung one or two levels above the register leaves and
       trimmed late
     - skew schedule report at SS and FF on the routed layout
   * - Buffer delay halves at FF, so one planned offset misses by more than
       15 ps at one corner and macro hold fails at FF
     - serious
     - offsets planned per corner, -70 ps at SS and -35 ps at FF
     - skew schedule report, sign-off hold at FF
   * - With the write-back at SB and the macro clock 80 ps early, the write
       path has 90 ps less than the SB loop
     - serious
     - write-back bank beside the macros, written one edge later, bypass
       extended by one distance
     - test=bypass, placed timing of the write path
   * - Four errored idle headers in one word count as one, and a reg_clk reset
       between a read and its acknowledge loses the value
     - serious
     - up to four events a lane a cycle, clear by subtracting the returned
       value only when the handshake completes with reg_clk out of reset
     - test=counters, test=resets
   * - After a reset of either end, the two ends of the buffer disagree on the
       running disparity
     - serious
     - starting disparity stored in bit 40 of each word, restart on a fill word
       that matches the line
     - test=resets
   * - A packer without carry-over waits for four valid characters after
       leading pads and reaches 14 cycles
     - serious
     - up to three characters carried across superblocks
     - test=pads
   * - A mirrored lane 1 needs flipped macros
     - minor
     - R0, MX, MY and R180 allowed, never a 90 degree turn
     - floorplan check of the placed design
   * - Only 13 header offsets lie inside a word
     - minor
     - the three straddling candidates completed from stored tail bytes
     - test=workload
   * - The disparity is known four stages after the write-back, not seven
     - minor
     - figure corrected, the disparity stays outside the context
     - test=pool_drop
   * - Dropped slots had no counter
     - minor
     - one dropped-slot counter a lane
     - test=counters
   * - The egress read inputs on the tile clocks fail hold (about 192 inputs)
     - minor
     - hold cells on those inputs
     - sign-off hold at FF
   * - Port registers far from the mean clock arrival break the port budgets
     - minor
     - port registers held within 30 ps of the mean arrival
     - sign-off clock check
   * - A read and a write of one context address at one edge
     - minor
     - both clock pins of a context macro on one net, so the old word is
       returned and the last-written register supplies distance 4
     - test=bypass
   * - A Gray pointer used while the far side leaves reset can be stale
     - minor
     - used only after the far ready flag has been high for the synchronizer's
       depth
     - test=resets
   * - One wide multiplexer over the pool would cost about 15,000 cells a lane
     - minor
     - entries present one block at a time, so a channel selects among few
       sources
     - first synthesis cell count
   * - Shared flops and macro area were understated
     - minor
     - estimates corrected to 7,000 flops and 11,423 um2
     - first synthesis, floorplan
   * - The tiles drain only 24 x 850 million characters a second, so a
       full-rate workload without idle frames overflows
     - minor
     - the workload fills at least half of each lane's bytes with idle frames
     - test=workload
   * - Running disparity in flops departs from the requirements
     - minor
     - none needed, the reason is given in the specification
     - test=pool_drop
   * - After an enable or an underrun in mid-frame, a client can wait for ever
       for a fill word whose disparity matches its line
     - serious
     - EOF re-selection in the encoder, and EOFa from the read side before
       fill, so every frame ends negative
     - test=underrun, test=provision
   * - After a dropped superblock of 63 characters or an enable, packed words
       are no longer aligned to ordered sets
     - serious
     - the packer starts a word at every K28.5 and clears its carry on disable
     - test=pool_drop, test=provision
   * - The pool of 12 with fixed channels overflows on a legal slot order
       (twelve completions, then a run of one client)
     - serious
     - 16 entries, any free channel, derived from the calendar rule of at most
       4 slots of a client in any 16
     - test=pool_phase
   * - Rate matching recognizes only IDLE, while 8GFC links fill with ARB(FF)
     - serious
     - IDLE and ARB(FF) are both fill words, and the word repeated is the
       client's own
     - test=ppm
   * - Single-bit core-header errors in sync are not corrected as ITU-T G.7041,
       clause 6.3.1, asks
     - serious
     - corrected in the lane before UP selects its outcome, and counted
     - test=line_errors
   * - Superblocks that begin with pad characters exceed the 13-cycle budget
     - serious
     - all-pad blocks skipped, partial words written at once
     - test=pads
