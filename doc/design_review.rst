Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given
only the requirements and the plan. A second reading of the plan added four cases (S1 to S4). A reading of the lane section after the held write-back change of 1f690cc, given only the requirements and the plan, added L1 to L8; L1 to L6 are now answered in the plan and covered by directed unit cases, and L7 and L8 needed no change.
Each row gives the failing case, its severity, the fix now in the specification and the test or
run that covers it. Where a cover has not run yet, the README's results table and
``signoff/pending`` say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With ``test_mode`` = 1 the reset synchronizers are in the chains, so shifting a 0 through
       a second stage resets the core and clears every chain.
     - Serious
     - Each synchronizer is bypassed when ``test_mode`` = 1. The reset then comes from the pin,
       which the tester holds inactive during shift.
     - Scan shift simulation through all eight chains with 0s at the synchronizer positions;
       ``shift``-mode crossing entry for the bypass.
   * - R2
     - ``rst_n`` at word 50 leaves words 50 to 99 of the cut segment to arrive after reset, and
       the writer decoded them as a segment from stale buffer contents. A misplaced
       ``in_last`` did the same.
     - Serious
     - After ``rst_n`` the writer hunts for a valid segment-start ID. Framing and ID errors are
       counted, the segment is dropped and never reaches ``fs_``.
     - Bench runs ``reset`` and ``errors`` (``in_last`` at words 97 and 102).
   * - R3
     - With the format bits in the AXI domain, ``axi_rst_n`` alone changed how a 625/50 stream
       was decoded.
     - Serious
     - Every register is a ``clk`` flop cleared by ``rst_n`` alone. ``axi_rst_n`` resets only
       the AXI handshake and read path.
     - Bench run ``axi_reset`` (bit-exact 625/50 output, access in the first cycle after).
   * - R4
     - Interrupt status in ``axi_clk`` missed a one-cycle ``clk`` event on half of the phases.
     - Serious
     - Sticky status in ``clk``, set wins over clear, clear as a one-cycle ``clk`` pulse,
       ``irq`` registered in ``axi_clk``.
     - Bench run ``errors`` (events on both ``clk`` phases, set against clear).
   * - R5
     - Rows before columns gave four pixels of one column a cycle, one byte of four tile words.
     - Serious
     - Columns first, rows last, in the RTL and the model alike.
     - Bench runs ``workload`` (``segment_cycles``) and ``modes`` (both DCT modes bit-exact).
   * - R6
     - A 525/60 right-edge 16x16 macroblock needs two addresses per chrominance row.
     - Serious
     - Such rows are written as two tile words, to lines y+r and y+8+r. The segment fills all
       256 tile words, and the frame store needs a chrominance pitch of at least 23 words.
     - Bench run ``right_edge``, including DIF sequence 0 segment 24.
   * - R7
     - The mid-height row did not fit: about 2,040 um against a 1,850 um core.
     - Serious
     - Segment buffers stacked back to back, 1.8 um apart, at the west edge; west pins between
       the north SRAM row and the stack.
     - First floorplan and global placement, density and congestion maps, floorplan check.
   * - R8
     - The south pin row put the handshakes 35 um off the edge centre.
     - Serious
     - Symmetric order, 60 pins on each side, the middle handshake pin on the edge centre.
     - Floorplan check of the pin order, seen to fail on a shifted pin.
   * - R9
     - Frame addresses had no way from stage 3 to the read-out.
     - Minor
     - Fixed tile word index; the read-out computes each address from the descriptor.
     - Bit-exact ``fs_addr`` in every bench run.
   * - R10
     - One event per SRAM write capped stage 2 near one event a cycle.
     - Minor
     - Each lane packs four events into a staging word.
     - ``segment_cycles`` at the chosen ``LANES``.
   * - R11
     - The area estimate left out scan-flop area and the fanout-8 trees.
     - Minor
     - The core is derived from the scan netlist, and ``LANES`` from the first synthesis.
     - First synthesis cell report and the floorplan utilization figure.
   * - D1
     - A lane's write-back and an allocator write meet on one table entry.
     - Left to the designers
     - The specification fixes the priority (see the plan, block-state table).
     - Table assertion in every bench run; bench run ``spill``.
   * - D2
     - Two error events on one counter in one cycle.
     - Left to the designers
     - Stage 2 reports its codeword errors once per segment as a count; the writer raises at
       most one error per segment.
     - Bench run ``errors``.
   * - D3
     - The chip must supply the 25 MHz shift clock on both clock pins in phase.
     - Left to the designers
     - Integration note.
     - None in this block; stated in the integration notes.
   * - D4
     - The strip under the tile buffers with a 40 um halo.
     - Left to the designers
     - Floorplan script keeps the strip and halo. No vertical route crosses a tile buffer, so
       the tree stage clocks the strip's registers from a tree inside the strip, fed through the
       clear column between the tile buffers (plan, Clock tree, Port strip).
     - Floorplan check; the clock report on the routed database (twelfth pass).
   * - S1
     - An asynchronous reset of one domain is sampled by the other, still running, domain: a
       read captures counter bits as they clear, ``irq`` can go metastable, and a format write
       strobe can be cut by ``axi_rst_n``.
     - Serious
     - Every flop that feeds the other domain is cleared through D by its reset synchronized at
       both edges, so both crossings stay timed paths. A flop that the other domain samples
       takes a term that its own domain's reset changes at once (a flop that the reset clears,
       or an AXI input, which a master in ``axi_rst_n`` drops or drives to any value) only as
       the one flop that decides, or as a held capture. The register file copies its event
       and status inputs (``seg_done``, the error and hop pulses, busy and ``in_sync``), which
       come from core flops that ``rst_n`` clears at once, into flops without reset, and the
       counters, INT_STATUS and STATUS take the copies, so every event reaches them one
       ``clk`` cycle after its source. On the AXI side the capture flops take the address
       decode, strobes and data at the edge at which the ready rises and hold them, under a
       flop without reset, until the grant flop decides the write from its handshake at the
       next edge. ``axi_rst_n`` clears the ready at once, so a reset that meets the capture
       edge withholds the write, one that meets the decision edge finds the captured values
       settled, and a write lands whole or not at all.
     - Bench runs ``reset`` and ``axi_reset``, the unit bench's AXI reset runs, and
       ``crossings`` in sign-off. ``make reset-cone-check`` (in ``make ci``) judges, in the
       RTL as Yosys elaborates it, every cell that samples the other clock, and on the AXI
       side every ``axi_clk`` register without reset terms that launches into one. Among the
       registers in such a cell's cone, those with a reset term must be either one single-bit
       grant, or held captures whose enable and clear carry no reset term. A grant that gates
       a capture must be forced low while the reset is asserted, the capture must hold at
       every edge at which the grant can rise, and the cell must take nothing from the capture
       while the grant is low. The first two are decided by constant propagation and by
       enumerating the capture's load condition, and the third by propagating a low grant.
       The check passes on the current RTL. It fails on release 1.3's RTL (8de69df) with 12
       faults (the write strobe's address decode loads at the edge at which the grant rises,
       and the data reach the registers with no grant), on release 1.2's (749828a) with 43,
       and on each of six spoiled copies. It shows structure only. It does not judge the
       netlist or timing, nor how soon a grant settles when a reset meets its edge, which
       rests on the full cycle that follows. It does not count the reset pins themselves,
       which the clear synchronizers sample on purpose. It judges a flop of several bits as
       one register, and it follows launch registers on the AXI side only, because ``rst_n``
       clears every register within five ``clk`` edges and a read in that time is answered
       with SLVERR and data 0. A two-state simulation cannot show a torn capture, so no bench
       run covers it.
   * - S2
     - AXI accepts and loses register writes while the core registers are in reset.
     - Serious
     - The AXI ready outputs stay low until the core registers leave reset. An access caught
       by a core reset is answered with SLVERR.
     - Bench run ``reset`` (access in the first cycle after the reset ends).
   * - S3
     - Discarding through the next ``in_last`` after a short segment or after reset throws away
       the next good segment.
     - Serious
     - The discard ends at the faulty segment's own ``in_last``. After reset the writer starts
       on the first valid segment-start ID.
     - Bench runs ``errors`` and ``reset``.
   * - S4
     - The plan did not say whether the bits after a bad codeword are spare, which changes other
       blocks' pixels.
     - Serious
     - An error ends the block at the bad codeword's first bit, and the area being read gives no
       more spare bits (see the plan, codeword errors).
     - Bench run ``errors`` (codeword errors, bit-exact output).
   * - L1
     - A lane's cursor write after a return can meet an allocator hop on the same donor, and the
       plan does not say which fields each writer owns after pass 1 or that the lane makes no
       request until its write is seen.
     - Serious
     - The plan (stage 2) gives the allocator the spare count after pass 1 and the lanes the
       other fields, lets a return's write meet a lane's cursor write on one entry since they
       write different fields, has a lane's cursor writes taken before its job ends and so
       before any other lane is handed bits from that donor, and has a lane ask for bits only
       in RUN, never with a write outstanding.
     - Locked bench runs ``spill`` and ``stalls`` pass with ``held_write``. Unit cases
       ``pass3_cursor`` and ``pass3`` in ``make unit`` (``stage2_l1_cursor_hold0/1/3/8``,
       ``stage2_l1_pass3_hold0/1/3/8``): the write port held 0, 1, 3 and 8 cycles; in
       ``pass3_cursor`` block 7's cursor is written after a return (beside the return's own
       write twice) and pass 3 then hops block 7 four times; bit-exact events, table after
       pass 3, and no hop or request meeting a lane write not taken. Ran and passed.
   * - L2
     - The next user's read select could pick the current block again while its write-back is
       held by the port, and "written back" is not defined as formed or taken.
     - Serious
     - The plan (stage 2, lane write-back) defines written back as taken by the port: the lane
       leaves a write state only in that cycle, every read port sees the entry from the next,
       and the scheduler's pass-2 start and the next-user search read the status from the
       table, so neither acts on a write the port still holds.
     - Bench runs ``stalls`` (seeds 1 and 2) pass. Unit case ``three_finish`` in ``make unit``
       (``stage2_l2_hold1`` to ``stage2_l2_hold5``): the write port held 1 to 5 cycles, all
       three lanes offering their write-backs at once (4 to 32 cycles), bit-exact events,
       error count and table after pass 3, and no table read or spill job start meeting a
       write not yet taken. Ran and passed.
   * - L3
     - The plan does not say when an event's slot is counted, so a held cursor could be one slot
       short under an event writer stall.
     - Moderate
     - The plan (stage 2) says that a slot is counted when the lane forms the event into its
       event register, so a cursor written back counts the events the writer has not yet
       taken, and a writer stall holds the head but never makes a count short.
     - ``held_write`` compares the held cursor with the live one in every cursor write of the
       bench runs. Unit cases ``keep_split`` and ``pass3_cursor`` in ``make unit``
       (``stage2_l3_stall_*``), with the event writer's ready forced low by the bench for 12
       cycles after a lane leaves RUN, then after every event, then with the write port held
       3 cycles as well: KEEP_TAIL, KEEP_SPLIT and CURSOR_WRITE writes taken with the lane's
       last event not yet in the writer (3, 6 and 2 of them), every cursor written equal to
       the next free slot counted from the events formed, bit-exact events. Ran and passed.
   * - L4
     - Grants still in flight when a job ends, and the bits after a codeword error in a donor,
       are not described against the held registers and the returns.
     - Serious
     - The plan (stage 2) says that after an error in pass 2 or 3 the area holding the failed
       codeword's last bit is set to 0 spare bits, the bits of later fragments, those of a
       request still in flight included, go back from the bit after the failed codeword, and
       returns wait for a request's last fragment after an error and at a job's end alike, so
       no fragment arrives in the cycle before a cursor write.
     - Bench run ``errors`` passes bit-exact. Unit case ``donor_error`` in ``make unit``
       (``stage2_l4_donor_error_hold0/1/3``): block 0's third request hops donors 1, 2 and 3,
       its 64th coefficient (past 63) lies in donor 2, and 2 fragments reach the lane after
       the error; bit-exact events, 2 codeword errors, and spare counts and cursors after pass
       3 equal to the model's. Ran and passed. No run makes the returns wait for a fragment in
       flight (0 cycles counted): a request has at most two hops once the lane holds bits, and
       its last fragment arrives before the error or job end reaches the returns.
   * - L5
     - With no region under the head (bits run out at a codeword's end) the cursor write's entry
       is not described.
     - Moderate
     - The plan (stage 2) says that with no region under the head the cursor write takes the
       last donor in which the lane started a codeword, else the tail, with its next free slot,
       and that a pass-2 job running out with no split codeword writes only the user's entry
       and the tail's cursor.
     - Unit cases ``exact_end`` (EOB on the macroblock's last spare bit) and ``exact_keep``
       (a coefficient there, EOB in pass 3) in ``make unit`` (``stage2_l5_exact_end``,
       ``_hold3``, ``_stall``): the cursor write with no region under the head takes region 2
       with its next free slot (a rule check), pass 2 of ``exact_keep`` ends in KEEP_TAIL
       without KEEP_SPLIT (seen in the trace), events bit-exact, with the write port held 3 cycles and with the event
       writer stalled. Ran and passed.
   * - L6
     - Reset in mid-segment and inside a write state is not described for stage 2.
     - Moderate
     - The plan (stage 2) says that ``rst_n`` in any cycle returns every lane to IDLE and the
       table to pending entries with no spare bits and cursor 0, drops a write-back held at the
       port, a held return and events not yet stored, and that stage 2 then decodes the next
       segment offered from its start.
     - Bench run ``reset`` (reset at word 50) and ``make reset-check``. Unit case
       ``keep_split`` in ``make unit`` (``stage2_l6_reset_*``): reset in RUN at cycles 150 and
       260, and inside KEEP_SPLIT and CURSOR_WRITE both in their first cycle and with the
       write offered and held 3 cycles; in each, stage 2 idle, nothing written and the table
       cleared through the reset and 8 cycles after, then the cut segment and the next one
       decoded bit-exact. Ran and passed.
   * - L7
     - A pop of a used tag in the cycle before the write.
     - None found
     - The held registers keep the region and cursor values, not a tag index.
     - ``held_write`` in every bench run.
   * - L8
     - A format change between segments.
     - None found
     - None needed.
     - Bench run ``format``.
