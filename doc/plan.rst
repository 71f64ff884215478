Rapakivi-DVDEC plan
===================

Rapakivi-DVDEC decodes 25 Mb/s DV video segments (525/60 4:1:1 and 625/50 4:2:0) into 8-bit
pixels and writes them to the frame store with their frame addresses. One instance serves every
stream of the tape-playback controller. The block is hardened flat on IHP SG13G2 as the single
level ``dvdec`` at 143 MHz (7.0 ns). Its ports and registers are specified in the interface
document. This plan is the specification of what happens inside.

Throughout, "the standard" is IEC 61834-2, *Recording - Helical-scan digital video cassette
recording system using 6.35 mm magnetic tape for consumer use (525-60, 625-50, 1125-60 and
1250-50 systems) - Part 2: SD format for 525-60 and 625-50 systems*. The reference model
(``model/``) types in its tables and cites the clause of each.

Data flow
---------

A segment passes four stages. Each stage owns one half of a ping-pong pair of SRAMs and hands
it to the next stage when it is done, so up to four segments are in flight. A descriptor
(stream, format, DIF sequence, segment number, right-edge macroblock) travels with each
hand-off in registers.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 22 20

   * - Stage
     - Units
     - Reads
     - Writes
     - Cycles per segment
   * - 1
     - segment writer
     - ``in_`` stream
     - segment buffer (256x32) and header bank
     - 100, one word a cycle
   * - 2
     - VLC lanes, block-state table, spill allocator, event writer
     - segment buffer
     - event store (256x64)
     - depends on content
   * - 3
     - event walker, dequantizer, weighting, inverse DCT, deshuffler
     - event store
     - tile buffer (256x64)
     - 480 (30 blocks at 16 cycles) plus gaps
   * - 4
     - read-out
     - tile buffer
     - ``fs_`` port
     - 240 or 256 words

Each boundary has a ping-pong controller with a full flag and a descriptor register for each
half. A producer starts a segment only when its next half is free, and a consumer only when
its half is full.

The sustained rate is one segment per 1,024 cycles or better. Sixteen 625/50 streams need
16 x 12 x 27 x 25 = 129,600 segments a second, and sixteen 525/60 streams 129,470. At 7.0 ns,
1,024 cycles a segment give 139,509 segments a second, 7.6% above the larger need. Stage 3 sets
the floor at 480 cycles. Stage 2 depends on the content and on ``LANES``.

Segment writer
--------------

The writer stores the 100 words of a segment at word addresses 0 to 99 of its buffer half, so
every block area has a fixed bit address. DIF block k starts at bit 640k. Its byte 3 holds
STA and QNO, bytes 4 to 59 the four luminance blocks (14 bytes each) and bytes 60 to 79 Cr and
Cb (10 bytes each). STA (byte 3, bits 7 to 4) is not used. Each DCT block starts with DC (9 bits, two's complement), the DCT mode
(0 = 8-8, 1 = 2-4-8) and the class (2 bits), followed by its AC area of 100 bits (luminance) or
68 bits (chrominance). While the words pass, the writer keeps each macroblock's QNO and each
block's DC, mode and class in a header bank that belongs to the buffer half.

The writer has four states. After ``rst_n`` it hunts (SYNC): every word is checked as a
possible segment start, and others are dropped without counting. An ``in_last`` among them
moves it to IDLE, where the next word must be a start. A start moves it to RECV. Any other word
in IDLE counts an ID error and moves it to DISCARD, which drops words up to and including the
next ``in_last``. A word in IDLE that is no start but carries ``in_last`` counts its ID error and
ends its own drop, so the writer stays in IDLE and the next word must be a start. In RECV, an ID mismatch at word 20, 40, 60 or 80 counts an ID error, an
``in_last`` before word 99 and a word 99 without ``in_last`` count framing errors. The error
word ends the segment when it carries ``in_last`` (back to IDLE), else the writer discards
through the next ``in_last``. A dropped segment's half is reused for the next segment.

The writer takes a word in every cycle while in RECV or DISCARD. In SYNC and IDLE it waits for
a free half and for CONTROL.enable before it accepts a word.

VLC decoding
------------

The AC coefficients of each block are run-level codewords of the standard's variable-length
code. An amplitude is followed by its sign bit (1 for negative). EOB and the (run, 0) codes have
no sign. Levels are 9-bit two's complement. The coefficient index k (scan order, 0 for DC)
starts at 1. A codeword (run, level) adds run to k. If k is then above 63, the codeword is an
error. Otherwise the coefficient at k takes the level, a (run, 0) code storing 0, and k
advances by one.

Codewords are laid out in the standard's three passes:

#. Each block decodes from its own area. After EOB the rest of the area is spare. When the area
   ends first, the block is unfinished, and the bits of a codeword cut by the area's end are
   kept as the split codeword.
#. Once the six blocks of a macroblock have done pass 1, the macroblock's spare bits, taken in
   block order, are consumed by its unfinished blocks in block order. Each continues its split
   codeword and decodes on from the first unconsumed spare bit.
#. Once every pass 2 is done, the segment's remaining spare bits, in block order 0 to 29, are
   consumed in the same way by the blocks that are still unfinished.

Codeword errors
~~~~~~~~~~~~~~~

An invalid bit pattern and a position past 63 are codeword errors. An escape is judged only
once all its bits are read (13 bits for a run escape, 16 with the sign for an amplitude escape),
so an invalid escape cut by its area's end is kept as the split codeword like any other. The
block ends at the first bit of the offending codeword with an error end, and no coefficient is
stored for that codeword. The area holding the offending codeword's last bit, the block's own
or a donor's, gives no more spare bits, so later blocks take theirs from the next donor. A block that is still unfinished after pass 3
also ends in error. Each block that ends in error counts one codeword error, and the segment is
decoded and written out with the coefficients stored so far.

Stage 2 microarchitecture
-------------------------

A scheduler hands pass-1 blocks to free lanes in block order. A macroblock's pass 2 starts on a
free lane once its six blocks have written back, and pass 3 runs as one job over all 30 blocks
once every pass 2 is done. Each lane holds a 64-bit bit window refilled from the segment buffer
and decodes one codeword a cycle. Only the window head, the code length and the window shift
are in that loop. Events leave the lane one cycle after decode into a staging word, and the
event writer grants the single event-store write port to one lane a cycle, round robin.

In passes 2 and 3 a lane asks the spill allocator for bits whenever fewer than 32 are granted
ahead of its head, and asks for enough to bring them to 48, the most that its window takes in
those passes. A request for a few bits would give a fragment that holds one of the lane's four
tags, and a lane with fewer than two free tags cannot ask. The allocator
makes one hop a cycle: it picks the first block with spare bits in the job's scope as a one-hot
(macroblock first, then block), reads its entry, subtracts the bits taken and writes the entry
back. Every entry compares its own spare-bit count with the job's need while the search runs, so
the hop loop holds only the search, the one-hot select and the write strobe, and the entry picked
writes the count that it worked out. A write is seen at every read port in the next cycle. Each hop gives the lane a fragment
(donor, bit pointer, length, event cursor), and the lane fetches the fragments' bits into its
window in stream order. Bits fetched but unused when a job ends go back to their donors.

The lane counts a job's stream positions (head, fetch, fragment ends) in 10 bits, which wrap
at 1,024, and a pass-3 job can read more bits than that. Each fragment keeps a base, its
buffer address less its stream end, and a read address is the base plus the fetch position.
While a fragment that straddles the wrap is read before the wrap, its fetch position lies
above its end, and 1,024 is subtracted from the address. Every other use of the positions is
a difference of less than 512 bits, so a job of any length reads its bits in order.

The block-state table holds, for each of the 30 blocks, the spare-bit count, the coefficient
index, the split codeword with its length, the event cursor and the pass state, 52 bits in
all. The bit pointer is not stored, because it equals the area's end less the spare-bit count.
The lanes share one read port, which they use when a block starts, and the allocator has its
own. The lanes' write-back owns the spare count only at the end of pass 1 and the allocator
after that (the other fields are set out below), so they never write the same field in one
cycle. If they did, the allocator's write would win, and an assertion checks that it never
happens.

A lane's write-back leaves from registers. The write is formed in the first cycle of a write
state, goes out in the next with the entry one-hot, so that the table's write enables start at
a register, and is held until the port takes it. It is seen at every read port in the cycle
after the port takes it, as the allocator's hops are. Two writes carry a cursor for the region
under the head: the split region's cursor when a pass-2 or pass-3 job runs out of bits, and
the cursor written after the unused bits go back. Each follows a state in which the head cannot
move and no fragment arrives, and a pop removes only a used tag, so the region under the head
and its cursor equal those of the cycle before. The lane therefore keeps them in registers
loaded every cycle and forms these two writes from the registers, which keeps the tag search
out of the entry decode. An assertion compares the registers with the search in each such
write. The next user's read select is formed one-hot from the search of unfinished blocks in
the same way. Neither change moves a write or a read by a cycle, so the cycle counts are
unchanged.

A write-back is written back in the cycle the port takes it, not when it is formed or offered.
The port takes one lane a cycle, round robin, so a lane's write may wait there; the unit bench
also holds it up to 8 cycles. The lane leaves the write state only in the cycle its write is
taken, and every read port sees the entry from the next cycle. The scheduler's test that a
macroblock's six blocks have written back, and a lane's search for its next user, both read the
status in the table, so neither acts on a write that the port still holds; the search also looks
only at blocks after the current user. A wait at the port delays the decode but never changes
what is decoded.

After pass 1 the allocator's port owns each entry's spare count, through its hops and returns,
and the lanes' write-back owns the status, coefficient index, split codeword, tail region and
cursor. A lane writes a spare count only at the end of pass 1, for its own block, in the same
write that ends the block's pending status, so before its macroblock's pass 2 can start. A
return's write may land on an entry in the cycle a lane forms its cursor write for it; the two
write different fields. A hop reads the donor's cursor into the fragment, so a lane's cursor
writes, after its returns at the end of a pass-2 or pass-3 job and when a job runs out of bits,
are taken before the job ends; another lane can be handed bits from that donor only after the
end, because pass 2 of a macroblock runs on one lane and pass 3 starts once every pass 2 has
ended. A lane asks the allocator for bits only in RUN, so never with a write of its own
outstanding.

A codeword error in pass 2 or 3 ends the user's block with its error end at the tail's cursor,
and the area holding the failed codeword's last bit reads no further: the lane has the
allocator set that area's spare count to 0, gives back the bits of its later fragments from the
bit after the failed codeword, last fragment first, and goes on to the next user of the same
job. Fragments of a request still in flight when the error is found arrive as any others do and
are given back with the rest. The returns, after an error and at a job's end alike, wait until
the request's last fragment has arrived, so no fragment arrives in the cycle before a cursor
write and the held region and cursor still equal the search's.

A lane counts an event's slot when it forms the event into its event register, which it does
only when that register is free; the tail and head cursors step in that cycle. Only a pass-3
run-out error end is not counted, since it is the last event its region takes. A cursor written
back therefore counts every event the lane has formed, those the event writer has not yet taken
included. A stall of the event writer holds the lane's next event, and with it the head, but
never makes a count short. A lane ends a job only once its event register is empty, and stage 2
ends a segment only once the writer has drained.

Every region whose cursor a job has advanced must have its cursor in the table before another
job can be granted bits from it. The allocator hands out a donor's bits in block order and
moves on only once the donor is drained, and split and tail regions are drained before the job
starts, so at the end of a job at most one such region can still hold spare bits. The cursor
write after the returns takes that region with its next free slot. It is the region under the
head, or, when the job's bits run out exactly at a codeword's end and no region is under the
head, the last donor in which the lane started a codeword. The lane keeps that donor's cursor
(the head region and cursor) apart from the tail, because a later user of the same job can end
with an EOB that starts in its own split codeword, so the tail moves to the user's region
while the donor keeps spare bits. With no donor written since the job started, or since its
last codeword error, the write takes the tail. A pass-2 job that runs out with no split
codeword left writes only its user's entry and the tail's cursor, and pass 3 continues the
block from the tail.

``rst_n`` clears stage 2 at once in any cycle, in mid-segment and inside a write state alike.
Every lane goes back to IDLE with no write-back formed or offered, the event registers and the
writer's staging words are emptied, the allocator drops its request and any return it holds,
and every table entry is pending with no spare bits and its cursor at 0. A write-back held at
the port, a return not yet written and events not yet in the store are dropped, never finished
after the reset. Stage 2 keeps nothing of the cut segment: it waits for ``seg_valid`` and
decodes the segment then offered from its start.

With ``LANES`` = 3, stage 2 takes about 450 cycles for an ordinary segment. A segment whose bits
are mostly decoded in pass 3 by one lane takes longest. The worst seen in the unit bench is
912 cycles, on a directed segment whose first two macroblocks hold only EOBs, and 1,160 on the
same segment when the bench keeps each write-back off the table's port for its first 8 offered
cycles, the longest that the port holds one. The random stage-2 set's worst is 962. At the top level, back-to-back segments whose
pass 3 reads about 980 bits in 3-bit codes come one every 923 cycles (``pass3_rate``). These
are observed figures, not a proven bound. A segment that takes longer holds the input back for
its extra cycles, and nothing is lost.

The codeword loop (the window head, the code length and the shift) sets a lane's rate of one
codeword a cycle, and it is the deepest logic in the lane. Splitting it over two cycles would
cost about one cycle for every codeword that a lane decodes. The reference model places 442
events a segment on average in the bench's ``workload`` case (349 to 502, EOBs included),
shared by three lanes, so an ordinary segment would take about 150 cycles more (the bench's
581 to about 730, against the limit of 1,024). The directed segment above, decoded mostly by
one lane, would grow by nearly one cycle for each of its codewords. These are estimates from
the model's event counts, not bench runs. The loop is therefore kept in one cycle and closed by
synthesis and placement.

Event store
-----------

Stage 2 writes what it decodes into a 256x64 event store half as 16-bit events, four to a word
(slot s in bits 16(s mod 4)+15 to 16(s mod 4)).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Bits
   * - coefficient
     - {0, k[5:0], level[8:0]}
   * - end of block
     - {1, 2'd0, 13'd0}
   * - link
     - {1, 2'd1, 3'd0, word[7:0], slot[1:0]}
   * - error end
     - {1, 2'd2, 13'd0}
   * - header (slot 0 of a region)
     - {DC[8:0], mode, class[1:0], QNO[3:0]}

Block b of macroblock m owns a region of 9 words (luminance) or 7 words (chrominance) at word
50m + 9b for b < 4 and 50m + 36 + 7(b - 4) otherwise, 250 words a segment. After its header a
region holds an event for every codeword whose first bit lies in that block's area, in bit
order, whoever decodes it, and then at most one control event that ends the area's use: a link
to where the area's last user continues, or that user's error end. A 100-bit area holds at most
34 codeword starts and a 68-bit area at most 23, so 36 and 28 slots always suffice. A block's
chain starts at slot 1 of its own region and follows links. A block that runs out of bits gets
its error end in the slot after its last event or link. Writes use the SRAM's bit mask, so two
blocks can share a word.

Dequantization, weighting and inverse DCT
-----------------------------------------

Stage 3 walks each block's chain and scatters up to four coefficients a cycle into a
double-buffered 64-entry coefficient bank. The mode's scan table maps k to the column h and row
v, and the mode's area table gives the area number.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Integer rule
   * - dequantization
     - c = sat12(level << s), s from the standard's quantization table for class, QNO and area;
       sat12 saturates to [-2048, 2047]
   * - weighting (AC)
     - cw = (c * W[mode][v][h] + 32) >> 6, arithmetic shift, W a 10-bit fraction
       round(1024 / (2 w(h) w(v))) of the standard's weighting function
   * - DC
     - cw = 16 * DC
   * - column pass
     - y[n] = sat16((sum over k of M[n][k] * cw[k] + 512) >> 10)
   * - row pass
     - p[x] = sat16((sum over h of M8[x][h] * y[h] + 32768) >> 16)
   * - pixel
     - clip(p + 128, 0, 255)

cw is in quarter units, so the weighting and each transform pass round half up once, with
16-bit intermediates. M8[n][k] = round(4096 c(k) cos(pi k (2n + 1) / 16)), with c(0) = 1 /
(2 sqrt 2) and c(k) = 1/2 otherwise. The column pass uses M8 in 8-8 mode and M248, the inverse
of the standard's 2-4-8 transform at the same scale, in 2-4-8 mode. The row pass is the same in
both modes. Columns come first so that the row pass delivers four pixels of one row each cycle,
half a tile word. One fixed-coefficient datapath serves both modes, as in *Design of Unified
HEVC 4x4 IDCT/IDST Block* (Jung and Lee), where one shift-add datapath is shared by two
inverse transforms.

Deshuffler and read-out
-----------------------

The deshuffler writes row r of block b of macroblock m to tile word 48m + 8b + r. In a 525/60
right-edge macroblock (16x16, at x = 704) each chrominance row is split: pixels 0 to 3 go to
word 48m + 8b + r and pixels 4 to 7 to word 240 + 8(b - 4) + r, each with bytes 4 to 7 set to
zero, because the standard codes these chrominance blocks as two 4x8 halves side by side. The
read-out emits words 0 to 239 and then, for such a segment, 240 to 255. It computes each
word's address from the descriptor and the word index by the standard's macroblock shuffling
(the model's ``mb_place``).

Register block
--------------

The AXI4-Lite handshake, the address decode and the read-data register are in ``axi_clk``.
Every register is a ``clk`` flop. Registers and every other ``clk`` flop that feeds ``axi_clk``
are cleared through D by ``rst_n`` synchronized at both edges, and the ``axi_clk`` flops that
feed ``clk`` likewise by ``axi_rst_n``. An asynchronous reset of one domain therefore never
changes a flop that the other domain samples outside its clock edge, and both crossings are
timed as synchronous paths. A reset can change, at any time, the flops that it clears at once
and the AXI inputs, since a master in ``axi_rst_n`` drops its valid outputs and may drive any
value on the others. The other domain may take such a term only through one flop that decides
alone, or through flops that hold a captured value while that flop decides. The core's event
and status inputs come from flops that ``rst_n`` clears at once, so the register file copies
them into flops without reset and the counters, INT_STATUS and STATUS take the copies, one
``clk`` cycle after their source. An AXI write reaches ``clk`` as a single-cycle pulse. The
capture flops take the address decode, strobes and data at the edge at which the ready rises,
and a flop without reset keeps them held until the write is decided. One grant flop, cleared
through D, decides the write at the next edge from the handshake, which ``axi_rst_n`` forces
low once it has come because it clears the ready at once. A reset that meets the capture edge
therefore withholds the write, and one that meets the decision edge finds the captured values
settled. The strobe is the decode gated by the grant alone, so a write lands whole or not at
all. Interrupt status bits are sticky in ``clk`` and a set wins over a clear. The AXI side
stops at the first ``axi_clk`` edge that sees the synchronized ``rst_n``, and a ready
registered before that edge can still complete one handshake. The registers therefore take
their reset values two ``clk`` cycles after the AXI side stops, so no handshake is taken once
they are in reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 7.0 ns
   * - ``axi_clk``
     - AXI4-Lite clock
     - 14.0 ns, rising edges aligned with every second ``clk`` rising edge at the pins
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks 40 ns

The two clocks are timed as synchronous, so their trees are balanced against each other. Each
reset has a synchronizer with a test bypass. Full scan uses eight chains whose lengths differ
by at most one flop; a chain that passes from one clock to the other does so through a lockup
latch. Clock gates (``sg13g2_slgcp_1``, test enable from ``test_mode``) stop idle banks.

Timing budgets
--------------

The SRAM read takes about 5.2 ns of the 7.0 ns period at the slow corner, so read data is
registered at the macro's pins and used a cycle later. SRAM inputs need about 1.05 ns of hold
at the slow corner and 0.41 ns at the fast one, so the macros' clock pins are taken from an
earlier point of the tree, about 0.5 ns ahead of the registers, and hold buffers cover the
rest. The stream and frame-store ports have 2.8 ns of input and output delay against the
mean clock arrival, which leaves 4.0 ns less the 0.21 ns uncertainty for one register and a
short path at each port. The AXI ports have 7.0 ns on ``axi_clk``.

Setup is judged at detailed placement with ideal clocks, and the later stages take a share of
each path's slack. The worst path of each whole pass, at the slow corner in ``func``, lost this
much from detailed placement:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pass (commit)
     - Detailed placement (ns)
     - Clock tree (ns)
     - Global routing, repaired (ns)
     - Sign-off, extracted (ns)
   * - Fourth (b7e0dc8)
     - -0.424
     - -0.530
     - -1.004
     - -0.979
   * - Fifth (1f690cc)
     - -0.695
     - -0.917
     - -1.339
     - -0.986
   * - Eighth (87c1781)
     - +0.052
     - -0.057
     - -0.738
     - -0.280
   * - Twelfth (7f18822)
     - +0.071
     - +0.014
     - -0.015
     - +0.044

The tree with its derates on the unshared clock took 0.11 and 0.22 ns. Global routing's
estimate reads 0.4 to 0.5 ns worse again after its repair, and the extraction then gives most
of that back, so the estimate at global routing is a bound and not a forecast. From detailed
placement to sign-off the worst path lost 0.56 and 0.29 ns. (The third pass lost 0.77 ns, most
of it on routes detouring round the tile buffers, which the taller port strip removed.) The
bar is therefore +0.6 ns of ideal-clock slack at detailed placement for every path group, and
no negative slack at the end of global routing. A group that misses the bar at placement is
closed in the RTL or the floorplan rather than left to repair. These figures come from two
passes, so the bar is an estimate, and each new pass is compared with it. The eighth pass lost
0.33 ns from detailed placement to sign-off and the ninth pass 0.001 ns, both within the bar,
but they started from +0.052 and -0.316 ns and so miss the bar at both stages. The tenth pass
started from -0.187 ns and lost 0.55 ns, within the bar as well, and misses it at both stages.
The eleventh pass has the same placement and lost 0.27 ns with the SRAM pin diodes.
Global placement runs in its timing-driven mode, with the most critical nets weighed by 4,
because the lanes' decoder loop has so little slack that a wirelength-driven placement left it
to chance: with the mode on, the tenth pass's netlist went from -0.187 to +0.071 ns at detailed
placement (twelfth pass). From placement repair on, slow drivers of paths under +0.6 ns are
sized up or buffered, because a one-size cell on a long net leaves its path to where the placer
happens to put it. Global routing resizes once more after its slew repair, whose repeaters are
sized for slew alone. The twelfth pass started from +0.071 ns and lost
0.027 ns to sign-off (+0.044 ns); it still misses the bar at detailed placement (712 endpoints
in 49 register groups under +0.6 ns) and at global routing (-0.015 ns).

Clock tree
----------

The core tree is an H-tree that OpenROAD's tree builder grows from one ``sg13g2_buf_16`` root
through ``buf_8`` and ``buf_16`` stages, with leaf clusters of at most 8 registers within 50 um,
because the kit's fanout limit of 8 holds on clock nets too. The 129 clock gates sit on a tree
of their own from the same root net, and each gate drives its registers through a small tree.
Before the builder runs, the registers of the port strip under the tile buffers are taken off
their clock nets (below). After the builder, the flow makes five changes, in this order:

- Every register that the builder left on a branch net, as a cluster of one, gets a ``buf_8``
  leaf of its own. On the routed database of aabe9bc such a register
  (``stage3.deshuffle.mask_high_reg``, 290 um from its ``buf_16``) reached 162.6 ps of clock
  slew at the typical corner, where the placement estimate gave 89 ps.
- Each clock gate whose registers arrive at least 0.06 ns ahead of the core mean gets one
  ``buf_4`` stage (about 0.13 ns) in front of its clock pin.
- The builder's ``axi_clk`` tree is replaced by copies of core clock paths, one for each group
  of AXI registers (below).
- Each strip buffer is hung on its clock's tree so that its registers arrive at the core mean
  (below).
- Each SRAM clock pin is hung on the tree about 0.5 ns ahead of the registers. A tap's wire is
  measured round any macro that both L-shaped routes to the pin would cross, and each SRAM ends
  on the best of the taps that its rounds tried.

You can read the tree level by level with ``make clock-tree``, which writes
``clock_tree_slow.rpt`` with the drivers, the sinks, the wire and the mean arrival of each
level, and the setup cost of the clock derate.

The clock report (``make clock-report``) judges the tree on the finished, routed database
with the flow's own extraction, read for one corner in each session. Insertion is the late
arrival of the rising edge at a clock pin, counted from the clock's port with the derates of
the constraints. Skew, the ``axi_clk`` offset, the SRAM lead and the fanout of the clock nets
are all taken from those arrivals and nets. The report also reads the tree database on its
wire estimate and prints the same figures, marked as an estimate. They are not judged,
because the routed tree differs from them (see Insertion and its cost). The report fails
when a database, a SPEF or one of its figures is missing, or when the SPEF leaves a clock net
without wire. The figures below that name ``make clock-report`` were read on the tree
database, before the report moved to the extracted wires.

Port strip
~~~~~~~~~~

No vertical route crosses an SRAM, whose obstructions reach Metal4, but the builder's wire
estimate runs straight through it. On the routed database of 899a923 the branch nets that ran
from north of the tile buffers to the registers under them were routed at three to four times
their half-perimeter, and those registers came up to 0.46 ns later than the tree's estimate
and set ``clk``'s latest arrival. The tree stage therefore takes every register that lies below
the bottom row of macros and their halo off its clock net before the builder runs. Each clock
net with at least 16 such registers (the core clock and the inverse transform's bank gate) gets
a ``buf_16`` in the clear column nearest the registers' mean place: between the two tile
buffers, or beside one. That buffer drives a tree built along the strip, the registers in runs
of eight sorted by place, each run on a ``buf_8`` at its centre, and those buffers in runs of
eight again. Once the main trees are built, a feed buffer beside a tap of the buffer's own clock
tree drives the wire down the column, and the tap is chosen, as the SRAMs' are, for an arrival
that brings the strip's registers to the core mean, corrected by measurement over up to four
rounds. The builder is not asked for the strip's tree: a second call in one session stopped on
``CTS-0065``, and leaving the strip buffers on their nets for it raised the core insertion by
0.56 ns, because it balanced them by delaying the whole register tree.

Clock slew
~~~~~~~~~~

Sign-off allows 150 ps of clock slew at the typical corner, which the flow does not time. At
the loads of clock nets the slow corner's output slew of ``buf_8`` and ``buf_16`` is 1.40 to
1.54 times the typical one in their Liberty tables, and the extracted slew at register clock
pins came within 6% of the placement estimate (99th percentile over 12,521 pins, OpenRCX on the
routed database of aabe9bc, ``scripts/clock_slew_extracted.tcl``). The tree is therefore built to 150 ps x 1.40 / 1.06, or 200 ps, at
the slow corner. The fast corner's slews are about 0.7 times the typical ones and never bind.
Only registers hung on branch nets exceeded that ratio, up to 1.83 times the estimate. You
can repeat the comparison on a finished database with ``make clock-slew``, which reads the
nominal SPEF of ``make extract`` where the run of aabe9bc extracted in its own session.

AXI clock
~~~~~~~~~

The two clocks are timed as synchronous, so ``axi_clk`` must reach its 56 registers at the
core mean at every corner, within 0.10 ns at the slow corner and 0.08 ns at the fast one
(``make clock-report``). A delay of cells alone tracks the core tree at one corner only,
because the core tree's delay is partly wire, whose estimate does not change with the corner:
16 stacked ``buf_4``, set to the core mean at the slow corner, ended 0.09 ns late there and
0.17 ns early at the fast one.

The AXI registers lie in two places, about 1,900 um apart. Placement moves the port registers
to their pins on the east edge, and the AXI reset and clear synchronizers stay by the register
block in the west. A single tree from one copy cannot balance both, so the flow takes the
builder's ``axi_clk`` tree apart and gathers the registers into groups whose members lie within
300 um of one another.

For each group the flow picks as model the ungated core register nearest the group among those
within 20 ps of the core mean, and copies the buffers of its clock path from the port. Groups
share the copies of the stages that their models share. The model's last two stages become a
driver at the group's centre and one leaf for every 8 registers. Each copy follows its
original, and its wire from the last copy is set to the length whose estimated delay matches
the original's. A copy whose original is nearer than that length is moved aside, and one whose
original is farther stops short on the way. A copy that would land on a macro's halo goes to
the other side where it can, because the legalizer would pull it off and shorten the copy by as
much as 0.2 ns.

The lengths are then corrected over five rounds, each legalized before it is measured, so that
each copy's input arrives with its original's and each group's driver takes up the group's
offset. In the second round each copy is sized by the ratio of its load to its original's, which
mostly means smaller, since the original drives all of its branches. Last, a group's own copies are resized one step
at a time while the offsets at both corners, weighed against the report's limits, improve.
You can follow the rounds in the ``Clock tree: round`` lines of ``cts.log``.

Insertion and its cost
~~~~~~~~~~~~~~~~~~~~~~

The tree of 5bfd90c on the detailed placement of the full pass, read with ``make clock-tree``
at the slow corner (placement estimate), has these levels:

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - Levels
     - Drivers
     - Wire (mm)
     - Arrival at the drivers (ns)
   * - 0, port
     - input port (``buf_4`` driving cell in the SDC)
     - 0.97
     - 0.00
   * - 1, root wire
     - 1 ``buf_16``
     - 1.55
     - 0.59
   * - 2 to 9, trunk
     - 27 ``buf_16``, 26 ``buf_8``, the bank gate and its delay stage
     - 9.6
     - 1.20 to 2.22
   * - 10 to 12, branches
     - 47 ``buf_16``, 234 ``buf_8``
     - 41.6
     - 2.39 to 2.72
   * - 13 to 16, leaves
     - 901 ``buf_16``, 1,574 ``buf_8``, 128 clock gates, 11 gate delay stages
     - 273
     - 2.87 to 3.06

The registers sit at levels 13 to 16 and the six SRAM clock pins at level 10.

The registers' mean insertion is 3.01 ns at the slow corner (``make clock-report``, tree
estimate). Setup
pays the 5% late and early derates only on the part below the point where the launch and
capture paths part, because the common part is credited back. On the worst path, between two
registers of the second VLC lane whose clocks part at the first H-tree branch, that part is
about 1.7 ns on each side and costs 0.17 ns. Without the clock derate the setup WNS of that run
would be -0.158 ns instead of -0.328 ns, and its TNS -2.9 ns instead of -8.9 ns.

A lower insertion is not taken in this pass, for these reasons:

- Trunk on upper layers. The estimate uses the platform's mean clock wire (2.49 ohm/um), and
  the router already puts the trunk mostly on Metal4 and Metal5 (0.63 and 0.68 ohm/um): on the
  routed database of aabe9bc, levels 0 to 9 had 10.8 of their 13.9 mm of wire there, and
  sign-off's extraction gave a mean insertion of 2.57 ns at the slow corner where the tree
  stage estimated 3.0 ns. Holding the trunk to those layers at the tree stage would lower the
  estimate rather than the routed tree.
- Stronger drivers and fewer levels. The tree step of 5bfd90c run with 400 um between buffers
  and ``buf_4`` to ``buf_16`` (stopped before setup repair, measured as the clock report's
  estimate is)
  had 2.59 ns of insertion and 6 to 7 buffers from the root to the registers instead of 11 to
  12, but its skew was 0.47 ns at the slow corner and 0.34 ns at the fast one, over the clock
  report's limits of 0.30 and 0.20 ns.
- The cost that remains comes from the H-tree's partition of the die, which splits a lane
  between branches. Keeping related registers on one branch would cut it more than a shorter
  tree, and is open.

Floorplan
---------

The die is a 1.6:1 rectangle whose core gives 52% utilization at floorplan, counting standard
cells after scan replacement and macros. The four 256x64 SRAMs are 784.5 by 118.8 um and the
two 256x32 SRAMs 416.6 by 118.8 um, 0.47 mm2 in all. The plan estimated 0.69 mm2 of cells,
which would give a core of (0.69 + 0.47) / 0.52 = 2.23 mm2, about 1,890 by 1,180 um. The
floorplan script derives the core from the synthesized scan netlist instead. At RTL freeze
(below) the scan netlist holds 1.39 mm2 of cells, so the core is (1.39 + 0.47) / 0.52 = 3.57 mm2,
rounded up to the rows and sites as 2,399.04 by 1,489.32 um (52.0%), inside a die of 2,419.20
by 1,512.00 um. These are the block's fixed outline and core.

- North row: event stores A and B, flush with the north edge, pins facing south.
- South row: tile buffers A (west) and B (east) above a port strip about 150 um tall, pins
  facing south, with a gap of about 320 um at the centre for the deshuffler's writes. The
  strip carries the tile buffers' pins, the writes spread from the gap to both SRAMs, their read
  data and the 129 south pins. At 100 um it was too low for them, and routes in it detoured
  (107 detoured nets and -1.911 ns at the end of global routing, against 33 and -0.985 ns at
  150 um, in the record of the third pass).
- Segment buffers: stacked back to back against the west edge at mid-height, the upper one in
  FS with its pins facing north and the lower one in N with its pins facing south. Both draw
  NWell and Metal2 up to the edge where they meet, so they stand 1.8 um apart (the NWell rule
  NW.b1 of the SG13G2 layout rules).
- Centre: the block-state table in a fenced region between the lanes (west, east and south)
  and the allocator (north). The event writer lies under the event-store pins. Global
  placement keeps the table inside the fence. Legalization lifts the fence and sets it again
  row by row around the cells inside it, because the detailed placer otherwise reshuffles the
  whole fence after each repair.
- East: dequantizer, weighting, coefficient banks and inverse DCT from north to south, the
  deshuffler near the centre gap, and the register block at mid-height on the east edge.

At mid-height the plan's row held the stack (417 um), a 40 um halo, the west lanes, the table
fence (about 630 um at 60% density), the east lanes and the east column (about 435 um), about
1,640 of 1,890 um. The larger core leaves more room than that.

The south pins follow the frame-store arbiter's order on Metal4 at a 2.88 um pitch, 129 pins
over 369 um. The nine handshake pins lie between two groups of 60, and their middle pin,
``in_last`` (pin 65 of 129), is on the centre of the south edge.
East pins (AXI, ``irq``) are on Metal3, centred. West pins (clocks, resets, scan) are on
Metal3, between the north SRAM row and the segment-buffer stack.

Each port register must sit by its pin, because the net from a register to its pin is a single
wire and the register must drive it within its capacitance limit. A port register drives an
output through buffers and inverters only, or is reached from an input in the same way. A
multiplexer that feeds a register's own output back to its D pin counts as part of that
register, because the scan flops have no enable. The bound on the Manhattan distance from a port
register to its pin is derived from the limit of the one-fold scan flop:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Value
     - Source
   * - Output limit of ``sg13g2_sdfrbpq_1`` (also the library default)
     - 300 fF
     - slow Liberty
   * - Kept for the pins on the net
     - 20 fF
     - 8.8 fF at ``fs_data[6]_reg``
   * - Wire capacitance, extracted at the slow corner
     - 0.274 fF/um
     - (353.7 - 8.8) fF on 1,261 um
   * - Wire within the limit
     - 1,020 um
     - (300 - 20) / 0.274
   * - Routed length over Manhattan distance
     - up to 1.12
     - 78 port nets over 500 um at aabe9bc
   * - Bound on the register-to-pin distance
     - 900 um
     - 1,020 / 1.12, rounded down

The platform's layer table gives only 0.17 to 0.18 fF/um on Metal2 to Metal4, which would allow
about 1,600 um. The extracted figure, which includes coupling and the slow corner's RC scaling,
comes from ``fs_data[6]_reg/Q`` in the sign-off run at aabe9bc. The pins on that net are an
output buffer, a scan flop and a multiplexer. A routed port net is a median 3% longer than the
Manhattan distance from its register to its pin, and at most 12% on nets without a far branch.
The bound is applied per port group: ``in_``, ``fs_``, and ``s_axi_`` with ``irq``. The scan
chains' ends are not measured, because each chain starts and ends in its clock domain's band and
shifts at 25 MHz. The clocks, the resets, ``test_mode`` and ``scan_en`` fan out to
whole domains and have no port register. Tied outputs, unused inputs and inputs that pass other
logic before their first register (``in_valid``, ``fs_ready`` and most AXI inputs) are listed
by the check but not measured.

Power grid
----------

Standard-cell rails are on Metal1, horizontal straps on Metal5 also cross the SRAMs' Metal4
supply pins, and vertical straps on TopMetal1 are the block's supply pins. Over the core the
Metal5 straps lie midway between rails, one pair every eight rows, because a strap over a rail
cuts that rail's via stack to TopMetal1. The rails are fed through full via stacks at the
TopMetal1 straps. Signals use Metal1
to Metal5, and TopMetal2 belongs to the chip. The static drop must stay within 3% on each rail,
fed at the TopMetal1 pins.

Antennas
--------

Every SRAM input has a diode (``sg13g2_antennanp``) or its own driver, often a tie cell, within
40 um beyond the 40 um halo, and every cell input that an SRAM output drives has a diode within
40 um. Before global routing each diode goes on the free site nearest its pin, measured from the
pin, so that legalizing moves no other cell, and it is locked there with the drivers that stand
in for diodes. A pin with no free site within reach (22 of tile buffer B's pins on the eleventh
pass's tree database) takes the site in reach whose row has free space
nearest, and the legalizer pushes the cells between aside. They are topped up in the same way
after any repair that splits such a net. ``check_antennas`` counts neither
the SRAM's own metal nor its gates, and the metal inside the macro already takes up to 70 of the
ratio's 200 on an input (the macro LEF's ``ANTENNAMAXAREACAR``). A driver or diode protects a
gate only from the metal layer that joins it, so the diode must join the pin below the long
routed metal. A driver's diffusion protects the gate as a diode does. ``repair_antennas`` mends the other nets after global and detailed routing.

Size
----

The requirements give about 32,000 placed cells. That figure is an estimate from before the
RTL, and ``LANES`` (3 to 6) was to be set from the first synthesis to land nearest it. The first
synthesis gave about 91,000 cells without mapping buffers at four lanes and 82,000 at three, so
``LANES`` is 3, the fewest allowed. Stage 3 binds the rate at about 550 to 575 cycles a segment
with three lanes as with four.

The planned size is therefore the measured one, about 68,000 synthesized cells and 83,000
placed. The sign-off size check holds synthesized cells to 1.5 times the locked 64,000, which
is 96,000, so the netlist has about 28,000 cells in hand.

.. list-table:: Synthesized size by unit
   :header-rows: 1
   :widths: 46 18 16 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - input skid buffer
     - 172
     - 82
     - 5,519
   * - segment writer with its macroblock placer
     - 3,511
     - 914
     - 71,779
   * - three ping-pong controllers
     - 336
     - 126
     - 9,672
   * - SRAM pin registers of the six SRAMs
     - 670
     - 326
     - 21,972
   * - VLC lanes (three of 7,297 on average)
     - 21,890
     - 1,866
     - 296,652
   * - block-state table
     - 7,648
     - 1,560
     - 148,409
   * - spill allocator
     - 730
     - 108
     - 10,949
   * - lane scheduler
     - 737
     - 89
     - 14,807
   * - event writer
     - 1,434
     - 541
     - 38,808
   * - rest of stage 2
     - 476
     - 46
     - 6,141
   * - event walker
     - 408
     - 188
     - 11,510
   * - dequantizer and weighting
     - 4,430
     - 470
     - 63,216
   * - coefficient banks with 128 clock gates
     - 6,448
     - 2,048
     - 163,433
   * - inverse DCT (transform 12,941, transpose bank 2,144)
     - 15,510
     - 3,215
     - 297,786
   * - deshuffler
     - 110
     - 45
     - 2,849
   * - rest of stage 3
     - 100
     - 31
     - 2,360
   * - read-out with its macroblock placer
     - 1,639
     - 540
     - 43,400
   * - output skid buffer
     - 394
     - 190
     - 12,737
   * - register block
     - 844
     - 190
     - 15,484
   * - core reset synchronizer and top level
     - 230
     - 2
     - 4,058
   * - all units
     - 67,717
     - 12,577
     - 1,241,542
   * - SRAMs (four 256x64, two 256x32)
     - 6 macros
     -
     - 471,699

The unit figures come from ``make unit-size`` at commit 13517c3. It maps each unit on its own
with the flow's synthesis steps and gives Liberty areas at the slow corner, before scan
replacement. The flow flattens before mapping and drops constants and unread outputs across
unit ports, so its netlist has about the same cell count with 58 fewer flops and 1% less area
(``make synth`` at d80948f, whose synthesis inputs have not changed since a7c1bac)::

   cells 67719, buffers 28, flops 12519, clock_gates 129, cell_area_um2 1228877

The placed design of cb16623 (``make -f flow/flow.mk dplace``) holds the synthesized cells and
what the flow adds to them.

.. list-table:: Synthesized to placed cells
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cells
   * - synthesized netlist
     - 67,719
   * - mapping buffers removed at floorplan
     - -28
   * - scan lockup latch
     - +1
   * - tie cells, one for each tied pin
     - +952
   * - buffers from slew, load, fanout and setup repair
     - +14,526
   * - detailed placement
     - 83,170

Scan replacement takes the cell area from 1.23 to 1.41 mm2 at floorplan, and repair to
1.58 mm2 after detailed placement.

The estimate falls short for three reasons. It left out the scan flops and the buffers that repair
adds (finding R11 of the design review). Repair and tie cells add 23% to the synthesized count, and
scan replacement 15% to its area. The flops alone, 12,519 of them, are 39% of the estimated count
and half of the synthesized area. And the units that hold most of the logic came out two to four
times their estimates in the first synthesis and have stayed there. The lanes and the block-state
table hold 44% of the cells, the inverse DCT 23%, and the coefficient banks with the dequantizer
16%. The inverse DCT computes eight exact outputs a cycle from about 22 constant products, and the
kit has no full-adder cell, so each adder bit takes several gates. Each lane decodes one codeword a
cycle from its own 64-bit window with fragments fetched ahead, and the table compares each of its 30
entries with the allocator's need in parallel.

Flops with constant inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flop-report`` lists the flops of the synthesized netlist whose D input is tied or whose Q
drives nothing. At 13517c3, besides the first stage of each reset synchronizer, which is tied high
by design, it lists five tied flops and one without a load. A sixth flop is tied when the RTL of
3d48a44 is synthesized and is still constant, though the netlist no longer shows it. In the placed
database of cb16623 the tied flops are scan flops with tie cells of their own, and the unloaded one
drives only the next scan input. None of them is an error, and removing any of them would not change
the block's behaviour at its ports.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Flop
     - Cause
   * - ``stage2.allocator.grant_length[6]``
     - The allocator takes all of a donor's bits only when the donor's count is at most the 6-bit
       need, else it takes the need, so bit 6 of a fragment's length is always 0. This holds because
       the table reads the count and the compare through one select, which is one-hot or zero (the
       donor search or a return's index). In the netlist of 3d48a44 the D input was tied low. Since
       e18422d the compare lies in the block-state table, which synthesis keeps as a module of its
       own, so D is now a gate (take all AND count bit 6) that is never 1. Its Q still feeds the
       lanes' fragment-end adders.
   * - ``stage3.dequant.b_low[10]``, ``[26]``, ``[42]``, ``[58]``
     - Bit 10 of each lane's low product half, which is bit 16 of the sum of rows 0 to 5. Each
       row is at most 1,023 shifted by its row number, so the sum with its rounding 32 is at
       most 64,481 and bit 16 is always 0. Synthesis removes the flops of bits 11 to 15. Bit 10
       is found constant only by the mapper, after the flops have been optimized, so its D is
       tied low and its Q still feeds two or three gates of the output adder.
   * - ``stage3.idct.running``
     - Cleared by reset and set at every edge after it, so D is tied high. It keeps the
       inverse DCT's block ready low in reset and in the first cycle after it. Stage 3's full
       flags for the two bank halves are cleared by the same reset and are set only when a
       block's last coefficient is written, so no block is offered in those cycles. Without
       the flag only the ready's own value in reset would differ.
   * - ``stage2.scheduler.header_block[0]`` (no load)
     - Bit 0 of the first of four copies of the block counter. That copy selects header bits
       3 to 0, the QNO, which the segment writer keeps once for each macroblock. Blocks 2k and
       2k+1 always lie in one macroblock, so bit 0 selects between equal bits, and synthesis
       removes the select once the design is flat. The copies are kept with ``keep``, which
       holds the flop.

Together the seven cost seven scan flops and a few gates, so none of them is worth an RTL
change under the freeze. A tied D leaves its flop's stuck-at fault at the tied value
undetectable by capture.

RTL freeze
----------

The RTL was frozen at commit 3d48a44, the RTL of the first full pass to GDS. From there an RTL
change needs a reason from a report, a review finding or a failing test, and the record of the
run that shows it. The die and core are those given under Floorplan, and the floorplan script
holds every later netlist to them.

Two changes have been made since, both for the spill allocator's hop loop, which was 1.9 ns
over the period after placement (``runs/allocator_loop.rst``). At commit e18422d each table
entry compares its own count with the need ahead of the donor pick, and at aabe9bc a return
reads the table through a select of its own. Cycle behaviour is unchanged. The netlist grew by
about 2,450 cells and the starting utilization in the frozen core is 52.6%.

Verification
------------

The reference model (``model/``) decodes segments bit-exactly by the rules above and writes the
test cases under ``tests/cases`` with their expected frame-store words and counters. The cases
are generated from synthetic pictures by the model's own encoder, and the expected outputs
always come from the decoder model. ``make model-check`` runs the model's self-test, which
compares the integer inverse DCT with a floating-point one and checks that the committed cases
regenerate byte for byte.

The top-level testbench (``tb/dvdec_tb.sv``) was written from this specification and the
interface document, not from the RTL. It compares every ``fs_`` word and address with the
expected files and checks the counters, interrupts and registers. ``tb/run.sh`` builds it at
``LANES`` = 3, and again at ``LANES`` = 6 for the runs listed with ``+lanes=6``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - 64 segments over 16 streams in both formats, ``fs_ready`` high. Prints
       ``segment_cycles``, the mean cycles per segment from segment 9 to the end, and fails
       above 1,024. Its activity is the power workload.
   * - ``spill``
     - the all-spill segment. Reads SPILL_HOP_MAX and prints ``spill_hop_cycles``, which must
       be 1. An assertion in the block-state table checks that a write is seen at every read
       port in the next cycle. Then the 30 segments of ``spill_chain`` are sent one at a time.
       In each of the first 29, exactly one request must empty a small donor (block 0 to 28 in
       turn) and take its next hop from the following block, so SPILL_HOP_MAX must read 1 after
       the segment. In the last, a pass-2 request empties block 29, which has no block after
       it, and the block finishes in pass 3 from block 0, so SPILL_HOP_MAX must read 0.
   * - ``stalls``
     - long ``fs_ready`` low periods and ``in_valid`` gaps, two seeds. Then the last word of
       a segment is held on ``fs_`` for 1,500 cycles while the next segment is decoded. The
       output buffer must take the next word during the stall, so the first eight words after
       it must come one a cycle.
   * - ``format``
     - FORMAT writes between and during a stream's segments
   * - ``reset``
     - ``rst_n`` alone at word 50 in mid-traffic, release on both ``clk`` phases, accesses
       across the reset and in the first cycle after it
   * - ``axi_reset``
     - ``axi_rst_n`` alone in mid-traffic on a 625/50 stream, the exact release edge of the
       ready outputs and ``irq``
   * - ``done_hold``
     - one segment with the done interrupt enabled. STATUS is read while the segment is
       received and decoded, then the last ``fs_`` word is held for 200 cycles while SEGMENTS,
       INT_STATUS and STATUS are read and ``irq`` is sampled. Busy must read 1 from two cycles
       after word 0 until the last word is taken. SEGMENTS, done and ``irq`` must stay 0 until
       then, and SEGMENTS and done must be set two cycles after it and ``irq`` four.
   * - ``reset_handshake``
     - a read of ID, then a write of INT_ENABLE, presented just after an ``axi_clk`` edge, with
       ``rst_n`` falling at 28 phases over the next two ``axi_clk`` periods. The ``clk`` edge at
       which the registers take their reset values is found from the fall of ``irq``, which an
       enabled ID error holds high. No handshake may come from that edge until the release,
       and an access taken after the release must be served normally.
   * - ``errors``
     - framing errors (``in_last`` at words 97 and 102), an ID error, codeword errors
       (among them every Cb block of one segment, and two segments with an error in a donor
       area in every macroblock, after which pass 2 must give back the bits fetched past the
       failed codeword), interrupt set against clear on both ``clk`` phases
   * - ``regs``
     - the register map, read and write in one cycle, back-to-back accesses, held responses
   * - ``right_edge``
     - 525/60 right-edge macroblocks, a tile half refilled while the other is read out
   * - ``modes``
     - every class in both DCT modes and QNO 0 to 15
   * - ``pass3_long``
     - 16 segments back to back whose pass 3 runs on one lane. In the first 12, macroblocks 0
       to 2 hold only DC and EOB and pass 3 reads 1,150 to 1,536 spare bits. In the last four,
       macroblocks 0 to 3 do and pass 3 reads 2,000 to 2,048, every spare bit of the segment in
       the last. Lists the segments whose words differ.
   * - ``pass3_rate``
     - 32 segments back to back, ``fs_ready`` high. Macroblocks 0 and 1 hold only DC and EOB,
       and blocks 12 to 29 overrun their areas by 53 to 56 bits of 3-bit codes, so one lane's
       pass 3 reads 966 to 984 bits. Prints ``pass3_segment_cycles``, measured as
       ``segment_cycles``, and fails above 1,024.
   * - ``lane_cursor``
     - at ``LANES`` = 6, a 625/50 segment whose macroblock 1 pass-2 job ended on the last bit of
       an EOB, with no region under the head, after it had written into a donor's region, while
       a lane topped its grant up to 32 bits. With the top-up to 48 the job no longer ends that
       way, and the run checks the decode only.
   * - ``lane_cursor_busy``
     - at ``LANES`` = 6, a 625/50 segment in which the other four macroblocks' pass-2 jobs keep
       the allocator busy while macroblock 1's job runs down its last grant. Block 10's EOB,
       which starts in its own area, ends on the last bit granted, so the cursor write has no
       region under the head and must take donor block 7, which keeps 57 spare bits for
       block 2 in pass 3.
   * - ``lanes_random``
     - at ``LANES`` = 6, 96 segments of random legal spill content in both formats. A fault
       that shows in one segment in thousands is unlikely to be met here.

The project's own checks cover what the sign-off command does not measure. ``make
reset-check`` simulates the RTL in four-state Icarus, as Yosys elaborates it, and fails on any
unknown control output after each reset. ``make scan-shift`` shifts patterns through all eight
chains of the placed netlist. ``scripts/check_floorplan.tcl`` holds the floorplan to the
utilization, keep-outs, pin sides and order, macro orientation and routing layers, and the
placed and finished databases to the port-register bound under Floorplan. ``make antenna-strict`` runs a copy of the kit's antenna deck on the final GDS, SRAMs included,
in which a driver or diode counts only from the metal layer that joins it, and fails on any
marker. Each of these was
seen to fail once on a bad input kept under ``tests/cases``. ``make floorplan-check`` runs the
floorplan bad-input cases (``tests/cases/floorplan_bad.sh``) on the placed database, and
``make unit`` runs the unit benches' own case, which spoils one expectation for each simulator
and runs a bench stub with a broken verdict.

The design is flat, so flat timing across a hierarchy of hardened blocks does not apply.

Mutants that cannot be caught
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws mutants of the RTL and runs the top-level testbench on each. A mutant that
survives must get a better test unless it cannot change any output, in which case the reason is
kept here. The mutants below are equivalent to the design, and you can use the arguments to judge
a later draw that lands on the same logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Change
   * - ``dvdec_lane.sv``, ``NEXT_USER`` step
     - the state decode of the ``return_pending_discard`` update matches ``SPILL_EOB`` instead
       of ``NEXT_USER`` (lane 0)
   * - ``dvdec_stage2.sv``, table read port
     - ``read_any`` held at 1 (the request of lane 0 stuck at 1 in its cone only)
   * - ``dvdec_sram_256x32.sv``, read capture
     - bit 11 of the held ``rdata`` stuck at 1 (the second half of the segment buffer)
   * - ``dvdec_lane.sv``, tag queue
     - a grant writes ``next_base`` without the ``kept < TAGS`` test (lane 1)
   * - ``dvdec_lane.sv``, tag queue
     - on a pop, ``next_carry[2]`` keeps ``tag_carry[2]`` instead of taking ``tag_carry[3]``
       (lane 2)

Each of these was applied by hand to a copy of the RTL. Every run of ``tb/run.sh`` at ``LANES`` =
3 and 6 gave port traces identical cycle for cycle to those of the unmutated RTL, and monitors of
the conditions that the arguments below rest on never fired.

Discard flag
  ``return_pending_discard`` is set only on the step from ``ERROR_WRITE`` into ``RETURN_BITS``,
  where ``return_loaded`` is always 0. The first load in ``RETURN_BITS`` copies the flag into
  ``return_discard`` and offers the discard, and the flag is cleared when the allocator takes
  it. The lane leaves ``RETURN_BITS`` only with ``return_discard`` at 0, so the flag is 0 in
  every other state. The clear in ``NEXT_USER`` therefore writes 0 over 0. The mutant drops it
  there and clears the flag in ``SPILL_EOB`` instead, where it is also 0.

Table read grant
  With ``read_any`` at 1, ``read_grant`` names the lowest requesting lane as before, and lane 0
  when no lane requests. A lane samples ``table_grant`` and the table's lane read data only in
  ``LOAD_USER``, ``LOAD_TAIL`` and ``LOAD_SPLIT``, and in those states it requests. The extra
  grant goes to a lane that ignores it, and the table's lane read port is combinational, so the
  read select it changes has no state behind it.

Segment buffer read data
  ``rdata`` is loaded in the cycle after each macro read and is held otherwise. A lane takes
  ``sb_data`` only three cycles after its grant, which is exactly the cycle after the capture of
  its own read, and stage 2 ends a segment (and so swaps the halves) only when every lane is idle,
  which a lane reaches through ``FLUSH`` after its reads have returned. The held value, which the
  mutant spoils, is never used.

Tag queue base
  A lane asks for spare bits with at least two free tags and offers one slot fewer than it has
  free, and the allocator hands out at most that many fragments before it marks the last. Tags
  are removed between the request and the last grant but never added, because ``PREPEND`` waits
  for ``request_busy`` to fall and a pass-1 area starts only in ``IDLE``. At most three tags are
  then valid after the last grant, so ``kept`` is below ``TAGS`` at every grant (the
  ``grant_fits`` assertion states it) and the dropped test never decides anything.

Tag queue carry
  Valid tags always form a prefix of the queue, because grants fill the first free slot and pops,
  merges and prepends shift whole entries. A carry tag is made only at index 0, by the prepend of
  a user's split bits. The split is a proper prefix of a codeword that did not fit, and the run-level
  code is prefix-free, so the user's first codeword ends beyond the split and pops the carry tag
  before the next user can prepend. An error or a run-out instead ends the stream without another
  prepend. A valid tag at index 2 or 3 is therefore never a carry tag. When tag 3 is valid, tags 2
  and 3 both carry 0 and the mutant copies the same value. When it is not, the entry at index 2
  becomes invalid either way. A valid bit is set only by a grant, a prepend or the start of an
  area, each of which writes the carry too, and every other step moves a carry together with its
  valid bit, so the carry of an invalid entry is never read.
